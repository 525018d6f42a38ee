// ============================================================================
// retry_count_tb.sv  Retry count of a new activation
// ============================================================================
`timescale 1ns/1ps

module retry_count_tb;

    import d2d_tb_pkg::*;
    import ref_link_end_pkg::*;
    import d2d_channel_pkg::*;
    import d2d_fabric_pkg::*;

    localparam longint PERIOD_PS      = 1000;
    localparam int     CHANNEL_CYCLES = 5;
    localparam int     TIMEOUT        = 64;
    localparam int     LIMIT          = 3;
    localparam int     CARRIED        = 2;
    localparam int     RESET_LANE     = 3;
    localparam int     RESET_CYCLES   = 2;
    localparam int     HOLD_OFF       = 96;
    localparam int     ENTRY_LIMIT    = 2000;
    localparam int     EXIT_LIMIT     = 300;
    localparam int     BEATS          = 4;
    localparam int     OFFER_LIMIT    = 400;

    // Cycles from the data to the exit at the retry limit, with room for
    // one timer period per replay and the exit itself
    localparam int     RETRY_LIMIT_CYCLES = (LIMIT + 2) * (TIMEOUT + 40) + 200;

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
    wire  [7:0]       lnk_retry;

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
        .lnk_retry     (lnk_retry),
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
    bit          started = 1'b0;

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
    // Ports are sampled at the core edge, before the edge updates them. While
    // acks are frozen, every flit toward the design carries the ack that the
    // partner sent when they froze, so the design's window never advances.
    longint      edges       = 0;
    longint      edge_now    = 0;
    bit          taken       = 1'b0;
    bit          acks_frozen = 1'b0;
    logic [7:0]  frozen_ack [LANES];
    bit          counting    = 1'b0;
    int          pulses [LANES];
    int          unknown     = 0;
    logic [1:0]  s_state     = 2'd0;
    logic        s_up        = 1'b0;
    logic [2:0]  s_cause     = 3'd0;
    logic [7:0]  s_retry     = '0;

    always @(posedge core_clk) begin : edge_work
        logic [255:0] word;
        logic [255:0] toward_partner [LANES];
        logic [255:0] toward_design [LANES];
        bit           bad;
        bit           delayed_bad;
        longint       delayed_edge;

        edge_now = edges;
        edges++;
        s_state = lnk_state;
        s_up    = lnk_up;
        s_cause = lnk_cause;
        s_retry = lnk_retry;
        if (fab_in_valid && fab_in_ready === 1'b1)
            taken = 1'b1;
        if (core_rst_n === 1'b1 && $isunknown({lnk_state, lnk_up, lnk_cause, lnk_retry, fab_in_ready}))
            unknown++;
        if (counting)
            for (int k = 0; k < LANES; k++)
                if (s_retry[k] === 1'b1)
                    pulses[k]++;

        if (started) begin
            for (int k = 0; k < LANES; k++) begin
                bad = channel[k].decode_wires(phy_tx_data[k], word);
                channel[k].pass_design(word, bad, edge_now, toward_partner[k], delayed_bad, delayed_edge);
            end
            partner.step(toward_partner, toward_design);
            for (int k = 0; k < LANES; k++) begin
                word = toward_design[k];
                if (acks_frozen && partner.state == ST_ACTIVE && !is_training(word)) begin
                    word[231:224] = frozen_ack[k];
                    word = crc_fill(word);
                end
                channel[k].push_partner(word, -1, 1'b0, 0, -1, 1'b0);
                partner.lanes[k].new_flits.delete();
                partner.lanes[k].new_streams.delete();
                partner.lanes[k].accepted.delete();
            end
        end
    end

    // ---- Stimulus -----------------------------------------------------------
    longint base_edge = 0;

    function automatic longint cycle(longint index);
        return index - base_edge;
    endfunction

    task automatic cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // A beat is held until fab_in_ready takes it
    task automatic offer(logic [2047:0] beat, output bit was_taken);
        fab_in_data  = beat;
        fab_in_valid = 1'b1;
        taken        = 1'b0;
        for (int i = 0; i < OFFER_LIMIT && !taken; i++)
            @(negedge core_clk);
        was_taken    = taken;
        fab_in_valid = 1'b0;
        fab_in_data  = '0;
    endtask

    task automatic write_reg(string name, int address, logic [31:0] data);
        logic [2047:0] beat;
        bit            was_taken;
        beat        = '0;
        beat[255:0] = fabric.config_flit(address, data);
        offer(beat, was_taken);
        if (!was_taken)
            fail(name, $sformatf("configuration write to %h not taken within %0d cycles", address, OFFER_LIMIT));
    endtask

    // One data flit in every lane
    task automatic send_data(string name, int beats);
        logic [2047:0] beat;
        bit            was_taken;
        for (int b = 0; b < beats; b++) begin
            for (int k = 0; k < LANES; k++)
                beat[256*k +: 256] = fabric.data_lane(k);
            offer(beat, was_taken);
            if (!was_taken) begin
                fail(name, $sformatf("data beat %0d not taken within %0d cycles", b, OFFER_LIMIT));
                return;
            end
        end
    endtask

    task automatic write_replay(string name);
        write_reg(name, REG_REPLAY_CFG, 32'(TIMEOUT | (LIMIT << 8)));
        partner.replay_timeout = TIMEOUT;
        partner.retry_limit    = LIMIT;
        partner.apply_settings();
    endtask

    // The partner's own fabric sends nothing, so it never replays
    function automatic void quiet_partner();
        for (int k = 0; k < LANES; k++)
            partner.lanes[k].fabric_enable = 1'b0;
    endfunction

    task automatic core_reset();
        fab_in_valid = 1'b0;
        core_rst_n   = 1'b0;
        cycles(6);
        #0.333 core_rst_n = 1'b1;
        cycles(HOLD_OFF + 8);
    endtask

    // Both resets and a new partner
    task automatic restart();
        fab_in_valid = 1'b0;
        core_rst_n   = 1'b0;
        rx_rst_n     = '0;
        acks_frozen  = 1'b0;
        counting     = 1'b0;
        base_edge    = edges;
        partner      = new("partner", 1);
        quiet_partner();
        repeat (6) @(negedge core_clk);
        #0.333 rx_rst_n = '1;
        repeat (4) @(negedge core_clk);
        #0.333 core_rst_n = 1'b1;
        cycles(HOLD_OFF + 8);
    endtask

    task automatic wait_both_active(string name, output bit up);
        up = 1'b0;
        for (int i = 0; i < ENTRY_LIMIT && !up; i++) begin
            @(negedge core_clk);
            up = s_state == 2'd2 && s_up === 1'b1 && partner.state == ST_ACTIVE;
        end
        if (!up)
            fail(name, $sformatf("not both active within %0d cycles (lnk_state %0d, partner %0d, lnk_lock %h)",
                                 ENTRY_LIMIT, s_state, partner.state, lnk_lock));
    endtask

    task automatic freeze_acks(string name);
        for (int k = 0; k < LANES; k++)
            frozen_ack[k] = partner.lanes[k].expected - 8'd1;
        acks_frozen = 1'b1;
    endtask

    function automatic void clear_pulses();
        for (int k = 0; k < LANES; k++)
            pulses[k] = 0;
        counting = 1'b1;
    endfunction

    function automatic string pulse_list();
        string text;
        text = "";
        for (int k = 0; k < LANES; k++)
            text = {text, $sformatf("%s%0d", k == 0 ? "" : " ", pulses[k])};
        return text;
    endfunction

    function automatic int fewest_pulses();
        int fewest;
        fewest = pulses[0];
        for (int k = 1; k < LANES; k++)
            if (pulses[k] < fewest)
                fewest = pulses[k];
        return fewest;
    endfunction

    function automatic int most_pulses();
        int most;
        most = pulses[0];
        for (int k = 1; k < LANES; k++)
            if (pulses[k] > most)
                most = pulses[k];
        return most;
    endfunction

    // ---- Episodes -----------------------------------------------------------
    int  episodes    = 0;
    int  failed      = 0;
    bit  this_failed = 1'b0;

    function automatic void fail(string name, string message);
        this_failed = 1'b1;
        $display("retry_count_tb: FAIL %s: %s", name, message);
    endfunction

    // exit_kind names how the first activation ends:
    //   0  the retry limit itself
    //   1  LINK_CMD 1, then LINK_CMD 2
    //   2  LINK_CMD 0, then LINK_CMD 2
    //   3  a receive reset of one lane, then LINK_CMD 2
    //   4  the partner retrains
    //   5  a core reset, REPLAY_CFG again, then LINK_CMD 2
    // Every other kind leaves with CARRIED replays counted and no advance
    // since them. The second activation then stops acknowledging from its
    // first flit, and must see exactly LIMIT + 1 replays on every lane, the
    // last of them at the limit, before it leaves for error.
    task automatic episode(string name, int exit_kind);
        bit     up;
        bit     left;
        longint entry_edge;
        longint data_edge;
        longint exit_edge;
        int     expected_cause;

        restart();
        write_replay(name);
        if (this_failed)
            return;

        // First activation: acks flow, then stop
        write_reg(name, REG_LINK_CMD, 2);
        partner.command(2);
        wait_both_active(name, up);
        if (!up)
            return;
        entry_edge = edge_now;
        cycles(3 * CHANNEL_CYCLES);
        clear_pulses();
        send_data(name, BEATS);
        cycles(4 * CHANNEL_CYCLES + 20);
        if (most_pulses() != 0) begin
            fail(name, $sformatf("replays with every ack arriving, lnk_retry pulses per lane %s", pulse_list()));
            return;
        end
        freeze_acks(name);
        send_data(name, BEATS);
        data_edge = edge_now;
        if (this_failed)
            return;

        if (exit_kind == 0) begin
            left = 1'b0;
            for (int i = 0; i < RETRY_LIMIT_CYCLES && !left; i++) begin
                @(negedge core_clk);
                left = s_state != 2'd2;
            end
            if (!left || s_cause != 3'd5 || fewest_pulses() != LIMIT + 1 || most_pulses() != LIMIT + 1) begin
                fail(name, $sformatf("first activation: lnk_state %0d, lnk_cause %0d, lnk_retry pulses per lane %s, expected error with lnk_cause 5 after %0d",
                                     s_state, s_cause, pulse_list(), LIMIT + 1));
                return;
            end
        end else begin
            for (int i = 0; i < RETRY_LIMIT_CYCLES && fewest_pulses() < CARRIED && s_state == 2'd2; i++)
                @(negedge core_clk);
            if (s_state != 2'd2 || fewest_pulses() != CARRIED || most_pulses() != CARRIED) begin
                fail(name, $sformatf("first activation: lnk_state %0d, lnk_cause %0d, lnk_retry pulses per lane %s, expected %0d in active",
                                     s_state, s_cause, pulse_list(), CARRIED));
                return;
            end
            case (exit_kind)
                1: begin
                    write_reg(name, REG_LINK_CMD, 1);
                    expected_cause = 1;
                end
                2: begin
                    write_reg(name, REG_LINK_CMD, 0);
                    expected_cause = 1;
                end
                3: begin
                    rx_rst_n[RESET_LANE] = 1'b0;
                    cycles(RESET_CYCLES);
                    rx_rst_n[RESET_LANE] = 1'b1;
                    expected_cause = 4;
                end
                4: begin
                    partner.command(1);
                    partner.command(2);
                    expected_cause = 2;
                end
                default: begin
                    core_reset();
                    expected_cause = 0;
                end
            endcase
            if (exit_kind != 5) begin
                left = 1'b0;
                for (int i = 0; i < EXIT_LIMIT && !left; i++) begin
                    @(negedge core_clk);
                    left = s_state != 2'd2;
                end
                if (!left || s_cause != 3'(expected_cause)) begin
                    fail(name, $sformatf("lnk_state %0d with lnk_cause %0d after the exit, expected lnk_cause %0d outside active",
                                         s_state, s_cause, expected_cause));
                    return;
                end
            end else if (s_state != 2'd0) begin
                fail(name, $sformatf("lnk_state %0d after the core reset, expected disabled", s_state));
                return;
            end
            if (most_pulses() != CARRIED) begin
                fail(name, $sformatf("lnk_retry pulses per lane %s by the exit, expected %0d", pulse_list(), CARRIED));
                return;
            end
        end
        exit_edge   = edge_now;
        counting    = 1'b0;
        acks_frozen = 1'b0;

        // The partner leaves too, by a retrain or by its own command
        for (int i = 0; i < EXIT_LIMIT && partner.state == ST_ACTIVE; i++)
            @(negedge core_clk);
        if (partner.state == ST_ACTIVE) begin
            partner.command(1);
            partner.command(2);
        end
        if (partner.state == ST_ERROR || partner.state == ST_DISABLED)
            partner.command(2);
        cycles(2 * CHANNEL_CYCLES + 12);
        if (exit_kind == 5)
            write_replay(name);

        // Second activation: no ack from its first flit
        write_reg(name, REG_LINK_CMD, 2);
        wait_both_active(name, up);
        if (!up)
            return;
        entry_edge = edge_now;
        cycles(3 * CHANNEL_CYCLES);
        for (int k = 0; k < LANES; k++)
            if (partner.lanes[k].expected != 8'd0) begin
                fail(name, $sformatf("lane %0d: the partner took flits before the second activation's data", k));
                return;
            end
        freeze_acks(name);
        clear_pulses();
        send_data(name, BEATS);
        data_edge = edge_now;
        if (this_failed)
            return;
        left = 1'b0;
        for (int i = 0; i < RETRY_LIMIT_CYCLES && !left; i++) begin
            @(negedge core_clk);
            left = s_state != 2'd2;
        end
        if (!left) begin
            fail(name, $sformatf("second activation: still active %0d cycles after its data, lnk_retry pulses per lane %s",
                                 RETRY_LIMIT_CYCLES, pulse_list()));
            return;
        end
        if (s_cause != 3'd5 || fewest_pulses() != LIMIT + 1 || most_pulses() != LIMIT + 1) begin
            fail(name, $sformatf("second activation left active at cycle %0d with lnk_cause %0d after lnk_retry pulses per lane %s, expected lnk_cause 5 after %0d, since its count starts from 0",
                                 cycle(edge_now), s_cause, pulse_list(), LIMIT + 1));
            return;
        end

        $display("retry_count_tb: PASS %s: first exit at cycle %0d, second activation from cycle %0d, data at %0d, error at %0d after %0d replays on every lane",
                 name, cycle(exit_edge), cycle(entry_edge), cycle(data_edge), cycle(edge_now), LIMIT + 1);
    endtask

    task automatic run_episode(string name, int exit_kind);
        this_failed = 1'b0;
        unknown     = 0;
        episode(name, exit_kind);
        counting    = 1'b0;
        acks_frozen = 1'b0;
        if (unknown > 0)
            fail(name, $sformatf("%0d core cycles with an unknown lnk_ or fab_in_ready output out of reset", unknown));
        episodes++;
        if (this_failed)
            failed++;
    endtask

    // ---- Sequence -----------------------------------------------------------
    initial begin
        fabric = new(1);
        for (int k = 0; k < LANES; k++) begin
            channel[k] = new(k);
            channel[k].set_delay(CHANNEL_CYCLES);
        end
        partner = new("partner", 1);
        quiet_partner();
        started = 1'b1;
        @(negedge core_clk);

        run_episode("exit at the retry limit, LINK_CMD 2", 0);
        run_episode("two replays, LINK_CMD 1 and 2", 1);
        run_episode("two replays, LINK_CMD 0 and 2", 2);
        run_episode("two replays, receive reset of one lane, LINK_CMD 2", 3);
        run_episode("two replays, partner retrains", 4);
        run_episode("two replays, core reset, LINK_CMD 2", 5);

        $display("retry_count_tb: %0d episodes, %0d failed", episodes, failed);
        $finish;
    end

endmodule
