// ============================================================================
// handshake_stale_tb.sv  Stale marker words after leaving active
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
    localparam int     PARTNER_LOCK   = 128;
    localparam int     HOLD_OFF       = 96;
    localparam int     BOTH_LIMIT     = 3000;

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

    // ---- Second die -----------------------------------------------------------
    // A second copy of the design stands in for the partner in the episodes
    // in which both ends take commands.
    logic             far_rst_n        = 1'b1;
    logic             far_fab_in_valid = 1'b0;
    logic [2047:0]    far_fab_in_data  = '0;
    wire              far_fab_in_ready;
    wire  [639:0]     far_tx_data [LANES];
    wire  [LANES-1:0] far_rx_clk;
    wire  [255:0]     far_rx_data [LANES];
    logic [LANES-1:0] far_rx_rst_n     = '1;
    wire  [1:0]       far_lnk_state;
    wire              far_lnk_up;
    wire  [31:0]      far_lnk_lock;
    wire  [2:0]       far_lnk_cause;

    pibgorn_d2d far (
        .core_clk      (core_clk),
        .core_rst_n    (far_rst_n),
        .fab_in_valid  (far_fab_in_valid),
        .fab_in_data   (far_fab_in_data),
        .fab_in_ready  (far_fab_in_ready),
        .fab_out_valid (),
        .fab_out_data  (),
        .fab_out_ready (1'b1),
        .phy0_tx_data  (far_tx_data[0]), .phy0_rx_data (far_rx_data[0]), .phy0_rx_clk (far_rx_clk[0]), .phy0_rx_rst_n (far_rx_rst_n[0]),
        .phy1_tx_data  (far_tx_data[1]), .phy1_rx_data (far_rx_data[1]), .phy1_rx_clk (far_rx_clk[1]), .phy1_rx_rst_n (far_rx_rst_n[1]),
        .phy2_tx_data  (far_tx_data[2]), .phy2_rx_data (far_rx_data[2]), .phy2_rx_clk (far_rx_clk[2]), .phy2_rx_rst_n (far_rx_rst_n[2]),
        .phy3_tx_data  (far_tx_data[3]), .phy3_rx_data (far_rx_data[3]), .phy3_rx_clk (far_rx_clk[3]), .phy3_rx_rst_n (far_rx_rst_n[3]),
        .phy4_tx_data  (far_tx_data[4]), .phy4_rx_data (far_rx_data[4]), .phy4_rx_clk (far_rx_clk[4]), .phy4_rx_rst_n (far_rx_rst_n[4]),
        .phy5_tx_data  (far_tx_data[5]), .phy5_rx_data (far_rx_data[5]), .phy5_rx_clk (far_rx_clk[5]), .phy5_rx_rst_n (far_rx_rst_n[5]),
        .phy6_tx_data  (far_tx_data[6]), .phy6_rx_data (far_rx_data[6]), .phy6_rx_clk (far_rx_clk[6]), .phy6_rx_rst_n (far_rx_rst_n[6]),
        .phy7_tx_data  (far_tx_data[7]), .phy7_rx_data (far_rx_data[7]), .phy7_rx_clk (far_rx_clk[7]), .phy7_rx_rst_n (far_rx_rst_n[7]),
        .lnk_state     (far_lnk_state),
        .lnk_up        (far_lnk_up),
        .lnk_lock      (far_lnk_lock),
        .lnk_cause     (far_lnk_cause),
        .lnk_retry     (),
        .lnk_discards  (),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      ()
    );

    // ---- Channels and partner -----------------------------------------------
    d2d_channel  channel [LANES];
    d2d_channel  far_channel [LANES];
    ref_link_end partner;
    d2d_fabric   fabric;
    bit          started  = 1'b0;
    bit          loopback = 1'b0;
    bit          two_rtl  = 1'b0;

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

    for (genvar k = 0; k < LANES; k++) begin : g_far_lane
        logic         clock_q = 1'b0;
        logic [255:0] data_q  = '0;
        longint       now_ps  = 0;

        assign far_rx_clk[k]  = clock_q;
        assign far_rx_data[k] = data_q;

        initial begin
            wait (started);
            @(posedge core_clk);
            #(real'(far_channel[k].phase_ps) / 1000.0);
            forever begin
                clock_q = 1'b1;
                far_channel[k].rising_edge(now_ps);
                #(real'(far_channel[k].hold_ps) / 1000.0);
                data_q = far_channel[k].framed_word();
                #(real'(far_channel[k].high_ps()) / 1000.0);
                clock_q = 1'b0;
                #(real'(far_channel[k].low_ps()) / 1000.0);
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

        if (started && two_rtl) begin
            for (int k = 0; k < LANES; k++) begin
                void'(channel[k].decode_wires(phy_tx_data[k], word));
                far_channel[k].push_partner(word, -1, 1'b0, 0, -1, 1'b0);
                void'(far_channel[k].decode_wires(far_tx_data[k], word));
                channel[k].push_partner(word, -1, 1'b0, 0, -1, 1'b0);
            end
        end else if (started) begin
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
    // partner counts 128 words to its lock, so it locks after the design's
    // ready marker has reached it and after the hold-off that the design's
    // command starts. It then sends its ready marker and acknowledge
    // together and enters active after the design, which leaves its marker
    // words in flight when the design's session ends. Commands wait for the
    // hold-off after reset.
    task automatic restart(bit loop, bit dies = 1'b0);
        fab_in_valid     = 1'b0;
        far_fab_in_valid = 1'b0;
        core_rst_n       = 1'b0;
        far_rst_n        = 1'b0;
        rx_rst_n         = '0;
        far_rx_rst_n     = '0;
        loopback         = loop;
        two_rtl          = dies;
        partner_entry    = -1;
        base_edge        = edges;
        partner          = new("partner", 1);
        partner.lock_words = PARTNER_LOCK;
        partner.apply_settings();
        repeat (6) @(negedge core_clk);
        #0.333 rx_rst_n = '1;
        far_rx_rst_n = {LANES{dies}};
        repeat (4) @(negedge core_clk);
        #0.333 core_rst_n = 1'b1;
        far_rst_n = dies;
        repeat (HOLD_OFF + 8) @(negedge core_clk);
    endtask

    // A LINK_CMD beat into the second die, taken at the given edge
    task automatic far_command_at(longint target, int code);
        while (edges < target)
            @(negedge core_clk);
        far_fab_in_data[255:0] = fabric.config_flit(REG_LINK_CMD, 32'(code));
        far_fab_in_valid       = 1'b1;
        @(negedge core_clk);
        far_fab_in_valid       = 1'b0;
        far_fab_in_data        = '0;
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

    // ---- Both ends commanded ------------------------------------------------
    // Two copies of the design face each other. Both take LINK_CMD 2, the
    // second die takes another command during its handshake, and the first
    // leaves active soon after its entry. After an exit, a die may enter
    // active again only once every group has locked since that exit, and
    // once both are active they must stay so.
    string       both_name       = "";
    bit          both_watch      = 1'b0;
    bit          was_active [2]  = '{1'b0, 1'b0};
    bit          exited [2]      = '{1'b0, 1'b0};
    longint      left_edge [2]   = '{-1, -1};
    logic [31:0] since_exit [2]  = '{'0, '0};
    int          exits [2]       = '{0, 0};
    longint      both_latency    = -1;

    function automatic void watch_die(int die, logic [1:0] state, logic [31:0] lock, logic [2:0] cause);
        bit active;
        active = state == 2'd2;
        if (was_active[die] && !active) begin
            exited[die]     = 1'b1;
            left_edge[die]  = edge_now;
            since_exit[die] = '0;
            exits[die]++;
        end
        if (!active)
            since_exit[die] = since_exit[die] | lock;
        if (!was_active[die] && active && exited[die] && since_exit[die] !== 32'hFFFF_FFFF)
            fail(both_name, $sformatf("die %0d active again at cycle %0d, %0d cycles after it left active at cycle %0d, before every group locked again (lnk_lock bits never set since: %h)",
                                      die, cycle(edge_now), edge_now - left_edge[die], cycle(left_edge[die]),
                                      ~since_exit[die]));
        was_active[die] = active;
    endfunction

    always @(negedge core_clk)
        if (both_watch) begin
            watch_die(0, s_state, s_lock, s_cause);
            watch_die(1, far_lnk_state, far_lnk_lock, far_lnk_cause);
        end

    // far_kind 0 is LINK_CMD 2 again, 1 is LINK_CMD 1 and two cycles later
    // LINK_CMD 2, and -1 is none, which times the entry for the others.
    // exit_kind 0 is LINK_CMD 1 and then LINK_CMD 2, and 1 a receive reset
    // of one lane with LINK_CMD 2 as soon as the error shows.
    task automatic both_episode(string name, int far_kind, int offset, int exit_kind, int session);
        longint start_edge;
        longint entry_edge;
        longint exit_edge;
        longint up_edge;
        int     far_commands;
        bit     entered;

        restart(1'b0, 1'b1);
        both_name     = name;
        was_active    = '{1'b0, 1'b0};
        exited        = '{1'b0, 1'b0};
        exits         = '{0, 0};
        both_watch    = 1'b1;
        fork
            command_at(edges + 1, 2);
            far_command_at(edges + 1, 2);
        join
        start_edge = taken_edge;

        if (far_kind >= 0) begin
            if (both_latency < 0) begin
                fail(name, "no entry was measured to time the second die's command from");
                return;
            end
            fork
                begin
                    far_command_at(start_edge + both_latency + offset, far_kind == 0 ? 2 : 1);
                    if (far_kind == 1)
                        far_command_at(start_edge + both_latency + offset + 2, 2);
                end
            join_none
        end

        // First entry of the design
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
        if (far_kind < 0)
            both_latency = entry_edge - start_edge;

        // The design's exit
        if (exit_kind == 0) begin
            command_at(entry_edge + 1 + session, 1);
            command_at(entry_edge + 2 + session, 2);
        end else begin
            receive_reset_at(entry_edge + 1 + session);
            while (s_state == 2'd2 && edge_now < entry_edge + EXIT_LIMIT)
                @(negedge core_clk);
            if (s_state == 2'd2) begin
                fail(name, $sformatf("still active %0d cycles after the receive reset", EXIT_LIMIT));
                return;
            end
            command_at(edges, 2);
        end
        exit_edge = taken_edge;

        // Both active again. A die that ended in error or disabled is
        // commanded again, because only a command leaves those states.
        up_edge      = -1;
        far_commands = 0;
        for (int i = 0; i < BOTH_LIMIT && up_edge < 0; i++) begin
            @(negedge core_clk);
            if (s_state == 2'd2 && far_lnk_state == 2'd2 && exits[0] > 0)
                up_edge = edge_now;
            else if ((far_lnk_state == 2'd0 || far_lnk_state == 2'd3) && far_fab_in_ready === 1'b1) begin
                far_command_at(edges, 2);
                far_commands++;
            end
        end
        if (up_edge < 0) begin
            fail(name, $sformatf("not both active within %0d cycles of the exit command at cycle %0d (lnk_state %0d and %0d)",
                                 BOTH_LIMIT, cycle(exit_edge), s_state, far_lnk_state));
            return;
        end

        // The new session holds
        while (s_state == 2'd2 && far_lnk_state == 2'd2 && edge_now < up_edge + HOLD_CYCLES)
            @(negedge core_clk);
        if (s_state != 2'd2 || far_lnk_state != 2'd2) begin
            fail(name, $sformatf("left active again at cycle %0d (lnk_cause %0d and %0d), %0d cycles after both entered at cycle %0d",
                                 cycle(edge_now), s_cause, far_lnk_cause, edge_now - up_edge, cycle(up_edge)));
            return;
        end
        if (this_failed)
            return;

        $display("handshake_stale_tb: PASS %s: entry %0d, exit command %0d, both active %0d to %0d, exits %0d and %0d%s",
                 name, cycle(entry_edge), cycle(exit_edge), cycle(up_edge), cycle(edge_now), exits[0], exits[1],
                 far_commands > 0 ? $sformatf(", second die commanded %0d times", far_commands) : "");
    endtask

    task automatic run_both(string name, int far_kind, int offset, int exit_kind, int session);
        this_failed = 1'b0;
        both_episode(name, far_kind, offset, exit_kind, session);
        disable fork;
        both_watch = 1'b0;
        two_rtl    = 1'b0;
        episodes++;
        if (this_failed)
            failed++;
    endtask

    // ---- Sequence -----------------------------------------------------------
    int two_die_delays [3]  = '{11, 15, 19};
    int loopback_delays [4] = '{1, 3, 5, 8};

    initial begin
        fabric = new(1);
        for (int k = 0; k < LANES; k++) begin
            channel[k] = new(k);
            channel[k].set_delay(CHANNEL_CYCLES);
            far_channel[k] = new(k);
            far_channel[k].set_delay(CHANNEL_CYCLES);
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

        // The first episode with both ends commanded times the design's
        // entry. The second die's command then falls every second cycle
        // from 11 cycles before that entry to 9 after it.
        run_both("two designs, no second command", -1, 0, 0, 0);
        for (int far_kind = 0; far_kind <= 1; far_kind++)
            for (int exit_kind = 0; exit_kind <= 1; exit_kind++)
                for (int session = 0; session <= 4; session += 2)
                    for (int offset = -11; offset <= 9; offset += 2)
                        run_both($sformatf("two designs, second die %s at entry %s %0d, exit by %s at entry + %0d",
                                           far_kind == 0 ? "LINK_CMD 2" : "LINK_CMD 1 and 2",
                                           offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                           exit_kind == 0 ? "LINK_CMD 1 and 2" : "a receive reset",
                                           session + 1),
                                 far_kind, offset, exit_kind, session);

        $display("handshake_stale_tb: %0d episodes, %0d failed", episodes, failed);
        $finish;
    end

endmodule
