// ============================================================================
// handshake_stale_tb.sv  Stale marker words after a receive reset
// ============================================================================
`timescale 1ns/1ps

module handshake_stale_tb;

    import d2d_tb_pkg::*;
    import ref_link_end_pkg::*;
    import d2d_channel_pkg::*;
    import d2d_fabric_pkg::*;

    localparam longint PERIOD_PS      = 1000;
    localparam int     CHANNEL_CYCLES = 5;
    localparam int     RESET_LANE     = 3;
    localparam int     RESET_CYCLES   = 2;
    localparam int     ENTRY_LIMIT    = 1000;
    localparam int     EXIT_LIMIT     = 50;
    localparam int     REENTRY_LIMIT  = 2000;
    localparam int     HOLD_CYCLES    = 300;
    localparam int     PARTNER_LOCK   = 32;

    // ---- Design -------------------------------------------------------------
    logic             core_clk     = 1'b0;
    logic             core_rst_n   = 1'b1;
    logic             fab_in_valid = 1'b0;
    logic [2047:0]    fab_in_data  = '0;
    wire              fab_in_ready;
    wire  [639:0]     phy_tx_data [LANES];
    wire  [LANES-1:0] rx_clk;
    wire  [255:0]     rx_data [LANES];
    logic [LANES-1:0] rx_rst_n     = '1;
    wire  [1:0]       lnk_state;
    wire              lnk_up;
    wire  [31:0]      lnk_lock;
    wire  [2:0]       lnk_cause;

    always #0.5 core_clk = ~core_clk;

    pibgorn_d2d dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_in_valid  (fab_in_valid),
        .fab_in_data   (fab_in_data),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (),
        .fab_out_data  (),
        .fab_out_ready (1'b1),
        .phy0_tx_data  (phy_tx_data[0]), .phy0_rx_data (rx_data[0]), .phy0_rx_clk (rx_clk[0]), .phy0_rx_rst_n (rx_rst_n[0]),
        .phy1_tx_data  (phy_tx_data[1]), .phy1_rx_data (rx_data[1]), .phy1_rx_clk (rx_clk[1]), .phy1_rx_rst_n (rx_rst_n[1]),
        .phy2_tx_data  (phy_tx_data[2]), .phy2_rx_data (rx_data[2]), .phy2_rx_clk (rx_clk[2]), .phy2_rx_rst_n (rx_rst_n[2]),
        .phy3_tx_data  (phy_tx_data[3]), .phy3_rx_data (rx_data[3]), .phy3_rx_clk (rx_clk[3]), .phy3_rx_rst_n (rx_rst_n[3]),
        .phy4_tx_data  (phy_tx_data[4]), .phy4_rx_data (rx_data[4]), .phy4_rx_clk (rx_clk[4]), .phy4_rx_rst_n (rx_rst_n[4]),
        .phy5_tx_data  (phy_tx_data[5]), .phy5_rx_data (rx_data[5]), .phy5_rx_clk (rx_clk[5]), .phy5_rx_rst_n (rx_rst_n[5]),
        .phy6_tx_data  (phy_tx_data[6]), .phy6_rx_data (rx_data[6]), .phy6_rx_clk (rx_clk[6]), .phy6_rx_rst_n (rx_rst_n[6]),
        .phy7_tx_data  (phy_tx_data[7]), .phy7_rx_data (rx_data[7]), .phy7_rx_clk (rx_clk[7]), .phy7_rx_rst_n (rx_rst_n[7]),
        .lnk_state     (lnk_state),
        .lnk_up        (lnk_up),
        .lnk_lock      (lnk_lock),
        .lnk_cause     (lnk_cause),
        .lnk_retry     (),
        .lnk_discards  (),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      ()
    );

    // ---- Channels and partner -----------------------------------------------
    d2d_channel  channel [LANES];
    ref_link_end partner;
    d2d_fabric   fabric;
    bit          started  = 1'b0;
    bit          loopback = 1'b0;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic         clock_q = 1'b0;
        logic [255:0] data_q  = '0;
        longint       now_ps  = 0;

        assign rx_clk[k]  = clock_q;
        assign rx_data[k] = data_q;

        initial begin
            wait (started);
            @(posedge core_clk);
            #(real'(channel[k].phase_ps) / 1000.0);
            forever begin
                clock_q = 1'b1;
                channel[k].rising_edge(now_ps);
                #(real'(channel[k].hold_ps) / 1000.0);
                data_q = channel[k].framed_word();
                #(real'(channel[k].high_ps()) / 1000.0);
                clock_q = 1'b0;
                #(real'(channel[k].low_ps()) / 1000.0);
                now_ps += PERIOD_PS;
            end
        end
    end

    // ---- Per-edge work ------------------------------------------------------
    // Ports are sampled at the core edge, before the edge updates them. In
    // loopback each lane's own words return to it through the channel.
    longint      edges         = 0;
    longint      edge_now      = 0;
    longint      taken_edge    = -1;
    longint      partner_entry = -1;
    logic [1:0]  s_state       = 2'd0;
    logic        s_up          = 1'b0;
    logic [2:0]  s_cause       = 3'd0;
    logic [31:0] s_lock        = '0;

    always @(posedge core_clk) begin : edge_work
        logic [255:0] word;
        logic [255:0] toward_partner [LANES];
        logic [255:0] toward_design [LANES];
        bit           bad;
        bit           partner_was_active;
        bit           delayed_bad;
        longint       delayed_edge;

        edge_now = edges;
        edges++;
        s_state = lnk_state;
        s_up    = lnk_up;
        s_cause = lnk_cause;
        s_lock  = lnk_lock;
        if (fab_in_valid && fab_in_ready === 1'b1)
            taken_edge = edge_now;

        if (started) begin
            for (int k = 0; k < LANES; k++) begin
                bad = channel[k].decode_wires(phy_tx_data[k], word);
                if (loopback)
                    channel[k].push_partner(word, -1, 1'b0, 0, -1, 1'b0);
                else
                    channel[k].pass_design(word, bad, edge_now, toward_partner[k], delayed_bad, delayed_edge);
            end
            if (!loopback) begin
                partner_was_active = partner.state == ST_ACTIVE;
                partner.step(toward_partner, toward_design);
                if (partner.state == ST_ACTIVE && !partner_was_active)
                    partner_entry = edge_now;
                for (int k = 0; k < LANES; k++) begin
                    channel[k].push_partner(toward_design[k], -1, 1'b0, 0, -1, 1'b0);
                    partner.lanes[k].new_flits.delete();
                    partner.lanes[k].new_streams.delete();
                    partner.lanes[k].accepted.delete();
                end
            end
        end
    end

    // ---- Stimulus -----------------------------------------------------------
    longint base_edge = 0;

    function automatic longint cycle(longint index);
        return index - base_edge;
    endfunction

    // A LINK_CMD beat offered so that it is taken at the given edge
    task automatic command_at(longint target, int code);
        while (edges < target)
            @(negedge core_clk);
        fab_in_data[255:0] = fabric.config_flit(REG_LINK_CMD, 32'(code));
        fab_in_valid       = 1'b1;
        @(negedge core_clk);
        fab_in_valid       = 1'b0;
        fab_in_data        = '0;
    endtask

    task automatic receive_reset_at(longint target);
        while (edges < target)
            @(negedge core_clk);
        rx_rst_n[RESET_LANE] = 1'b0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        rx_rst_n[RESET_LANE] = 1'b1;
    endtask

    // Both resets, a new partner, and the bench's own release order. The
    // partner counts twice the design's lock_words, so it locks after the
    // design's ready marker has reached it. It then sends its ready marker
    // and acknowledge together and enters active after the design, which
    // leaves its marker words in flight when the design's session ends.
    task automatic restart(bit loop);
        fab_in_valid  = 1'b0;
        core_rst_n    = 1'b0;
        rx_rst_n      = '0;
        loopback      = loop;
        partner_entry = -1;
        base_edge     = edges;
        partner       = new("partner", 1);
        partner.lock_words = PARTNER_LOCK;
        partner.apply_settings();
        repeat (6) @(negedge core_clk);
        #0.333 rx_rst_n = '1;
        repeat (4) @(negedge core_clk);
        #0.333 core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
    endtask

    // ---- Episodes -----------------------------------------------------------
    int     episodes      = 0;
    int     failed        = 0;
    bit     this_failed   = 1'b0;
    longint entry_latency = -1;
    int     reset_latency = -1;

    function automatic void fail(string name, string message);
        this_failed = 1'b1;
        $display("handshake_stale_tb: FAIL %s: %s", name, message);
    endfunction

    // The design enters active, a two-cycle receive reset on one lane ends
    // the session in error, and LINK_CMD 2 follows. In two-die episodes the
    // reset starts at the entry and the command follows the entry by delay
    // edges. In loopback the reset starts early enough to leave a session of
    // the given length, and the command follows the error by delay edges.
    task automatic episode(string name, bit loop, int session, int delay);
        longint      start_edge;
        longint      entry_edge;
        longint      partner_edge;
        longint      error_edge;
        longint      command_edge;
        longint      locked_edge;
        longint      reentry_edge;
        logic [31:0] relocked;
        int          lead;
        int          length;
        int          partner_commands;
        bit          entered;

        restart(loop);
        command_at(edges + 1, 2);
        start_edge = taken_edge;
        if (!loop)
            partner.command(2);

        // First entry and the receive reset
        lead = 0;
        if (session > 0) begin
            if (entry_latency < 0 || reset_latency < session) begin
                fail(name, "no loopback entry was measured to time the receive reset from");
                return;
            end
            lead = reset_latency - session;
        end
        if (lead > 0)
            fork
                receive_reset_at(start_edge + entry_latency + 1 - lead);
            join_none
        entered = 1'b0;
        for (int i = 0; i < ENTRY_LIMIT && !entered; i++) begin
            @(negedge core_clk);
            entered = s_up === 1'b1;
        end
        if (!entered) begin
            fail(name, $sformatf("no entry into active within %0d cycles of LINK_CMD 2 at cycle %0d",
                                 ENTRY_LIMIT, cycle(start_edge)));
            return;
        end
        entry_edge = edge_now;
        if (lead == 0)
            fork
                receive_reset_at(entry_edge + 1);
            join_none
        if (loop && entry_latency < 0)
            entry_latency = entry_edge - start_edge;
        if (loop && lead > 0 && entry_edge != start_edge + entry_latency) begin
            fail(name, $sformatf("entry at cycle %0d, not at cycle %0d as in the first loopback episode",
                                 cycle(entry_edge), cycle(start_edge + entry_latency)));
            return;
        end

        // Exit to error
        while (s_state == 2'd2 && edge_now < entry_edge + EXIT_LIMIT)
            @(negedge core_clk);
        error_edge = edge_now;
        length     = int'(error_edge - entry_edge);
        if (s_state != 2'd3 || s_cause != 3'd4) begin
            fail(name, $sformatf("lnk_state %0d with lnk_cause %0d at cycle %0d after the receive reset, expected error with lnk_cause 4",
                                 s_state, s_cause, cycle(error_edge)));
            return;
        end
        if (loop && reset_latency < 0)
            reset_latency = length;
        if (session > 0 && length != session) begin
            fail(name, $sformatf("lnk_up high for %0d cycles, expected a session of %0d", length, session));
            return;
        end

        // The command
        command_edge = loop ? error_edge + delay : entry_edge + delay;
        if (command_edge < edges) begin
            fail(name, $sformatf("LINK_CMD 2 due at cycle %0d, but the error showed only at cycle %0d",
                                 cycle(command_edge), cycle(error_edge)));
            return;
        end
        command_at(command_edge, 2);
        if (taken_edge != command_edge) begin
            fail(name, $sformatf("LINK_CMD 2 offered for cycle %0d was not taken", cycle(command_edge)));
            return;
        end
        partner_edge = partner_entry;
        if (!loop && !(partner_edge > entry_edge && partner_edge < command_edge)) begin
            fail(name, $sformatf("partner entry at cycle %0d, expected after the design's entry at %0d and before LINK_CMD 2",
                                 partner_edge < 0 ? -1 : cycle(partner_edge), cycle(entry_edge)));
            return;
        end

        // Relock and entry. A partner that ended in error or disabled is
        // commanded again, because only a command leaves those states.
        relocked         = '0;
        locked_edge      = -1;
        reentry_edge     = -1;
        partner_commands = 0;
        for (int i = 0; i < REENTRY_LIMIT && reentry_edge < 0; i++) begin
            @(negedge core_clk);
            if (s_state == 2'd2) begin
                reentry_edge = edge_now;
            end else begin
                relocked = relocked | s_lock;
                if (locked_edge < 0 && relocked === 32'hFFFF_FFFF)
                    locked_edge = edge_now;
            end
            if (!loop && (partner.state == ST_ERROR || partner.state == ST_DISABLED)) begin
                partner.command(2);
                partner_commands++;
            end
        end
        if (reentry_edge < 0) begin
            fail(name, $sformatf("not active again within %0d cycles of LINK_CMD 2 at cycle %0d (lnk_state %0d, lnk_lock %h)",
                                 REENTRY_LIMIT, cycle(command_edge), s_state, s_lock));
            return;
        end
        if (relocked !== 32'hFFFF_FFFF)
            fail(name, $sformatf("active again at cycle %0d, %0d cycles after LINK_CMD 2 at cycle %0d, before every group locked again (lnk_lock bits never set since the command: %h)",
                                 cycle(reentry_edge), reentry_edge - command_edge, cycle(command_edge),
                                 ~relocked));

        // The new session holds
        while (s_state == 2'd2 && edge_now < reentry_edge + HOLD_CYCLES)
            @(negedge core_clk);
        if (s_state != 2'd2) begin
            fail(name, $sformatf("left active again at cycle %0d with lnk_cause %0d, %0d cycles after the entry at cycle %0d",
                                 cycle(edge_now), s_cause, edge_now - reentry_edge, cycle(reentry_edge)));
            return;
        end
        if (relocked !== 32'hFFFF_FFFF)
            return;

        $display("handshake_stale_tb: PASS %s: entry %0d%s, lnk_up for %0d cycles, error %0d, LINK_CMD 2 at %0d, every group locked by %0d, active %0d to %0d%s",
                 name, cycle(entry_edge), loop ? "" : $sformatf(" (partner %0d)", cycle(partner_edge)), length,
                 cycle(error_edge), cycle(command_edge), cycle(locked_edge), cycle(reentry_edge), cycle(edge_now),
                 partner_commands > 0 ? $sformatf(", partner commanded %0d times", partner_commands) : "");
    endtask

    task automatic run_episode(string name, bit loop, int session, int delay);
        this_failed = 1'b0;
        episode(name, loop, session, delay);
        disable fork;
        episodes++;
        if (this_failed)
            failed++;
    endtask

    // ---- Sequence -----------------------------------------------------------
    int two_die_delays [3]  = '{9, 13, 17};
    int loopback_delays [4] = '{1, 3, 5, 8};

    initial begin
        fabric = new(1);
        for (int k = 0; k < LANES; k++) begin
            channel[k] = new(k);
            channel[k].set_delay(CHANNEL_CYCLES);
        end
        partner = new("partner", 1);
        started = 1'b1;
        @(negedge core_clk);

        foreach (two_die_delays[i])
            run_episode($sformatf("two dies, LINK_CMD 2 at entry + %0d", two_die_delays[i]),
                        1'b0, 0, two_die_delays[i]);

        // The first loopback episode resets at the entry and measures the
        // entry and reset latencies that time the shorter sessions.
        run_episode("loopback, reset at entry, LINK_CMD 2 at error + 1", 1'b1, 0, 1);
        for (int session = 1; session <= 2; session++)
            foreach (loopback_delays[i])
                run_episode($sformatf("loopback, session %0d, LINK_CMD 2 at error + %0d", session, loopback_delays[i]),
                            1'b1, session, loopback_delays[i]);

        $display("handshake_stale_tb: %0d episodes, %0d failed", episodes, failed);
        $finish;
    end

endmodule
