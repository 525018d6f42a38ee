// ============================================================================
// pibgorn_d2d_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module pibgorn_d2d_tb;

  import d2d_tb_pkg::*;
  import ref_link_end_pkg::*;
  import d2d_channel_pkg::*;
  import d2d_scoreboard_pkg::*;
  import d2d_fabric_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name     = "workload";
  int     seed          = 1;
  real    period_ns     = 1.0;
  int     deskew_depth  = 5;
  longint period_ps     = 1000;
  longint first_core_ps = 1000;
  longint watchdog_cycles = 20000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          core_clk      = 0;
  logic          core_rst_n    = 1;
  logic          fab_in_valid  = 0;
  logic [2047:0] fab_in_data   = '0;
  wire           fab_in_ready;
  wire           fab_out_valid;
  wire  [2047:0] fab_out_data;
  logic          fab_out_ready = 1;
  wire  [639:0]  phy_tx_data [LANES];
  wire  [LANES-1:0] rx_clk;
  wire  [255:0]  rx_data [LANES];
  logic [LANES-1:0] rx_rst_n   = '1;
  wire  [1:0]    lnk_state;
  wire           lnk_up;
  wire  [31:0]   lnk_lock;
  wire  [2:0]    lnk_cause;
  wire  [7:0]    lnk_retry;
  wire  [7:0]    lnk_discards;
  logic          scan_en       = 0;
  logic          test_mode     = 0;
  logic [55:0]   scan_in       = '0;
  wire  [55:0]   scan_out;

  pibgorn_d2d dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_in_valid  (fab_in_valid),
    .fab_in_data   (fab_in_data),
    .fab_in_ready  (fab_in_ready),
    .fab_out_valid (fab_out_valid),
    .fab_out_data  (fab_out_data),
    .fab_out_ready (fab_out_ready),
    .phy0_tx_data  (phy_tx_data[0]),
    .phy0_rx_data  (rx_data[0]),
    .phy0_rx_clk   (rx_clk[0]),
    .phy0_rx_rst_n (rx_rst_n[0]),
    .phy1_tx_data  (phy_tx_data[1]),
    .phy1_rx_data  (rx_data[1]),
    .phy1_rx_clk   (rx_clk[1]),
    .phy1_rx_rst_n (rx_rst_n[1]),
    .phy2_tx_data  (phy_tx_data[2]),
    .phy2_rx_data  (rx_data[2]),
    .phy2_rx_clk   (rx_clk[2]),
    .phy2_rx_rst_n (rx_rst_n[2]),
    .phy3_tx_data  (phy_tx_data[3]),
    .phy3_rx_data  (rx_data[3]),
    .phy3_rx_clk   (rx_clk[3]),
    .phy3_rx_rst_n (rx_rst_n[3]),
    .phy4_tx_data  (phy_tx_data[4]),
    .phy4_rx_data  (rx_data[4]),
    .phy4_rx_clk   (rx_clk[4]),
    .phy4_rx_rst_n (rx_rst_n[4]),
    .phy5_tx_data  (phy_tx_data[5]),
    .phy5_rx_data  (rx_data[5]),
    .phy5_rx_clk   (rx_clk[5]),
    .phy5_rx_rst_n (rx_rst_n[5]),
    .phy6_tx_data  (phy_tx_data[6]),
    .phy6_rx_data  (rx_data[6]),
    .phy6_rx_clk   (rx_clk[6]),
    .phy6_rx_rst_n (rx_rst_n[6]),
    .phy7_tx_data  (phy_tx_data[7]),
    .phy7_rx_data  (rx_data[7]),
    .phy7_rx_clk   (rx_clk[7]),
    .phy7_rx_rst_n (rx_rst_n[7]),
    .lnk_state     (lnk_state),
    .lnk_up        (lnk_up),
    .lnk_lock      (lnk_lock),
    .lnk_cause     (lnk_cause),
    .lnk_retry     (lnk_retry),
    .lnk_discards  (lnk_discards),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Partner, channels, fabric and scoreboard
  // ==========================================================================

  ref_link_end   partner;
  d2d_channel    channel [LANES];
  d2d_scoreboard board;
  d2d_fabric     fabric;

  bit clocks_started = 0;

  // The receive clock and data of each lane, stepped through its channel.
  // Time is kept in whole picoseconds here, because the simulator can round
  // $realtime to the time unit inside an expression.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic         clock_q = 0;
    logic [255:0] data_q  = '0;
    longint       now_ps  = 0;
    assign rx_clk[k]  = clock_q;
    assign rx_data[k] = data_q;
    initial begin
      channel[k] = new(k);
      wait (clocks_started);
      @(posedge core_clk);
      now_ps = first_core_ps;
      #(real'(channel[k].phase_ps) / 1000.0);
      now_ps += channel[k].phase_ps;
      forever begin
        clock_q = 1;
        channel[k].rising_edge(now_ps);
        #(real'(channel[k].hold_ps) / 1000.0);
        data_q = channel[k].framed_word();
        #(real'(channel[k].high_ps()) / 1000.0);
        clock_q = 0;
        #(real'(channel[k].low_ps()) / 1000.0);
        now_ps += channel[k].hold_ps + channel[k].high_ps() + channel[k].low_ps();
      end
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint edges    = 0;
  longint edge_now = 0;

  // Samples of the outputs at the current edge
  logic [1:0]    s_state     = 0;
  logic          s_up        = 0;
  logic [2:0]    s_cause     = 0;
  logic [31:0]   s_lock      = 0;
  logic [7:0]    s_retry     = 0;
  logic [7:0]    s_discards  = 0;
  logic          s_in_ready  = 0;
  logic          s_out_valid = 0;
  logic [2047:0] s_out_data  = '0;

  // Previous edge
  logic [1:0]    p_state     = 0;
  logic          p_out_valid = 0;
  logic [2047:0] p_out_data  = '0;
  logic          p_out_ready = 1;
  int            state_age   = 0;

  // Core reset bookkeeping
  bit            p_rst_n          = 1;
  longint        release_edges    = 0;
  bit            reset_seen_low   = 0;
  bit            reset_acted      = 0;
  bit            settled          = 0;

  // Expectations
  int            allowed_causes   = 0;
  longint        cmd_edge [$];
  int            cmd_code [$];
  int            cmd_state_before [$];
  bit            design_request   = 0;
  int            lock_words_cfg   = 16;
  int            discards_expected = 0;
  int            discards_slack   = 0;
  longint        last_taken_edge  = -100;
  longint        last_command_edge = -100;
  longint        last_config_edge = -100;
  int            exits            = 0;
  int            exit_cause_seen  = 0;
  longint        exit_edge        = 0;
  longint        active_edge      = 0;

  // Fabric side
  int            out_mode         = 0;
  longint        stall_until      = 0;
  int            stall_percent    = 0;
  int            stall_longest    = 1;

  // Port monitor per lane
  int            port_mode [LANES];
  int            port_newest [LANES];
  int            port_prev_seq [LANES];
  bit            port_prev_retx [LANES];
  logic [15:0]   port_count [LANES];
  bit            port_count_valid [LANES];
  logic          port_ready [LANES];
  logic          port_marker_ack [LANES];
  longint        taken_edge [LANES][$];
  logic [215:0]  taken_payload [LANES][$];
  int            replay_starts [LANES];
  int            retry_pulses [LANES];
  int            design_naks [LANES];
  int            new_at_port [LANES];

  // Replay requests of the partner's naks, per lane
  longint        request_edge [LANES][$];
  int            request_ack [LANES][$];
  bit            strict_replays   = 0;

  // Injections
  int            inject_d2p [LANES];
  int            inject_p2d [LANES];
  bit            corrupt_markers [LANES];
  bit            strip_design_ack [LANES];
  int            corrupt_group [LANES];
  int            d2p_injected [LANES];
  int            p2d_injected [LANES];
  int            gap_seq [LANES][$];
  bit            ack_frozen [LANES];
  logic [7:0]    frozen_ack [LANES];

  // Partner's training as sent, and as the design can hear it: a word sent
  // in a lane's receive reset never reaches its checker
  int            partner_run [LANES];
  int            partner_run_at [LANES][64];
  int            partner_heard [LANES];
  int            partner_heard_at [LANES][64];
  longint        partner_both_edge [LANES];
  longint        partner_ready_edge;
  longint        partner_flit_edge;
  longint        partner_exit_edge = -1000;
  longint        reset_quiet_until = 0;

  // Figures
  bit            window_open       = 0;
  int            tx_min            = 1 << 30;
  int            rx_min            = 1 << 30;
  int            tx_this_edge      = 0;
  int            rx_this_edge      = 0;
  int            fabric_to_phy_max = -1;
  int            fifo_to_fabric_max = -1;
  int            replay_max        = -1;
  int            replay_measured   = 0;
  int            latency_samples   = 0;
  bit            measure_latency   = 0;
  int            window_flits      = -1;

  // Silence per lane, edge of the last good partner word
  longint        silent_edge [LANES];
  bit            corrupt_all [LANES];

  // Lock bits and the lane that an error must not hold up
  logic [31:0]   p_lock          = 0;
  int            hold_lane       = -1;
  longint        hold_until      = 0;
  int            hold_gaps       = 0;
  int            expected_replays [LANES];
  int            expected_naks [LANES];

  // Busy and nak of the design's flits, judged where the partner takes them
  logic [1:0]    state_ring [256];
  bit            ready_ring [256];
  int            stream_ring [LANES][256];
  longint        from_design_edge [LANES];
  int            genuine_acked [LANES];
  bit            busy_known [LANES];
  bit            prev_busy [LANES];
  int            busy_flits_seen [LANES];
  bit            naks_need_busy    = 0;

  // Directed words toward the design
  int            dup_left [LANES];
  int            inject_pattern [LANES];

  // First new flit after a replay
  bit            expect_no_gap     = 0;
  bit            port_last_replay [LANES];

  // Edges from the lnk_retry pulse to the first replayed flit, by cause
  longint        retry_seen_edge [LANES];
  bit            lag_watch         = 0;
  int            nak_lags [$];
  int            timer_lags [$];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("deskew_depth=%d", deskew_depth));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = longint'($rtoi(period_ns * 1000.0 + 0.5));
    first_core_ps = period_ps;
    #(real'(period_ps / 2) / 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  // ==========================================================================
  // Per-edge work
  // ==========================================================================

  function automatic int mod256(int value);
    return value & 255;
  endfunction

  function automatic bit lane_is_data(logic [255:0] f);
    return f[223:220] == TYPE_DATA;
  endfunction

  function automatic int cause_allowed(int cause);
    return (allowed_causes >> cause) & 1;
  endfunction

  // Core reset: fab_in_ready and fab_out_valid low, ready at the third edge
  function automatic void check_reset();
    if (!core_rst_n) begin
      if (p_rst_n == 0 && reset_seen_low && (s_in_ready !== 1'b0 || s_out_valid !== 1'b0))
        d2d_report::fail($sformatf("fab_in_ready %b, fab_out_valid %b during core reset (Table 3)",
                                   s_in_ready, s_out_valid));
      // Outputs are judged only from the second edge in reset, because
      // before that a netlist started in a random state has not yet
      // received the synchronized reset.
      if (p_rst_n == 0 && reset_seen_low)
        reset_acted = 1;
      reset_seen_low = 1;
      release_edges  = 0;
      settled        = 0;
      for (int k = 0; k < LANES; k++) begin
        port_count_valid[k] = 0;
        port_ready[k]       = 0;
        port_marker_ack[k]  = 0;
      end
      p_state   = 2'd0;
      state_age = 0;
    end else begin
      release_edges++;
      if (reset_seen_low) begin
        if (release_edges <= 3 && s_in_ready !== 1'b0)
          d2d_report::fail($sformatf("fab_in_ready high at edge %0d after core_rst_n rose, expected low until the third",
                                     release_edges));
        if (release_edges == 4 && s_in_ready !== 1'b1)
          d2d_report::fail("fab_in_ready did not rise at the third core edge after core_rst_n rose (Table 3)");
        if (release_edges <= 3 && s_out_valid !== 1'b0)
          d2d_report::fail("fab_out_valid high right after core reset");
      end
      if (release_edges == 4 && reset_seen_low) begin
        if (s_state !== 2'd0 || s_up !== 1'b0 || s_cause !== 3'd0 || s_discards !== 8'd0 || s_retry !== 8'd0)
          d2d_report::fail($sformatf("after core reset lnk_state %0d, lnk_up %b, lnk_cause %0d, lnk_discards %0d, lnk_retry %h; expected disabled and zeros",
                                     s_state, s_up, s_cause, s_discards, s_retry));
      end
      if (release_edges >= 4)
        settled = reset_seen_low;
    end
    p_rst_n = core_rst_n;
  endfunction

  // Link state, lnk_up and lnk_cause
  function automatic void check_link();
    int expected_state;
    bit command_now;
    if (!settled)
      return;
    if (s_up !== (s_state == 2'd2))
      d2d_report::fail($sformatf("lnk_up %b with lnk_state %0d", s_up, s_state));
    if (s_state == 2'd2 && s_cause !== 3'd0)
      d2d_report::fail($sformatf("lnk_cause %0d while active, expected 0", s_cause));
    if (s_state == 2'd2 && p_state == 2'd2 && state_age > 4 && s_lock !== 32'h0)
      d2d_report::fail($sformatf("lnk_lock %h while active, expected 0 (5.4)", s_lock));

    // Commands take effect at the second edge after the beat
    command_now = 0;
    while (cmd_edge.size() > 0 && cmd_edge[0] + 3 <= edge_now) begin
      if (cmd_edge[0] + 3 == edge_now && cmd_code[0] != 3)
        command_now = 1;
      case (cmd_code[0])
        0:       expected_state = 0;
        1:       expected_state = 1;
        2:       expected_state = (cmd_state_before[0] == 2) ? 2 : 1;
        default: expected_state = -1;
      endcase
      if (cmd_edge[0] + 3 == edge_now && expected_state >= 0 && s_state != expected_state)
        d2d_report::fail($sformatf("LINK_CMD %0d taken at edge %0d: lnk_state %0d at the second edge after, expected %0d",
                                   cmd_code[0], cmd_edge[0], s_state, expected_state));
      if (cmd_edge[0] + 3 == edge_now && expected_state >= 0 && expected_state != cmd_state_before[0] &&
          p_state != cmd_state_before[0])
        d2d_report::fail($sformatf("LINK_CMD %0d taken at edge %0d changed lnk_state before the second edge",
                                   cmd_code[0], cmd_edge[0]));
      if (cmd_code[0] == 0 || cmd_code[0] == 1)
        design_request = 0;
      if (cmd_code[0] == 2 && cmd_state_before[0] != 2)
        design_request = 1;
      void'(cmd_edge.pop_front());
      void'(cmd_code.pop_front());
      void'(cmd_state_before.pop_front());
    end

    if (s_state != p_state) begin
      state_age = 0;
      if (!command_now && (s_state == 2'd0 || (s_state == 2'd1 && p_state != 2'd2)))
        d2d_report::fail($sformatf("lnk_state went from %0d to %0d without a command", p_state, s_state));
      if (p_state == 2'd2) begin
        exits++;
        exit_cause_seen = s_cause;
        exit_edge       = edge_now;
        board.tx_exit();
        if (command_now) begin
          if (s_cause != 3'd1)
            d2d_report::fail($sformatf("left active for %0d by command with lnk_cause %0d, expected 1",
                                       s_state, s_cause));
        end else if (!cause_allowed(s_cause))
          d2d_report::fail($sformatf("link left active for state %0d with lnk_cause %0d, which no injected event explains",
                                     s_state, s_cause));
        else if (s_state == 2'd1 && s_cause != 3'd2)
          d2d_report::fail($sformatf("left active for train with lnk_cause %0d", s_cause));
        else if (s_state == 2'd3 && s_cause < 3'd3)
          d2d_report::fail($sformatf("entered error with lnk_cause %0d", s_cause));
        d2d_report::note($sformatf("link left active for state %0d, lnk_cause %0d", s_state, s_cause));
      end
      if (s_state == 2'd2) begin
        active_edge = edge_now;
        if (p_state != 2'd1)
          d2d_report::fail($sformatf("lnk_state went from %0d to active; only train leads there", p_state));
        if (!handshake_done())
          d2d_report::fail("entered active before the partner's ready and marker acknowledge, or its ready and a flit, could arrive on every lane (3.5)");
        d2d_report::note("link active");
      end
      if (s_state == 2'd3 && p_state != 2'd2)
        d2d_report::fail($sformatf("lnk_state went from %0d to error; only active leads there", p_state));
    end else
      state_age++;
    p_state = s_state;
  endfunction

  // The partner's markers or flits must have reached the design
  function automatic bit handshake_done();
    longint limit;
    bit     all_both;
    limit = edge_now - channel[0].delay_cycles;
    if (partner_flit_edge >= 0 && partner_flit_edge <= limit &&
        partner_ready_edge >= 0 && partner_ready_edge <= limit)
      return 1;
    all_both = 1;
    for (int k = 0; k < LANES; k++)
      if (partner_both_edge[k] < 0 || partner_both_edge[k] > limit)
        all_both = 0;
    return all_both;
  endfunction

  // Beats taken at fab_in
  function automatic void take_fab_in();
    bit any_data;
    int address;
    logic [31:0] data;
    if (!(fab_in_valid && s_in_ready === 1'b1))
      return;
    last_taken_edge = edge_now;
    any_data = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_is_data(fab_in_data[256*k +: 256]))
        any_data = 1;
    if (fab_in_data[223:220] == TYPE_CONFIG) begin
      fabric.writes_taken++;
      address = int'(fab_in_data[43:32]);
      data    = fab_in_data[31:0];
      if (address == REG_LINK_CMD) begin
        discards_expected = 0;
        discards_slack    = 0;
        last_command_edge = edge_now;
        cmd_edge.push_back(edge_now);
        cmd_code.push_back(int'(data[1:0]));
        cmd_state_before.push_back(int'(s_state));
      end else if (s_state != 2'd2) begin
        if (address == REG_TRAIN_CFG)
          lock_words_cfg = int'(data[7:0]);
      end
    end
    if (any_data) begin
      if (s_up === 1'b1) begin
        for (int k = 0; k < LANES; k++)
          if (lane_is_data(fab_in_data[256*k +: 256])) begin
            board.add_tx(k, fab_in_data[256*k +: 256], edge_now);
            taken_edge[k].push_back(edge_now);
            taken_payload[k].push_back(fab_in_data[256*k +: 216]);
          end
      end else if (edge_now - last_command_edge <= 1)
        discards_slack++;
      else if (discards_expected < 255)
        discards_expected++;
    end
    if (fab_in_data[223:220] == TYPE_CONFIG)
      last_config_edge = edge_now;
  endfunction

  // fab_in_ready outside active and the discard count
  function automatic void check_fab_in();
    if (!settled)
      return;
    if (s_state != 2'd2 && p_state != 2'd2 && state_age >= 2 && s_in_ready !== 1'b1)
      d2d_report::fail($sformatf("fab_in_ready low in lnk_state %0d (5.1)", s_state));
    if (edge_now - last_taken_edge > 6 && cmd_edge.size() == 0) begin
      if (s_discards < discards_expected || s_discards > discards_expected + discards_slack)
        d2d_report::fail($sformatf("lnk_discards %0d, expected %0d to %0d", s_discards, discards_expected,
                                   discards_expected + discards_slack));
      else if (discards_slack != 0) begin
        discards_expected = s_discards;
        discards_slack    = 0;
      end
    end
  endfunction

  // A lock bit rises only after enough good training words could arrive
  function automatic void check_lock();
    int  need;
    longint source;
    need   = (lock_words_cfg == 0) ? 1 : lock_words_cfg;
    source = edge_now - channel[0].delay_cycles;
    if (settled && s_state != 2'd2 && state_age > 2 && source >= 0)
      for (int k = 0; k < LANES; k++)
        for (int g = 0; g < GROUPS; g++)
          if (s_lock[4*k+g] === 1'b1 && p_lock[4*k+g] !== 1'b1 &&
              partner_heard_at[k][int'(source % 64)] < need)
            d2d_report::fail($sformatf("lane %0d group %0d locked before %0d good training words could arrive",
                                       k, g, need));
    p_lock = s_lock;
  endfunction

  // fab_out: hold, zeros and delivery
  function automatic void take_fab_out();
    logic [255:0] lane;
    bit           any_data;
    int           stream;
    int           read_edge;
    rx_this_edge = 0;
    if (p_out_valid && !p_out_ready && settled &&
        (s_out_valid !== 1'b1 || s_out_data !== p_out_data))
      d2d_report::fail("fab_out_valid or fab_out_data changed while fab_out_ready was low (5.2)");
    if (settled) begin
      if (s_out_valid === 1'b1) begin
        any_data = 0;
        for (int k = 0; k < LANES; k++) begin
          lane = s_out_data[256*k +: 256];
          if (lane_is_data(lane))
            any_data = 1;
          else if (lane !== '0)
            d2d_report::fail($sformatf("fab_out lane %0d carries neither zeros nor a data flit (type %0d)",
                                       k, lane[223:220]));
        end
        if (!any_data)
          d2d_report::fail("fab_out_valid high with no data flit in any lane");
      end
    end
    if (hold_lane >= 0 && edge_now <= hold_until && fab_out_ready && p_out_ready) begin
      for (int k = 0; k < LANES; k++) begin
        if (k != hold_lane && !(s_out_valid === 1'b1 && lane_is_data(s_out_data[256*k +: 256])))
          d2d_report::fail($sformatf("lane %0d delivered nothing while lane %0d recovered from an error (5.2)",
                                     k, hold_lane));
        if (k == hold_lane && !(s_out_valid === 1'b1 && lane_is_data(s_out_data[256*k +: 256])))
          hold_gaps++;
      end
    end
    if (reset_acted && s_out_valid === 1'b1 && fab_out_ready) begin
      for (int k = 0; k < LANES; k++) begin
        lane = s_out_data[256*k +: 256];
        if (!lane_is_data(lane))
          continue;
        rx_this_edge++;
        stream = board.check_rx(k, lane);
        if (measure_latency && p_out_ready && stream >= 0 &&
            channel[k].read_edge_of_stream.exists(stream) &&
            !channel[k].retransmitted.exists(stream)) begin
          read_edge = channel[k].read_edge_of_stream[stream];
          if (edge_now - 1 - read_edge > fifo_to_fabric_max)
            fifo_to_fabric_max = int'(edge_now - 1 - read_edge);
          latency_samples++;
        end
        if (stream >= 0 && channel[k].read_edge_of_stream.exists(stream)) begin
          channel[k].read_edge_of_stream.delete(stream);
          if (channel[k].retransmitted.exists(stream))
            channel[k].retransmitted.delete(stream);
        end
      end
    end
    p_out_valid = s_out_valid;
    p_out_data  = s_out_data;
    p_out_ready = fab_out_ready;
  endfunction

  // Training word from the design: layout, counts and markers
  function automatic void check_design_training(int k, logic [255:0] w);
    logic [15:0] count;
    bit          ready;
    bit          marker_ack;
    count      = w[47:32];
    ready      = w[53];
    marker_ack = w[52];
    for (int g = 0; g < GROUPS; g++) begin
      if (!training_layout_good(w[64*g +: 64], g) || w[64*g+32 +: 16] != count ||
          w[64*g+53] != ready || w[64*g+52] != marker_ack) begin
        d2d_report::fail($sformatf("lane %0d group %0d: training word from the design breaks Table 5 (%h)",
                                   k, g, w[64*g +: 64]));
        return;
      end
    end
    if (port_count_valid[k] && count != port_count[k] + 16'd1)
      d2d_report::fail($sformatf("lane %0d: training word count %0d after %0d", k, count, port_count[k]));
    port_count[k]       = count;
    port_count_valid[k] = 1;
    if (ready && !port_ready[k]) begin
      if (!design_request && s_state != 2'd2)
        d2d_report::fail($sformatf("lane %0d: ready marker without an activation request", k));
      if (partner_run_at[k][int'((edge_now - channel[k].delay_cycles) % 64)] < lock_words_cfg)
        d2d_report::fail($sformatf("lane %0d: ready marker before %0d good training words could arrive",
                                   k, lock_words_cfg));
    end
    if (marker_ack && !port_marker_ack[k]) begin
      if (partner_ready_edge < 0 || partner_ready_edge > edge_now - channel[k].delay_cycles)
        d2d_report::fail($sformatf("lane %0d: marker acknowledge before the partner's ready marker could arrive", k));
    end
    port_ready[k]      = ready;
    port_marker_ack[k] = marker_ack;
  endfunction

  // A flit from the design at its PHY port
  function automatic void check_design_flit(int k, logic [255:0] w);
    int seq;
    int behind;
    bit is_new;
    bit starts;
    bit by_nak;
    seq = int'(f_seq(w));
    if (!crc_good(w)) begin
      d2d_report::fail($sformatf("lane %0d: flit at phy_tx_data with a bad CRC", k));
      return;
    end

    // A beat that has waited since before the replay leaves right after it
    is_new = f_type(w) == TYPE_DATA && mod256(seq - port_newest[k]) == 1;
    if (expect_no_gap && port_last_replay[k] && !is_new && taken_edge[k].size() > 0 &&
        taken_edge[k][0] <= edge_now - 7)
      d2d_report::fail($sformatf("lane %0d: no new flit right after the last replayed flit seq %0d, with a beat waiting since edge %0d (3.3)",
                                 k, port_newest[k], taken_edge[k][0]));
    port_last_replay[k] = 0;

    if (w[217:216] != 2'b00 || (f_type(w) != TYPE_IDLE && f_type(w) != TYPE_DATA))
      d2d_report::fail($sformatf("lane %0d: flit with type %0d, reserved %b", k, f_type(w), w[217:216]));
    if (f_nak(w))
      design_naks[k]++;
    if (f_type(w) == TYPE_IDLE) begin
      if (w[239:232] != 8'd0 || w[215:0] != '0)
        d2d_report::fail($sformatf("lane %0d: idle flit with seq %0d or a payload", k, w[239:232]));
      port_prev_retx[k] = 0;
      return;
    end
    behind = mod256(port_newest[k] - seq);
    if (mod256(seq - port_newest[k]) == 1) begin
      port_newest[k] = seq;
      new_at_port[k]++;
      tx_this_edge++;

      // A flit written as a replay starts leaves as its last flit
      port_last_replay[k] = port_prev_retx[k];
      port_prev_retx[k]   = 0;
      if (taken_edge[k].size() == 0)
        d2d_report::fail($sformatf("lane %0d: new flit seq %0d at the PHY that fab_in never took", k, seq));
      else begin
        if (taken_payload[k][0] != w[215:0])
          d2d_report::fail($sformatf("lane %0d: new flit seq %0d carries payload %h, expected %h next",
                                     k, seq, w[215:176], taken_payload[k][0][215:176]));
        if (edge_now - 1 - taken_edge[k][0] > fabric_to_phy_max && measure_latency)
          fabric_to_phy_max = int'(edge_now - 1 - taken_edge[k][0]);
        void'(taken_edge[k].pop_front());
        void'(taken_payload[k].pop_front());
      end
    end else if (behind < 128 && behind <= 64) begin
      starts = !(port_prev_retx[k] && seq == mod256(port_prev_seq[k] + 1));
      by_nak = 0;
      if (starts)
        replay_starts[k]++;
      port_prev_retx[k]   = 1;
      port_last_replay[k] = behind == 0;
      while (request_edge[k].size() > 0 && edge_now - 1 - request_edge[k][0] > 40) begin
        if (strict_replays)
          d2d_report::fail($sformatf("lane %0d: nak read at edge %0d brought no replay of seq %0d",
                                     k, request_edge[k][0] - 4, mod256(request_ack[k][0] + 1)));
        void'(request_edge[k].pop_front());
        void'(request_ack[k].pop_front());
      end
      if (request_edge[k].size() > 0 && request_edge[k][0] <= edge_now - 1 &&
          seq == mod256(request_ack[k][0] + 1)) begin
        if (measure_latency && edge_now - 1 - request_edge[k][0] > replay_max)
          replay_max = int'(edge_now - 1 - request_edge[k][0]);
        replay_measured++;
        by_nak = 1;
        void'(request_edge[k].pop_front());
        void'(request_ack[k].pop_front());
      end
      if (lag_watch && starts) begin
        if (by_nak)
          nak_lags.push_back(int'(edge_now - retry_seen_edge[k]));
        else
          timer_lags.push_back(int'(edge_now - retry_seen_edge[k]));
      end
    end else
      d2d_report::fail($sformatf("lane %0d: data flit seq %0d at the PHY, newest before it %0d (sequence fill)",
                                 k, seq, port_newest[k]));
    port_prev_seq[k] = seq;
  endfunction

  // The design left active: flits it had not sent are flushed
  function automatic void port_flush(int k);
    taken_edge[k].delete();
    taken_payload[k].delete();
    request_edge[k].delete();
    request_ack[k].delete();
  endfunction

  // phy_tx_data of every lane, then the channel toward the partner
  function automatic void take_phy(output logic [255:0] to_partner [LANES]);
    logic [255:0] w;
    bit           bad;
    bit           delayed_bad;
    longint       delayed_edge;
    int           bit_index;
    tx_this_edge = 0;
    for (int k = 0; k < LANES; k++) begin
      bad = channel[k].decode_wires(phy_tx_data[k], w);
      if (settled && release_edges > 12) begin
        if (bad)
          d2d_report::fail($sformatf("lane %0d: phy_tx_data holds a wire code outside Table 6", k));
        else if (is_training(w)) begin
          if (port_mode[k] == 2)
            port_flush(k);
          port_mode[k] = 1;
          if (s_state == 2'd0 && state_age > 8)
            d2d_report::fail($sformatf("lane %0d: training word while disabled", k));
          check_design_training(k, w);
        end else if (w == '0) begin
          if (port_mode[k] == 2)
            port_flush(k);
          port_count_valid[k] = 0;
          if (s_state != 2'd0 && state_age > 8)
            d2d_report::fail($sformatf("lane %0d: zero word at phy_tx_data in lnk_state %0d", k, s_state));
          port_mode[k] = 0;
        end else begin
          port_count_valid[k] = 0;
          if (s_state == 2'd0 && state_age > 8)
            d2d_report::fail($sformatf("lane %0d: flit at phy_tx_data while disabled, expected zeros", k));
          if (port_mode[k] != 2) begin
            port_newest[k]    = 255;
            port_prev_retx[k] = 0;
          end
          port_mode[k] = 2;
          check_design_flit(k, w);
        end
        if (s_state == 2'd2 && state_age > 8 && (is_training(w) || w == '0))
          d2d_report::fail($sformatf("lane %0d: no flit at phy_tx_data while active", k));
        if ((s_state == 2'd1 || s_state == 2'd3) && state_age > 8 && !is_training(w))
          d2d_report::fail($sformatf("lane %0d: no training word at phy_tx_data in lnk_state %0d", k, s_state));
      end

      // Injection toward the partner: kinds 1 and 2 hit the next data flit,
      // kind 3 the next idle flit
      if (inject_d2p[k] != 0 && !is_training(w) && crc_good(w) &&
          (f_type(w) == TYPE_DATA) == (inject_d2p[k] != 3)) begin
        if (inject_d2p[k] != 3)
          gap_seq[k].push_back(int'(f_seq(w)));
        d2p_injected[k]++;
        if (inject_d2p[k] != 2) begin
          bit_index = fabric.below(256);
          w[bit_index] = ~w[bit_index];
        end else
          w = '0;
        inject_d2p[k] = 0;
      end
      // The design's marker acknowledge lost on its way in one group, so
      // the partner waits for the design's first flit
      if (strip_design_ack[k] && is_training(w))
        w[52] = 1'b0;
      channel[k].pass_design(w, bad, edge_now, to_partner[k], delayed_bad, delayed_edge);
      from_design_edge[k] = delayed_edge;
    end
  endfunction

  // Busy and nak of a design flit, sent at design edge sent. Every lane
  // moves with the link state, so only flits well inside one activation
  // are judged.
  function automatic void check_busy(int k, logic [255:0] w, longint sent);
    int  low;
    int  dropped;
    bit  steady;
    low = 0;
    while (low < 200 && sent - low > 0 && ready_ring[int'((sent - low) % 256)] == 1'b0)
      low++;
    steady = sent > 220 && !is_training(w) && w != '0 && crc_good(w);
    for (longint e = sent - low - 10; steady && e <= edge_now; e++)
      if (state_ring[int'(e % 256)] != 2'd2)
        steady = 0;
    if (!steady) begin
      busy_known[k] = 0;
      return;
    end
    if (f_busy(w))
      busy_flits_seen[k]++;
    if (f_busy(w) && f_nak(w))
      d2d_report::fail($sformatf("lane %0d: nak in a flit with busy, a gap nak while busy (3.3)", k));
    if (busy_known[k] && prev_busy[k] && !f_busy(w) && !f_nak(w))
      d2d_report::fail($sformatf("lane %0d: busy cleared without the nak for the expected flit (3.3)", k));
    if (naks_need_busy && f_nak(w) && !(busy_known[k] && prev_busy[k]))
      d2d_report::fail($sformatf("lane %0d: nak with no error toward the design and no busy flit before it (3.5, F1)", k));

    // Once fab_out_ready has been low for 40 cycles the output buffer is
    // full, and new flits that the partner sent since then were dropped
    if (low >= 40) begin
      dropped = stream_ring[k][int'((sent - 30) % 256)] - stream_ring[k][int'((sent - low - 5) % 256)];
      if (dropped >= 8 && !f_busy(w))
        d2d_report::fail($sformatf("lane %0d: flit without busy after %0d cycles of fab_out_ready low, with %0d new flits of the partner dropped (3.3)",
                                   k, low, dropped));
    end
    prev_busy[k]  = f_busy(w);
    busy_known[k] = 1;
  endfunction

  // Checks of the design's flits where the partner receives them
  function automatic void check_at_partner(int k, logic [255:0] w);
    int distance;
    int ahead;
    ref_lane lane;
    check_busy(k, w, from_design_edge[k]);
    lane = partner.lanes[k];
    if (partner.state != ST_ACTIVE || is_training(w) || !crc_good(w) || edge_now <= reset_quiet_until)
      return;
    // The idle flit after a deactivation carries the flushed ack
    distance = int'(8'(f_ack(w) - lane.acked));
    if (distance > lane.outstanding() &&
        !(f_ack(w) == 8'd255 && edge_now - exit_edge <= channel[k].delay_cycles + 10))
      d2d_report::fail($sformatf("lane %0d: design acked seq %0d with the partner's window at %0d..%0d",
                                 k, f_ack(w), lane.acked, 8'(lane.next_seq - 8'd1)));
    if (f_type(w) == TYPE_DATA) begin
      ahead = int'(8'(f_seq(w) - lane.expected));
      if (ahead >= 1 && ahead < 128 && gap_seq[k].size() == 0 && !lane.dropped_busy &&
          lane.out_buffer.size() < 2)
        d2d_report::fail($sformatf("lane %0d: design sent seq %0d, partner expected %0d, with no flit lost",
                                   k, f_seq(w), lane.expected));
    end
  endfunction

  // Exits of the partner, from its own step or from a command
  function automatic void partner_events();
    if (partner.left_active) begin
      for (int k = 0; k < LANES; k++) begin
        board.rx_exit(k, partner.lanes[k].exit_stream_acked < genuine_acked[k] ?
                         partner.lanes[k].exit_stream_acked : genuine_acked[k]);
        gap_seq[k].delete();
        ack_frozen[k] = 0;
      end
      d2d_report::note($sformatf("partner left active for state %0d, cause %0d", partner.state, partner.cause));
      partner.left_active = 0;
      partner_exit_edge   = edge_now;
      partner_flit_edge   = -1;
      partner_handshake_reset();
    end
    if (partner.entered_active) begin
      partner_flit_edge = edge_now;
      d2d_report::note("partner active");
      partner.entered_active = 0;
    end
  endfunction

  // The partner's cycle and the channel toward the design
  function automatic void step_partner(logic [255:0] from_design [LANES]);
    logic [255:0] to_design [LANES];
    logic [255:0] w;
    int           flip;
    bit           lose;
    bit           clean;
    bit           replaced;
    bit           all_ready;
    bit           flushed [LANES];
    for (int k = 0; k < LANES; k++)
      check_at_partner(k, from_design[k]);
    partner_events();

    // The idle flit that follows a deactivation carries the flushed ack
    // 255. A partner still active applies it when 255 lies in its window
    // and releases flits that the design never accepted, so such an ack
    // is no evidence of delivery.
    for (int k = 0; k < LANES; k++)
      flushed[k] = from_design_edge[k] >= 0 && state_ring[int'(from_design_edge[k] % 256)] != 2'd2 &&
                   !is_training(from_design[k]) && f_type(from_design[k]) == TYPE_IDLE &&
                   f_ack(from_design[k]) == 8'd255;
    partner.step(from_design, to_design);
    for (int k = 0; k < LANES; k++)
      if (!flushed[k] && !is_training(from_design[k]) && crc_good(from_design[k]))
        genuine_acked[k] = partner.left_active ? partner.lanes[k].exit_stream_acked : partner.lanes[k].stream_acked;

    // Scoreboard bookkeeping of the partner's step
    for (int k = 0; k < LANES; k++) begin
      ref_lane lane;
      lane = partner.lanes[k];
      while (lane.accepted.size() > 0) begin
        w = lane.accepted.pop_front();
        board.check_tx(k, w);
        for (int i = 0; i < gap_seq[k].size(); i++)
          if (gap_seq[k][i] == int'(f_seq(w))) begin
            gap_seq[k].delete(i);
            break;
          end
      end
      while (lane.new_flits.size() > 0)
        board.add_rx(k, lane.new_flits.pop_front(), lane.new_streams.pop_front());
    end
    partner_events();
    if (partner.state != ST_ACTIVE)
      partner_flit_edge = -1;

    // Toward the design, with injections
    all_ready = 1;
    for (int k = 0; k < LANES; k++) begin
      w        = to_design[k];
      flip     = -1;
      lose     = 0;
      clean    = 1;
      replaced = 0;
      if (partner.state == ST_ACTIVE && ack_frozen[k] && !is_training(w)) begin
        w[231:224] = frozen_ack[k];
        w = crc_fill(w);
      end
      // Idle flits of a new activation turn into duplicates, numbered
      // 33 to 64 behind the expected 0
      if (partner.state == ST_ACTIVE && dup_left[k] > 0 && !is_training(w) && f_type(w) == TYPE_IDLE) begin
        w[239:232] = 8'hC0 + 8'(dup_left[k] % 32);
        w[223:220] = TYPE_DATA;
        w[215:208] = 8'(k);
        w[207:176] = 32'hD0D0_0000 + 32'(dup_left[k]);
        w = crc_fill(w);
        dup_left[k]--;
      end

      // Kinds 1 and 3 hit a data flit, 2 a nak, 4 to 6 any flit; 5 sends a
      // training word with one field broken, 6 a whole one
      if (partner.state == ST_ACTIVE && inject_p2d[k] != 0 && !is_training(w)) begin
        if ((inject_p2d[k] == 1 && f_type(w) == TYPE_DATA) || (inject_p2d[k] == 2 && f_nak(w)) ||
            (inject_p2d[k] == 3 && f_type(w) == TYPE_DATA) || inject_p2d[k] >= 4) begin
          case (inject_p2d[k])
            3:       lose = 1;
            5:       w = broken_training(partner.lanes[k].gen_count, inject_pattern[k]);
            6:       w = training_word(partner.lanes[k].gen_count, 0, 0);
            default: flip = fabric.below(256);
          endcase
          replaced = inject_p2d[k] >= 5;
          p2d_injected[k]++;
          inject_p2d[k] = 0;
        end
      end
      if (corrupt_all[k] && flip < 0 && !lose) begin
        flip  = fabric.below(256);
        clean = 0;
      end
      if (is_training(w)) begin
        if (corrupt_group[k] >= 0) begin
          w[64*corrupt_group[k] + 32] = ~w[64*corrupt_group[k] + 32];
          corrupt_group[k] = -1;
          clean = 0;
        end
        if (corrupt_markers[k] && w[53] && w[52]) begin
          flip  = 20;
          clean = 0;
        end
        if (channel[k].silent)
          clean = 0;
        partner_run[k]   = clean ? partner_run[k] + 1 : 0;
        partner_heard[k] = clean && rx_rst_n[k] === 1'b1 ? partner_heard[k] + 1 : 0;
        if (w[53] && w[52] && clean && partner_both_edge[k] < 0)
          partner_both_edge[k] = edge_now;
        if (!(w[53] && clean))
          all_ready = 0;
      end else begin
        partner_run[k]   = 0;
        partner_heard[k] = 0;
        all_ready        = 0;
      end
      partner_run_at[k][int'(edge_now % 64)]   = partner_run[k];
      partner_heard_at[k][int'(edge_now % 64)] = partner_heard[k];
      if (!channel[k].silent && flip < 0 && !lose && !is_training(w) && w != '0 && partner.state == ST_ACTIVE)
        silent_edge[k] = edge_now;
      if (partner.state == ST_ACTIVE && !is_training(w) && f_type(w) == TYPE_DATA &&
          partner.lanes[k].tx_stream_this_cycle >= 0 &&
          channel[k].read_edge_of_stream.exists(partner.lanes[k].tx_stream_this_cycle))
        channel[k].retransmitted[partner.lanes[k].tx_stream_this_cycle] = 1;
      channel[k].push_partner(w, partner.state == ST_ACTIVE && !replaced ? partner.lanes[k].tx_stream_this_cycle : -1,
                              f_nak(w) && partner.state == ST_ACTIVE && !is_training(w) && !replaced, int'(f_ack(w)),
                              flip, lose);
    end
    if (all_ready && partner_ready_edge < 0)
      partner_ready_edge = edge_now;
  endfunction

  // A training word with one signature or 8'hF3 byte broken; pattern 2g
  // breaks the signature of group g, 2g + 1 its 8'hF3
  function automatic logic [255:0] broken_training(logic [15:0] count, int pattern);
    logic [255:0] w;
    w = training_word(count, 0, 0);
    if (pattern % 2 == 0)
      w[64 * (pattern / 2) + 56] = ~w[64 * (pattern / 2) + 56];
    else
      w[64 * (pattern / 2) + 24] = ~w[64 * (pattern / 2) + 24];
    return w;
  endfunction

  // A new handshake of the partner
  function automatic void partner_handshake_reset();
    partner_ready_edge = -1;
    for (int k = 0; k < LANES; k++)
      partner_both_edge[k] = -1;
  endfunction

  // Replay requests: read edges of the partner's naks, from the channels
  function automatic void collect_requests();
    for (int k = 0; k < LANES; k++)
      while (channel[k].nak_request_edges.size() > 0) begin
        request_edge[k].push_back(channel[k].nak_request_edges.pop_front());
        request_ack[k].push_back(channel[k].nak_request_acks.pop_front());
      end
  endfunction

  // Next beat at fab_in and the fabric's ready at fab_out
  function automatic void drive_fabric();
    logic [2047:0] beat;
    bit            is_config;
    bit            valid;
    bit            ready;
    if (!fab_in_valid || s_in_ready === 1'b1) begin
      valid = fabric.next_beat(beat, is_config);
      fab_in_valid   <= valid;
      fab_in_data    <= valid ? beat : '0;
    end
    case (out_mode)
      0: ready = 1;
      1: ready = 0;
      default: begin
        if (edge_now < stall_until)
          ready = 0;
        else if (fabric.below(100) < stall_percent) begin
          stall_until = edge_now + 1 + fabric.below(stall_longest);
          ready = 0;
        end else
          ready = 1;
      end
    endcase
    if (edge_now < stall_until)
      ready = 0;
    fab_out_ready <= ready;
  endfunction

  always @(posedge core_clk) begin : edge_work
    logic [255:0] from_design [LANES];
    edge_now = edges;
    edges++;
    d2d_report::cycle = edge_now;

    s_state     = lnk_state;
    s_up        = lnk_up;
    s_cause     = lnk_cause;
    s_lock      = lnk_lock;
    s_retry     = lnk_retry;
    s_discards  = lnk_discards;
    s_in_ready  = fab_in_ready;
    s_out_valid = fab_out_valid;
    s_out_data  = fab_out_data;
    state_ring[int'(edge_now % 256)] = settled ? lnk_state : 2'd0;
    ready_ring[int'(edge_now % 256)] = fab_out_ready;

    check_reset();
    check_lock();
    check_link();
    take_fab_in();
    if (!core_rst_n) begin
      board.all_optional();
      for (int k = 0; k < LANES; k++)
        port_flush(k);
      reset_quiet_until = edge_now + channel[0].delay_cycles + 12;
    end
    check_fab_in();
    take_fab_out();
    collect_requests();
    take_phy(from_design);
    step_partner(from_design);
    for (int k = 0; k < LANES; k++)
      stream_ring[k][int'(edge_now % 256)] = partner.lanes[k].stream_next;
    if (settled)
      for (int k = 0; k < LANES; k++)
        if (s_retry[k] === 1'b1) begin
          retry_pulses[k]++;
          retry_seen_edge[k] = edge_now;
        end
    if (window_open) begin
      if (tx_this_edge < tx_min)
        tx_min = tx_this_edge;
      if (rx_this_edge < rx_min)
        rx_min = rx_this_edge;
    end
    drive_fabric();
    if (edge_now > watchdog_cycles) begin
      d2d_report::fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic write_reg(int address, logic [31:0] data);
    int target;
    fabric.write(address, data);
    target = fabric.writes_queued;
    for (int i = 0; i < 400 && fabric.writes_taken < target; i++)
      @(negedge core_clk);
    if (fabric.writes_taken < target)
      d2d_report::fail($sformatf("configuration write to %h was never taken", address));
  endtask

  task automatic wait_state(int state, int limit, string what);
    for (int i = 0; i < limit && s_state != state; i++)
      @(negedge core_clk);
    if (s_state != state)
      d2d_report::fail($sformatf("%s: lnk_state %0d after %0d cycles, expected %0d", what, s_state, limit, state));
  endtask

  task automatic wait_partner(int state, int limit, string what);
    for (int i = 0; i < limit && partner.state != state; i++)
      @(negedge core_clk);
    if (partner.state != state)
      d2d_report::fail($sformatf("%s: partner in state %0d after %0d cycles, expected %0d",
                                 what, partner.state, limit, state));
  endtask

  task automatic wait_both_active(int limit, string what);
    for (int i = 0; i < limit && !(s_state == 2 && partner.state == ST_ACTIVE); i++)
      @(negedge core_clk);
    if (!(s_state == 2 && partner.state == ST_ACTIVE)) begin
      string locks;
      locks = "";
      for (int k = 0; k < LANES; k++)
        locks = {locks, $sformatf(" %b%b%b%b/%b%b", partner.lanes[k].locked[3], partner.lanes[k].locked[2],
                                  partner.lanes[k].locked[1], partner.lanes[k].locked[0],
                                  partner.lanes[k].seen_ready, partner.lanes[k].seen_both)};
      d2d_report::fail($sformatf("%s: not active after %0d cycles (design %0d, partner %0d, lnk_lock %h, partner locks and markers%s)",
                                 what, limit, s_state, partner.state, s_lock, locks));
    end
  endtask

  task automatic configure_groups();
    for (int k = 0; k < LANES; k++)
      for (int g = 0; g < GROUPS; g++)
        write_reg(REG_GROUP_CFG + 4 * k + g, 32'(channel[k].group_cfg(g)));
  endtask

  task automatic set_lock_words(int words);
    write_reg(REG_TRAIN_CFG, 32'(words));
    partner.lock_words = words;
    partner.apply_settings();
  endtask

  task automatic set_replay(int timeout, int limit);
    write_reg(REG_REPLAY_CFG, 32'(timeout | (limit << 8)));
    partner.replay_timeout = timeout;
    partner.retry_limit    = limit;
    partner.apply_settings();
  endtask

  // After an exit: the design is commanded only once the partner has left
  // the old activation, since a flit of that activation still in flight
  // would bring a waiting end into active (3.5).
  task automatic recover(string what);
    wait_partner_left(what);
    while (edges < partner_exit_edge + channel[0].delay_cycles + 12 ||
           edges < exit_edge + channel[0].delay_cycles + 12)
      @(negedge core_clk);
    if (partner.state == ST_ERROR || partner.state == ST_DISABLED)
      partner_command(2);
    write_reg(REG_LINK_CMD, 2);
    wait_both_active(1200, what);
  endtask

  function automatic void partner_command(int code);
    if (code != 3)
      partner_handshake_reset();
    partner.command(code);
  endfunction

  task automatic wait_partner_left(string what);
    for (int i = 0; i < 1200 && partner.state == ST_ACTIVE; i++)
      @(negedge core_clk);
    if (partner.state == ST_ACTIVE)
      d2d_report::fail($sformatf("%s: the partner never left active", what));
  endtask

  // Both ends commanded active together
  task automatic activate(string what);
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_both_active(3000, what);
  endtask

  // Clocks start, resets are released and the bench settles
  task automatic start(int delay, int reset_cycles = 4, int settle = 8);
    for (int k = 0; k < LANES; k++) begin
      channel[k].period_ps     = period_ps;
      channel[k].first_core_ps = first_core_ps;
      channel[k].set_delay(delay);
    end
    clocks_started = 1;
    #0.1;
    core_rst_n = 0;
    rx_rst_n   = '0;
    cycles(6);
    #(real'(period_ps / 3) / 1000.0);
    rx_rst_n = '1;
    cycles(reset_cycles);
    #(real'(period_ps / 3) / 1000.0);
    core_rst_n = 1;
    cycles(settle);
  endtask

  // Stop the fabric and let every flit arrive
  task automatic drain(int limit);
    fabric.traffic = 0;
    out_mode       = 0;
    stall_percent  = 0;
    for (int k = 0; k < LANES; k++) begin
      partner.lanes[k].fabric_enable = 0;
      partner.lanes[k].fabric_ready  = 1;
    end
    for (int i = 0; i < limit; i++) begin
      bit pending;
      @(negedge core_clk);
      pending = 0;
      for (int k = 0; k < LANES; k++)
        if (board.tx_mandatory(k) != 0 || board.rx_mandatory(k) != 0)
          pending = 1;
      if (!pending && i > 60)
        break;
    end
    for (int k = 0; k < LANES; k++) begin
      if (board.tx_mandatory(k) != 0)
        d2d_report::fail($sformatf("lane %0d: %0d flits taken at fab_in never reached the partner",
                                   k, board.tx_mandatory(k)));
      if (board.rx_mandatory(k) != 0)
        d2d_report::fail($sformatf("lane %0d: %0d flits the partner sent never left fab_out",
                                   k, board.rx_mandatory(k)));
    end
  endtask

  task automatic expect_exit(int cause_mask, int limit, string what);
    int exits_before;
    exits_before   = exits;
    allowed_causes = cause_mask;
    for (int i = 0; i < limit && exits == exits_before; i++)
      @(negedge core_clk);
    if (exits == exits_before)
      d2d_report::fail($sformatf("%s: link did not leave active within %0d cycles", what, limit));
  endtask

  function automatic void open_window();
    window_open   = 1;
    tx_min        = 1 << 30;
    rx_min        = 1 << 30;
  endfunction

  // Every lane carries skew within one word delay, with a random map and
  // a receive phase at least 100 ps from the core edges
  function automatic void random_lanes(int spread);
    int whole;
    int order [4];
    int swap;
    int other;
    for (int k = 0; k < LANES; k++) begin
      whole = k % 2;
      for (int g = 0; g < GROUPS; g++)
        channel[k].skew_ui[g] = 16 * whole + 1 + fabric.below(spread + 1);
      for (int g = 0; g < GROUPS; g++)
        order[g] = g;
      for (int g = 0; g < GROUPS; g++) begin
        other        = fabric.below(GROUPS);
        swap         = order[g];
        order[g]     = order[other];
        order[other] = swap;
      end
      for (int g = 0; g < GROUPS; g++)
        channel[k].group_map[g] = order[g];
      channel[k].phase_ps = 100 + fabric.below(801) * period_ps / 1000;
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    watchdog_cycles = 9000;
    random_lanes(15);
    start(5);
    configure_groups();
    activate("workload activation");
    fabric.traffic    = 1;
    fabric.config_data_lanes = 1;
    measure_latency   = 1;
    cycles(200);
    open_window();
    cycles(3000);
    window_open = 0;
    drain(400);
    if (board.total_delivered() < 8 * 2500 || board.total_checked() < 8 * 2500)
      d2d_report::fail($sformatf("workload moved too few flits: %0d delivered, %0d checked",
                                 board.total_delivered(), board.total_checked()));
    $display("FIGURE tx_gbps %0d", int'(real'(tx_min * 256) / period_ns));
    $display("FIGURE rx_gbps %0d", int'(real'(rx_min * 256) / period_ns));
    $display("FIGURE fabric_to_phy_cycles %0d", fabric_to_phy_max);
    $display("FIGURE fifo_to_fabric_cycles %0d", fifo_to_fabric_max);
    if (tx_min * 256 < 2048 || rx_min * 256 < 2048)
      d2d_report::fail($sformatf("sustained rate %0d and %0d flits per cycle, expected 8 each way", tx_min, rx_min));
    if (fabric_to_phy_max < 0 || fabric_to_phy_max > 6)
      d2d_report::fail($sformatf("fabric_to_phy_cycles %0d, limit 6", fabric_to_phy_max));
    if (latency_samples < 8 * 2000)
      d2d_report::fail($sformatf("only %0d fifo_to_fabric_cycles samples", latency_samples));
    if (fifo_to_fabric_max < 0 || fifo_to_fabric_max > 7)
      d2d_report::fail($sformatf("fifo_to_fabric_cycles %0d, limit 7", fifo_to_fabric_max));
  endtask

  // Common bring-up: lanes, resets, settings and activation
  task automatic bring_up(string what);
    start(5);
    configure_groups();
    activate(what);
  endtask

  function automatic void traffic(bit on);
    fabric.traffic = on;
    for (int k = 0; k < LANES; k++)
      partner.lanes[k].fabric_enable = on;
  endfunction

  // Stall fab_out_ready for a number of cycles from the next edge
  task automatic stall(int length);
    out_mode    = 2;
    stall_until = edges + length;
    cycles(length);
  endtask

  function automatic int sum(int values [LANES]);
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++)
      total += values[k];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Retries: one replay per injected error, replay latency, lane independence
  // --------------------------------------------------------------------------

  task automatic run_retry();
    int lane;
    int kind;
    int order [LANES];
    int replays_before [LANES];
    int naks_before [LANES];
    int partner_replays_before [LANES];
    int starts_before [LANES];
    int partner_naks_before [LANES];
    int timer_before [LANES];
    watchdog_cycles = 16000;
    random_lanes(15);
    start(5);
    configure_groups();
    set_replay(64, 8);
    activate("retry activation");
    traffic(1);
    measure_latency = 1;
    strict_replays  = 1;
    cycles(100);
    for (int k = 0; k < LANES; k++) begin
      replays_before[k]         = retry_pulses[k];
      naks_before[k]            = design_naks[k];
      partner_replays_before[k] = partner.lanes[k].replays;
      starts_before[k]          = replay_starts[k];
      order[k]                  = (3 * k + 1) % LANES;
    end

    // Spaced errors, each recovered before the next
    for (int i = 0; i < 25; i++) begin
      lane = order[i % LANES];
      kind = i % 5;
      case (kind)
        0: begin
          inject_d2p[lane] = 1;
          expected_replays[lane]++;
        end
        1: begin
          inject_d2p[lane] = 2;
          expected_replays[lane]++;
        end
        2: begin
          inject_p2d[lane] = 1;
          expected_naks[lane]++;
          hold_lane  = lane;
          hold_gaps  = 0;
          hold_until = edges + 60;
        end
        3: begin
          inject_p2d[lane] = 3;
          expected_naks[lane]++;
        end
        default: begin
          inject_d2p[lane] = 1;
          inject_p2d[lane] = 2;
          expected_replays[lane]++;
          expected_naks[lane]++;
        end
      endcase
      cycles(kind == 4 ? 220 : 130);
      if (kind == 2) begin
        if (hold_gaps == 0)
          d2d_report::fail($sformatf("lane %0d: a corrupted flit did not delay its own lane", lane));
        hold_lane = -1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (retry_pulses[k] - replays_before[k] != expected_replays[k])
        d2d_report::fail($sformatf("lane %0d: %0d replays on lnk_retry for %0d injected errors toward the partner (R3)",
                                   k, retry_pulses[k] - replays_before[k], expected_replays[k]));
      if (design_naks[k] - naks_before[k] != expected_naks[k])
        d2d_report::fail($sformatf("lane %0d: the design sent %0d naks for %0d injected errors toward it (R3)",
                                   k, design_naks[k] - naks_before[k], expected_naks[k]));
      if (replay_starts[k] - starts_before[k] != expected_replays[k])
        d2d_report::fail($sformatf("lane %0d: %0d replays seen at phy_tx_data for %0d injected errors",
                                   k, replay_starts[k] - starts_before[k], expected_replays[k]));
      if (partner.lanes[k].replays - partner_replays_before[k] != expected_naks[k])
        d2d_report::fail($sformatf("lane %0d: the partner replayed %0d times for %0d naks",
                                   k, partner.lanes[k].replays - partner_replays_before[k], expected_naks[k]));
    end
    d2d_report::note($sformatf("spaced errors: %0d toward the partner, %0d toward the design, %0d replay latencies",
                               sum(d2p_injected), sum(p2d_injected), replay_measured));

    // Training words with one signature or 8'hF3 byte broken are flits with
    // a bad CRC, each drawing one nak, and the link stays active
    for (int k = 0; k < LANES; k++) begin
      replays_before[k]         = retry_pulses[k];
      naks_before[k]            = design_naks[k];
      partner_replays_before[k] = partner.lanes[k].replays;
    end
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < LANES; k++) begin
        inject_pattern[k] = (round + k) % 8;
        inject_p2d[k]     = 5;
      end
      cycles(90);
    end
    for (int k = 0; k < LANES; k++) begin
      if (design_naks[k] - naks_before[k] != 8 || partner.lanes[k].replays - partner_replays_before[k] != 8)
        d2d_report::fail($sformatf("lane %0d: 8 training words with one field broken drew %0d naks and %0d replays, expected 8 each (3.2)",
                                   k, design_naks[k] - naks_before[k], partner.lanes[k].replays - partner_replays_before[k]));
      if (retry_pulses[k] != replays_before[k])
        d2d_report::fail($sformatf("lane %0d: %0d replays of the design for errors toward it", k,
                                   retry_pulses[k] - replays_before[k]));
    end

    // A data flit ahead of the expected one right behind an accepted flit,
    // with no bad word between them: one nak, no timer replay
    for (int k = 0; k < LANES; k++) begin
      naks_before[k]            = design_naks[k];
      partner_replays_before[k] = partner.lanes[k].replays;
      timer_before[k]           = partner.lanes[k].timer_replays;
      partner.lanes[k].skip_next = 1;
    end
    cycles(60);
    for (int k = 0; k < LANES; k++)
      if (partner.lanes[k].skip_next || design_naks[k] - naks_before[k] != 1 ||
          partner.lanes[k].replays - partner_replays_before[k] != 1 ||
          partner.lanes[k].timer_replays != timer_before[k])
        d2d_report::fail($sformatf("lane %0d: a flit ahead of the expected one drew %0d naks, %0d replays, %0d by the timer; expected one nak (3.3)",
                                   k, design_naks[k] - naks_before[k], partner.lanes[k].replays - partner_replays_before[k],
                                   partner.lanes[k].timer_replays - timer_before[k]));

    // F2: a corrupted idle flit on an empty window draws a nak, and that
    // nak starts no replay at either end
    strict_replays = 0;
    traffic(0);
    cycles(100);
    for (int k = 0; k < LANES; k++) begin
      replays_before[k]         = retry_pulses[k];
      naks_before[k]            = design_naks[k];
      partner_replays_before[k] = partner.lanes[k].replays;
      starts_before[k]          = replay_starts[k];
      partner_naks_before[k]    = partner.lanes[k].naks_sent;
    end
    for (int i = 0; i < 6; i++) begin
      fabric.burst = 1;
      for (int k = 0; k < LANES; k++)
        partner.lanes[k].burst = 1;
      cycles(50);
      for (int k = 0; k < LANES; k++) begin
        inject_d2p[k] = 3;
        inject_p2d[k] = 4;
      end
      cycles(50);
    end
    for (int k = 0; k < LANES; k++) begin
      if (partner.lanes[k].naks_sent - partner_naks_before[k] != 6 || design_naks[k] - naks_before[k] != 6)
        d2d_report::fail($sformatf("lane %0d: 6 corrupted idle flits each way drew %0d naks from the partner and %0d from the design",
                                   k, partner.lanes[k].naks_sent - partner_naks_before[k], design_naks[k] - naks_before[k]));
      if (retry_pulses[k] != replays_before[k] || replay_starts[k] != starts_before[k] ||
          partner.lanes[k].replays != partner_replays_before[k])
        d2d_report::fail($sformatf("lane %0d: naks on an empty window started %0d replays on lnk_retry, %0d at phy_tx_data, %0d at the partner (3.5, F2)",
                                   k, retry_pulses[k] - replays_before[k], replay_starts[k] - starts_before[k],
                                   partner.lanes[k].replays - partner_replays_before[k]));
    end

    // F4: one flit outstanding and lost, fab_in valid in every cycle from a
    // start swept across the arrival of its nak. A flit each way first ends
    // the gap state that the last corrupted idle flits left at both ends.
    fabric.burst = 1;
    for (int k = 0; k < LANES; k++)
      partner.lanes[k].burst = 1;
    cycles(50);
    expect_no_gap = 1;
    for (int start = 14; start < 28; start++) begin
      for (int k = 0; k < LANES; k++) begin
        replays_before[k] = retry_pulses[k];
        inject_d2p[k]     = 1;
      end
      fabric.burst = 1;
      cycles(start);
      fabric.traffic = 1;
      cycles(20);
      fabric.traffic = 0;
      cycles(60);
      for (int k = 0; k < LANES; k++)
        if (retry_pulses[k] - replays_before[k] != 1)
          d2d_report::fail($sformatf("lane %0d: %0d replays for one lost flit with fab_in starting %0d cycles after it",
                                     k, retry_pulses[k] - replays_before[k], start));
    end
    expect_no_gap = 0;
    traffic(1);

    // Dense errors in both directions, checked by the scoreboard alone
    strict_replays = 0;
    for (int i = 0; i < 100; i++) begin
      lane = fabric.below(LANES);
      kind = fabric.below(4);
      if (kind < 2)
        inject_d2p[lane] = kind + 1;
      else
        inject_p2d[lane] = (kind == 2) ? 1 : 3;
      cycles(12);
    end
    cycles(200);
    drain(600);
    $display("FIGURE replay_cycles %0d", replay_max);
    if (replay_measured < 10)
      d2d_report::fail($sformatf("only %0d replay latencies measured", replay_measured));
    if (replay_max < 0 || replay_max > 6)
      d2d_report::fail($sformatf("replay_cycles %0d, limit 6", replay_max));
  endtask

  // --------------------------------------------------------------------------
  // Window: 64 flits without an ack, a nak into a full window, retry limit,
  // and configuration out of the error state
  // --------------------------------------------------------------------------

  task automatic run_window();
    int new_before [LANES];
    int pulses_before [LANES];
    int window_low;
    int window_high;
    longint first_pulse;
    longint last_pulse;
    watchdog_cycles = 9000;
    random_lanes(15);
    start(5);
    configure_groups();
    set_replay(150, 3);
    activate("window activation");
    traffic(1);
    cycles(150);

    // The partner stops acknowledging
    for (int k = 0; k < LANES; k++) begin
      frozen_ack[k] = partner.lanes[k].expected - 8'd1;
      ack_frozen[k] = 1;
    end
    cycles(100);
    window_low  = 256;
    window_high = -1;
    for (int k = 0; k < LANES; k++) begin
      int flits;
      flits = mod256(port_newest[k] - int'(frozen_ack[k]));
      if (flits < window_low)
        window_low = flits;
      if (flits > window_high)
        window_high = flits;
      new_before[k] = new_at_port[k];
    end
    window_flits = window_low;
    $display("FIGURE window_flits %0d", window_flits);
    if (window_low != 64 || window_high != 64)
      d2d_report::fail($sformatf("flits sent without an ack: %0d to %0d over the lanes, expected 64", window_low, window_high));
    if (s_in_ready !== 1'b0)
      d2d_report::fail("fab_in_ready still high with every window full");

    // A nak into the full window: the replay runs and no new flit leaves.
    // With the window full no write can delay a replay read, so every
    // replay, by the timer or by a nak, reaches phy_tx_data the same number
    // of edges after its lnk_retry pulse (Table 7).
    lag_watch = 1;
    cycles(60);
    inject_d2p[2] = 1;
    cycles(180);
    lag_watch = 0;
    for (int k = 0; k < LANES; k++)
      if (new_at_port[k] != new_before[k])
        d2d_report::fail($sformatf("lane %0d: %0d new flits left a full window", k, new_at_port[k] - new_before[k]));
    for (int k = 0; k < LANES; k++)
      ack_frozen[k] = 0;
    cycles(200);
    if (s_in_ready !== 1'b1)
      d2d_report::fail("fab_in_ready did not return after the acks resumed");

    // Acks stop for good: retry limit, error, and a command retrains
    for (int k = 0; k < LANES; k++) begin
      frozen_ack[k]    = partner.lanes[k].expected - 8'd1;
      ack_frozen[k]    = 1;
      pulses_before[k] = retry_pulses[k];
    end
    first_pulse = -1;
    last_pulse  = -1;
    allowed_causes = 1 << 5;
    lag_watch = 1;
    for (int i = 0; i < 1100 && s_state == 2'd2; i++) begin
      @(negedge core_clk);
      if (s_retry[0] === 1'b1) begin
        if (first_pulse >= 0 && last_pulse >= 0 && edges - 1 - last_pulse != 150 && edges - 1 - last_pulse != 151)
          d2d_report::fail($sformatf("timer replays %0d cycles apart with REPLAY_CFG timeout 150",
                                     edges - 1 - last_pulse));
        if (first_pulse < 0)
          first_pulse = edges - 1;
        last_pulse = edges - 1;
      end
    end
    lag_watch = 0;
    if (s_state != 2'd3 || s_cause != 3'd5)
      d2d_report::fail($sformatf("acks stopped: lnk_state %0d, lnk_cause %0d, expected error for retry limit",
                                 s_state, s_cause));
    d2d_report::note($sformatf("full window: %0d nak replays and %0d timer replays timed from lnk_retry",
                               nak_lags.size(), timer_lags.size()));
    if (nak_lags.size() == 0 || timer_lags.size() < 8 * 4)
      d2d_report::fail($sformatf("full window: only %0d nak replays and %0d timer replays timed from lnk_retry",
                                 nak_lags.size(), timer_lags.size()));
    else begin
      foreach (nak_lags[i])
        if (nak_lags[i] != nak_lags[0])
          d2d_report::fail($sformatf("nak replays at phy_tx_data %0d and %0d edges after lnk_retry in a full window",
                                     nak_lags[0], nak_lags[i]));
      foreach (timer_lags[i])
        if (timer_lags[i] != nak_lags[0])
          d2d_report::fail($sformatf("timer replay at phy_tx_data %0d edges after lnk_retry, a nak replay %0d, both in a full window (4.5)",
                                     timer_lags[i], nak_lags[0]));
    end
    for (int k = 0; k < LANES; k++)
      if (retry_pulses[k] - pulses_before[k] != 4)
        d2d_report::fail($sformatf("lane %0d: %0d replays before the retry limit of 3, expected 4",
                                   k, retry_pulses[k] - pulses_before[k]));
    cycles(3);
    write_reg(REG_TRAIN_CFG, 16);
    recover("after the retry limit");
    traffic(1);
    cycles(300);
    drain(500);
  endtask

  // --------------------------------------------------------------------------
  // fab_out_ready stalls, long stall, retrain under a stall, busy timeout
  // --------------------------------------------------------------------------

  task automatic run_stall();
    int lengths [13];
    longint busy_edge;
    int counted_before [LANES];
    int pulses_before [LANES];
    int busy_before [LANES];
    int burst_lanes [2];
    bit ready_fell;
    lengths = '{1, 2, 3, 4, 5, 6, 8, 12, 20, 40, 80, 150, 300};
    watchdog_cycles = 12000;
    random_lanes(15);
    start(5);
    configure_groups();
    write_reg(REG_BUSY_TIMEOUT, 32);
    partner.busy_timeout = 32;
    partner.apply_settings();

    // A retry limit of 0 turns any counted replay into an exit at either
    // end, and no stall may cause one. Both fabrics stay idle in every
    // activation, since flits sent before the other end is active are lost
    // and their nak counts.
    set_replay(96, 0);
    traffic(0);
    activate("stall activation");
    traffic(1);
    cycles(100);

    // Single stalls at full rate, and the rate after them
    naks_need_busy = 1;
    foreach (lengths[i]) begin
      stall(lengths[i]);
      cycles(110);
    end

    // A corrupted flit while busy draws no nak of its own, since the nak
    // that ends busy covers it
    stall(150);
    for (int k = 0; k < LANES; k++)
      inject_p2d[k] = 4;
    stall(100);
    cycles(110);
    open_window();
    cycles(300);
    window_open = 0;
    $display("FIGURE stall_rx_gbps %0d", int'(real'(rx_min * 256) / period_ns));
    if (rx_min != 8)
      d2d_report::fail($sformatf("%0d flits per cycle at fab_out after the stalls, expected 8 (R1)", rx_min));

    // Many short stalls
    out_mode      = 2;
    stall_percent = 8;
    stall_longest = 4;
    cycles(500);
    stall_percent = 0;
    cycles(100);

    // F1: one-cycle stalls of fab_out_ready, then of the partner's fabric.
    // At full rate each stall leaves one flit more in the buffers, so the
    // later ones find an output buffer full.
    for (int k = 0; k < LANES; k++) begin
      counted_before[k] = partner.lanes[k].counted_replays;
      pulses_before[k]  = retry_pulses[k];
      busy_before[k]    = busy_flits_seen[k];
    end
    for (int i = 0; i < 60; i++) begin
      stall(1);
      cycles(2 + i % 7);
    end
    cycles(60);
    for (int k = 0; k < LANES; k++) begin
      if (busy_flits_seen[k] == busy_before[k])
        d2d_report::fail($sformatf("lane %0d: one-cycle stalls of fab_out_ready never filled the output buffer", k));
      if (partner.lanes[k].counted_replays != counted_before[k] || retry_pulses[k] != pulses_before[k])
        d2d_report::fail($sformatf("lane %0d: one-cycle stalls of fab_out_ready gave %0d counted replays at the partner and %0d on lnk_retry (3.5, F1)",
                                   k, partner.lanes[k].counted_replays - counted_before[k], retry_pulses[k] - pulses_before[k]));
      busy_before[k] = partner.lanes[k].busy_flits_sent;
    end
    for (int i = 0; i < 60; i++) begin
      for (int k = 0; k < LANES; k++)
        partner.lanes[k].fabric_ready = 0;
      cycles(1);
      for (int k = 0; k < LANES; k++)
        partner.lanes[k].fabric_ready = 1;
      cycles(2 + i % 7);
    end
    cycles(60);
    for (int k = 0; k < LANES; k++)
      if (partner.lanes[k].busy_flits_sent == busy_before[k])
        d2d_report::fail($sformatf("lane %0d: one-cycle stalls of the partner's fabric never set its busy", k));

    // F5: the partner's busy held through a full-rate burst, on lane 4 and
    // then on every lane
    burst_lanes = '{8'h10, 8'hFF};
    foreach (burst_lanes[i]) begin
      ready_fell = 0;
      for (int k = 0; k < LANES; k++)
        if ((burst_lanes[i] >> k) & 1)
          partner.lanes[k].fabric_ready = 0;
      for (int c = 0; c < 150; c++) begin
        @(negedge core_clk);
        if (s_in_ready === 1'b0)
          ready_fell = 1;
      end
      for (int k = 0; k < LANES; k++)
        partner.lanes[k].fabric_ready = 1;
      cycles(100);
      if (!ready_fell)
        d2d_report::fail($sformatf("fab_in_ready stayed high while the partner held busy on lanes %h", burst_lanes[i]));
    end
    naks_need_busy = 0;

    // Retrain while fab_out_ready is low and the output buffers are full
    out_mode = 1;
    cycles(60);
    partner_command(1);
    expect_exit(1 << 2, 200, "retrain under a stall");
    cycles(150);
    if (s_state != 2'd1 || s_lock !== 32'h0)
      d2d_report::fail($sformatf("lnk_state %0d, lnk_lock %h with the output buffers full, expected train and no lock",
                                 s_state, s_lock));
    out_mode = 0;
    for (int i = 0; i < 200 && s_lock !== 32'hFFFF_FFFF; i++)
      @(negedge core_clk);
    if (s_lock !== 32'hFFFF_FFFF)
      d2d_report::fail($sformatf("lnk_lock %h after the stall ended", s_lock));
    traffic(0);
    partner_command(2);
    wait_both_active(800, "retrain after the stall");
    traffic(1);
    cycles(200);

    // A partner whose fabric never takes a flit: busy timeout. F3: LINK_CMD
    // 2 follows in the next beat, so the partner's flits of the old
    // activation still arrive while the design trains with a request.
    partner.lanes[4].fabric_ready = 0;
    busy_edge = edges;
    expect_exit(1 << 7, 900, "busy timeout");
    if (edges - busy_edge < 512 + 10 || edges - busy_edge > 512 + 30)
      d2d_report::fail($sformatf("busy timeout after %0d cycles with BUSY_TIMEOUT 32", edges - busy_edge));
    fabric.traffic = 0;
    write_reg(REG_LINK_CMD, 2);
    if (last_command_edge > exit_edge + 2)
      d2d_report::fail($sformatf("LINK_CMD taken at edge %0d, %0d edges after the exit", last_command_edge,
                                 last_command_edge - exit_edge));
    partner.lanes[4].fabric_ready = 1;
    wait_partner_left("after the busy timeout");
    traffic(0);
    wait_both_active(1200, "LINK_CMD 2 right after the busy timeout");
    traffic(1);
    cycles(200);
    drain(600);
  endtask

  // --------------------------------------------------------------------------
  // Partner silent, error, retrain; busy then failure
  // --------------------------------------------------------------------------

  task automatic run_silent();
    longint fail_edge;
    longint busy_edge;
    watchdog_cycles = 9000;
    random_lanes(15);
    bring_up("silent activation");
    traffic(1);
    cycles(200);

    // Silence on every lane
    for (int k = 0; k < LANES; k++)
      channel[k].silent = 1;
    expect_exit((1 << 5) | (1 << 6), 1500, "partner silent");
    cycles(2);
    if (s_in_ready !== 1'b1)
      d2d_report::fail("fab_in_ready low in the error state (R4)");
    write_reg(REG_FLIT_TIMEOUT, 8);
    partner.flit_timeout = 8;
    partner.apply_settings();
    for (int k = 0; k < LANES; k++)
      channel[k].silent = 0;
    recover("after silence");
    cycles(300);

    // The partner's last good flit had busy set, every later flit is bad
    partner.lanes[6].fabric_ready = 0;
    for (int i = 0; i < 200 && !partner.lanes[6].busy_state; i++)
      @(negedge core_clk);
    cycles(20);
    corrupt_all[6] = 1;
    fail_edge = edges;
    expect_exit((1 << 6) | (1 << 7), 600, "busy then failure");
    if (edges - fail_edge < 128 + 10 || edges - fail_edge > 128 + 30)
      d2d_report::fail($sformatf("flit timeout after %0d cycles with FLIT_TIMEOUT 8", edges - fail_edge));
    cycles(2);
    write_reg(REG_TRAIN_CFG, 16);
    corrupt_all[6]                = 0;
    partner.lanes[6].fabric_ready = 1;
    write_reg(REG_FLIT_TIMEOUT, 64);
    write_reg(REG_BUSY_TIMEOUT, 8);
    partner.flit_timeout = 64;
    partner.busy_timeout = 8;
    partner.apply_settings();
    recover("after busy then failure");
    traffic(1);
    cycles(100);

    // The same with the busy timeout shorter than the flit timeout: busy of
    // the last good flit stays seen through the bad flits, and its timeout
    // ends active
    partner.lanes[0].fabric_ready = 0;
    for (int i = 0; i < 200 && !partner.lanes[0].busy_state; i++)
      @(negedge core_clk);
    busy_edge = edges;
    cycles(20);
    corrupt_all[0] = 1;
    expect_exit(1 << 7, 300, "busy then bad flits");
    d2d_report::note($sformatf("busy then bad flits: lnk_cause %0d after %0d cycles of busy", exit_cause_seen,
                               edges - busy_edge));
    if (exit_cause_seen != 7 || edges - busy_edge < 128 + 10 || edges - busy_edge > 128 + 30)
      d2d_report::fail($sformatf("busy then bad flits: lnk_cause %0d after %0d cycles of busy, expected a busy timeout with BUSY_TIMEOUT 8",
                                 exit_cause_seen, edges - busy_edge));
    cycles(2);
    write_reg(REG_TRAIN_CFG, 16);
    corrupt_all[0]                = 0;
    partner.lanes[0].fabric_ready = 1;
    recover("after busy then bad flits");
    traffic(1);
    cycles(200);
    drain(600);
  endtask

  // --------------------------------------------------------------------------
  // Activation handshake: long delay, lost marker, ends commanded apart,
  // one end retraining
  // --------------------------------------------------------------------------

  task automatic run_handshake();
    int naks_before [LANES];
    int partner_replays_before [LANES];
    int timer_before [LANES];
    watchdog_cycles = 14000;
    for (int k = 0; k < LANES; k++)
      channel[k].phase_ps = 300 + 50 * k;

    // Both ends at cycle 0, 15 cycles each way, lane 3 loses every word
    // with both markers, so the design enters active on the partner's
    // flits. Those flits are duplicates 33 to 64 behind the expected 0,
    // and one of them is checked in the cycle that the receiver turns
    // active; no duplicate may draw a nak.
    corrupt_markers[3] = 1;
    for (int k = 0; k < LANES; k++) begin
      partner.lanes[k].fabric_enable = 0;
      dup_left[k] = 48;
      naks_before[k] = design_naks[k];
    end
    fabric.write(REG_LINK_CMD, 2);
    start(15, 4, 3);
    partner_command(2);
    wait_both_active(600, "both ends at cycle 0");
    if (active_edge <= partner_flit_edge)
      d2d_report::fail("design entered active before the partner's first flit could arrive");
    corrupt_markers[3] = 0;
    cycles(80);
    for (int k = 0; k < LANES; k++)
      if (dup_left[k] != 0 || design_naks[k] != naks_before[k])
        d2d_report::fail($sformatf("lane %0d: %0d naks for duplicates around activation, %0d duplicates not sent (3.3)",
                                   k, design_naks[k] - naks_before[k], dup_left[k]));
    traffic(1);
    cycles(400);
    drain(300);

    // The same entry with the partner's fabric sending from its first
    // active cycle. The design drops the partner's first data flits, so the
    // flit it checks as its receiver turns active is ahead of the expected
    // 0 and owes a nak while its first two slots still leave raw. That nak
    // must go out in its first flit, and the partner must replay by it and
    // not by its timer.
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(30);
    corrupt_markers[3] = 1;
    for (int k = 0; k < LANES; k++) begin
      naks_before[k]            = design_naks[k];
      partner_replays_before[k] = partner.lanes[k].replays;
      timer_before[k]           = partner.lanes[k].timer_replays;
      partner.lanes[k].fabric_enable = 1;
    end
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_both_active(600, "partner sending data first");
    corrupt_markers[3] = 0;
    cycles(80);
    for (int k = 0; k < LANES; k++)
      if (design_naks[k] - naks_before[k] != 1 || partner.lanes[k].replays - partner_replays_before[k] != 1 ||
          partner.lanes[k].timer_replays != timer_before[k])
        d2d_report::fail($sformatf("lane %0d: partner's data flits ahead of the design's entry drew %0d naks and %0d replays, %0d by the timer; expected one nak in the design's first flit (3.3)",
                                   k, design_naks[k] - naks_before[k], partner.lanes[k].replays - partner_replays_before[k],
                                   partner.lanes[k].timer_replays - timer_before[k]));
    drain(300);

    // Design commanded 400 cycles before the partner
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(20);
    for (int k = 0; k < LANES; k++)
      channel[k].set_delay(5);
    random_lanes(15);
    configure_groups();
    set_replay(20, 2);
    write_reg(REG_LINK_CMD, 2);
    cycles(400);
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d with a disabled partner, expected train", s_state));
    partner_command(1);
    cycles(300);
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d with a partner in train, expected train", s_state));
    if (s_lock !== 32'hFFFF_FFFF)
      d2d_report::fail($sformatf("lnk_lock %h after 300 cycles of training", s_lock));
    for (int k = 0; k < LANES; k++)
      if (!port_ready[k])
        d2d_report::fail($sformatf("lane %0d: no ready marker while locked with a request", k));
    partner_command(2);
    wait_both_active(300, "partner commanded late");
    traffic(1);
    cycles(300);
    drain(300);

    // Partner commanded 400 cycles before the design
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(20);
    partner_command(2);
    cycles(400);
    if (partner.state != ST_TRAIN)
      d2d_report::fail("partner left train without the design");
    write_reg(REG_LINK_CMD, 2);
    wait_both_active(300, "design commanded late");
    traffic(1);
    cycles(200);

    // The partner retrains without a request
    partner_command(1);
    expect_exit(1 << 2, 100, "partner in train");
    cycles(300);
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d while the partner trains without a request", s_state));
    partner_command(2);
    wait_both_active(300, "partner commanded again");
    cycles(200);

    // The design retrains by command
    write_reg(REG_LINK_CMD, 1);
    wait_partner(ST_TRAIN, 100, "partner after the design retrained");
    cycles(200);
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d after LINK_CMD 1, expected train", s_state));
    write_reg(REG_LINK_CMD, 2);
    wait_both_active(300, "design commanded again");
    cycles(200);

    // The partner misses the design's marker acknowledge on lane 3, so it
    // enters active on the design's first flit and sends both markers until
    // then. LINK_CMD 1 as the design enters active, and LINK_CMD 2 once it
    // shows train: the partner's marker words sent before its own entry are
    // still in flight, and they must not bring the design into active
    // again. Only a fresh handshake may, so every group locks again first,
    // and no retrain follows the entry (3.6).
    traffic(0);
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(30);
    allowed_causes = 0;
    strip_design_ack[3] = 1;
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_state(2, 600, "entry before the retrain by command");
    begin
      bit relocked;
      write_reg(REG_LINK_CMD, 1);
      wait_state(1, 10, "LINK_CMD 1 at entry");
      write_reg(REG_LINK_CMD, 2);
      strip_design_ack[3] = 0;
      for (int i = 0; i < 3; i++)
        @(negedge core_clk);
      relocked = 0;
      for (int i = 0; i < 1200 && s_state != 2'd2; i++) begin
        if (s_lock === 32'hFFFF_FFFF)
          relocked = 1;
        @(negedge core_clk);
      end
      if (s_state == 2'd2 && !relocked)
        d2d_report::fail("LINK_CMD 1 and 2 at entry: active again before every group locked again, on the partner's marker words of the earlier handshake (3.6)");
    end
    wait_both_active(1200, "after LINK_CMD 1 and 2 at entry");
    traffic(1);
    cycles(300);

    // A training word on one lane alone, after that lane's first good
    // flit, is a retrain
    for (int k = 0; k < LANES; k++) begin
      traffic(1);
      cycles(40);
      inject_p2d[k] = 6;
      expect_exit(1 << 2, 100, $sformatf("training word on lane %0d alone", k));
      if (exit_cause_seen != 2 || s_state != 2'd1)
        d2d_report::fail($sformatf("training word on lane %0d alone: lnk_state %0d, lnk_cause %0d, expected train and 2",
                                   k, s_state, exit_cause_seen));
      wait_both_active(600, $sformatf("after the training word on lane %0d", k));
    end
    traffic(1);
    cycles(100);
    drain(500);
  endtask

  // --------------------------------------------------------------------------
  // Deskew FIFO range at the worst phase with wander, and one word beyond
  // --------------------------------------------------------------------------

  // Skews of one lane: lowest skew low, groups spread over spread UI
  function automatic void lane_skew(int k, int low, int spread);
    channel[k].skew_ui[0] = low;
    channel[k].skew_ui[1] = low + spread;
    channel[k].skew_ui[2] = low + spread / 2;
    channel[k].skew_ui[3] = low + spread / 3;
  endfunction

  task automatic run_skew();
    int range_ui;
    int margin;
    watchdog_cycles = 9000;
    range_ui = (deskew_depth - 3) * 16 - 1;
    random_lanes(15);

    // Both ends of the range, with every receive edge 1 ps from a core edge,
    // so the wander below takes each lane's phase across a core edge and
    // the synchronized pointer moves by one step either way.
    lane_skew(0, 1, range_ui);
    lane_skew(1, 17, range_ui);
    lane_skew(2, 0, 0);
    lane_skew(3, 33, range_ui);
    lane_skew(4, 65, range_ui);
    lane_skew(5, 9, 16);
    lane_skew(6, 16, 0);
    lane_skew(7, 49, range_ui);
    for (int k = 0; k < LANES; k++) begin
      channel[k].phase_ps    = (k % 2 == 0) ? period_ps - 1 : 1;
      channel[k].wander_step = 2;
    end
    bring_up("skew activation");
    traffic(1);
    cycles(100);

    // Wander by 2 UI: later on every lane, then earlier on every lane
    margin = int'(period_ps / 8);
    for (int k = 0; k < LANES; k++)
      channel[k].wander_target_ps = margin;
    open_window();
    cycles(2 * margin + 20);
    for (int k = 0; k < LANES; k++)
      channel[k].wander_target_ps = -margin;
    cycles(4 * margin + 20);
    for (int k = 0; k < LANES; k++)
      channel[k].wander_target_ps = 0;
    cycles(2 * margin + 20);
    window_open = 0;
    if (rx_min != 8 || tx_min != 8)
      d2d_report::fail($sformatf("%0d and %0d flits per cycle during phase wander, expected 8", tx_min, rx_min));
    drain(300);

    // One word beyond the range on lane 5 must report a slip
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    channel[5].phase_ps = 500;
    lane_skew(5, 1, range_ui + 16);
    for (int g = 0; g < GROUPS; g++)
      write_reg(REG_GROUP_CFG + 20 + g, 32'(channel[5].group_cfg(g)));
    cycles(20);
    allowed_causes = 1 << 3;
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    for (int i = 0; i < 800 && !(exits > 0 && s_state == 2'd3); i++)
      @(negedge core_clk);
    if (s_state != 2'd3 || s_cause != 3'd3)
      d2d_report::fail($sformatf("offset one word beyond the range: lnk_state %0d, lnk_cause %0d, expected a slip",
                                 s_state, s_cause));

    // Back inside the range
    allowed_causes = 1 << 3;
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(20);
    lane_skew(5, 9, 16);
    for (int g = 0; g < GROUPS; g++)
      write_reg(REG_GROUP_CFG + 20 + g, 32'(channel[5].group_cfg(g)));
    recover("after the slip");
    traffic(1);
    cycles(200);
    drain(500);
  endtask

  // --------------------------------------------------------------------------
  // Configuration in every state, with data flits in lanes 1 to 7
  // --------------------------------------------------------------------------

  function automatic logic [31:0] bad_rotation(int k, int g);
    int value;
    value = channel[k].group_cfg(g);
    return 32'((value & ~15) | ((value + 5) & 15));
  endfunction

  function automatic int logical_of(int k, int physical);
    for (int g = 0; g < GROUPS; g++)
      if (channel[k].group_map[g] == physical)
        return g;
    return 0;
  endfunction

  // Cycles from the partner's first training word to lock on every group
  // but one
  task automatic lock_time(logic [31:0] mask, output int waited);
    partner_command(1);
    waited = -1;
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clk);
      if ((s_lock & mask) === mask) begin
        waited = i;
        break;
      end
    end
    if (waited < 0)
      d2d_report::fail($sformatf("lnk_lock %h never reached %h", s_lock, mask));
  endtask

  // Outputs are sampled before each edge, so the first sample of active
  // comes two edges after the entry edge.
  function automatic longint entry_edge();
    return active_edge - 2;
  endfunction

  // Both ends commanded from disabled together. A write offered at a fixed
  // distance from the command beat meets the entry edge in every repeat,
  // because the handshake then runs the same way. Distance 0 offers none.
  task automatic command_with_write(int address, logic [31:0] data, int distance,
                                    output longint commanded, output longint taken);
    int target;
    write_reg(REG_LINK_CMD, 2);
    commanded = last_config_edge;
    partner_command(2);
    taken = -1;
    if (distance <= 0)
      return;

    while (edges < commanded + distance - 1)
      @(negedge core_clk);
    fabric.write(address, data);
    target = fabric.writes_queued;
    for (int i = 0; i < 50 && fabric.writes_taken < target; i++)
      @(negedge core_clk);
    if (fabric.writes_taken < target)
      d2d_report::fail($sformatf("write to %h offered near the entry edge was never taken", address));
    taken = last_config_edge;
  endtask

  // A FLIT_TIMEOUT write near the entry edge, judged by the flit timeout
  // of one silent lane. It applies only when taken before the entry edge.
  task automatic timeout_near_entry(int distance, int lane, int base, int written,
                                    output longint commanded, output longint taken, output longint entered);
    int     limit;
    int     waited;
    command_with_write(REG_FLIT_TIMEOUT, 32'(written), distance, commanded, taken);
    wait_both_active(400, "activation with a FLIT_TIMEOUT write near entry");
    entered = entry_edge();
    limit   = (taken >= 0 && taken < entered) ? written : base;

    cycles(10);
    channel[lane].silent = 1;
    expect_exit(1 << 6, 300, $sformatf("flit timeout of lane %0d after a write near entry", lane));
    waited = int'(edges - silent_edge[lane]);
    channel[lane].silent = 0;
    d2d_report::note($sformatf("FLIT_TIMEOUT write taken at edge %0d, entry at edge %0d, lane %0d timed out after %0d cycles",
                               taken, entered, lane, waited));
    if (waited < 16 * limit + 10 || waited > 16 * limit + 30)
      d2d_report::fail($sformatf("FLIT_TIMEOUT %0d taken at edge %0d, link entered active at edge %0d: lane %0d timed out %0d cycles after its last good flit, expected %0d to %0d",
                                 written, taken, entered, lane, waited, 16 * limit + 10, 16 * limit + 30));

    // Back to disabled with the base setting
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    write_reg(REG_FLIT_TIMEOUT, base);
    cycles(30);
  endtask

  // A REPLAY_CFG write near the entry edge, judged by the spacing of the
  // timer replays of one lane whose acks stop. The module keeps its
  // settings while active, so this also shows that the write reached the
  // lane before the link entered active.
  task automatic replay_near_entry(int distance, int lane, int base, int written,
                                   output longint commanded, output longint taken, output longint entered);
    int     limit;
    longint pulses [$];
    command_with_write(REG_REPLAY_CFG, 32'(written | (8 << 8)), distance, commanded, taken);
    wait_both_active(400, "activation with a REPLAY_CFG write near entry");
    entered = entry_edge();
    limit   = (taken >= 0 && taken < entered) ? written : base;

    frozen_ack[lane] = 8'd255;
    ack_frozen[lane] = 1;
    fabric.burst     = 4;
    for (int i = 0; i < 3 * base + 100 && pulses.size() < 2; i++) begin
      @(negedge core_clk);
      if (s_retry[lane] === 1'b1)
        pulses.push_back(edges - 1);
    end
    ack_frozen[lane] = 0;
    while (pulses.size() < 2)
      pulses.push_back(-1);
    d2d_report::note($sformatf("REPLAY_CFG write taken at edge %0d, entry at edge %0d, lane %0d timer replays at edges %0d and %0d",
                               taken, entered, lane, pulses[0], pulses[1]));
    if (pulses[1] < 0 || pulses[1] - pulses[0] < limit || pulses[1] - pulses[0] > limit + 1)
      d2d_report::fail($sformatf("REPLAY_CFG timeout %0d taken at edge %0d, link entered active at edge %0d: lane %0d timer replays at edges %0d and %0d, expected %0d or %0d apart",
                                 written, taken, entered, lane, pulses[0], pulses[1], limit, limit + 1));

    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    write_reg(REG_REPLAY_CFG, 32'(base | (8 << 8)));
    cycles(30);
  endtask

  task automatic run_config();
    int     zero;
    int     waited;
    int     lock_settings [3];
    int     bad_bit;
    int     naks_before;
    int     pulses_before;
    int     unlisted [6];
    int     distance;
    int     exits_before;
    longint commanded;
    longint taken;
    longint entered;
    logic [31:0] mask;
    watchdog_cycles = 9000;
    lock_settings   = '{1, 40, 2};
    random_lanes(15);
    start(5);

    // Disabled: data beats are discarded and counted, saturating
    fabric.traffic = 1;
    cycles(300);
    fabric.traffic = 0;
    cycles(10);
    if (s_discards !== 8'd255)
      d2d_report::fail($sformatf("lnk_discards %0d after 300 discarded beats, expected 255", s_discards));
    write_reg(REG_LINK_CMD, 3);
    cycles(10);
    if (s_discards > 8'd1 || s_state != 2'd0)
      d2d_report::fail($sformatf("LINK_CMD 3: lnk_discards %0d, lnk_state %0d, expected cleared and disabled",
                                 s_discards, s_state));

    // Unlisted addresses change nothing
    unlisted = '{12'h005, 12'h0FF, 12'h120, 12'h1FF, 12'h800, 12'hFFF};
    foreach (unlisted[i])
      write_reg(unlisted[i], 32'hFFFF_FFFF);
    configure_groups();

    // Two writes in consecutive beats: the later stays
    fabric.write(REG_GROUP_CFG + 4 * 2 + 1, bad_rotation(2, 1));
    write_reg(REG_GROUP_CFG + 4 * 2 + 1, 32'(channel[2].group_cfg(1)));
    fabric.write(REG_GROUP_CFG + 4 * 3 + 2, 32'(channel[3].group_cfg(2)));
    write_reg(REG_GROUP_CFG + 4 * 3 + 2, bad_rotation(3, 2));
    bad_bit = 4 * 3 + logical_of(3, 2);
    mask    = ~(32'd1 << bad_bit);

    // Lock time follows lock_words, and 0 acts as 1
    write_reg(REG_LINK_CMD, 1);
    write_reg(REG_TRAIN_CFG, 0);
    cycles(20);
    lock_time(mask, zero);
    foreach (lock_settings[i]) begin
      partner_command(0);
      cycles(30);
      if (s_lock !== 32'h0)
        d2d_report::fail($sformatf("lnk_lock %h with the partner disabled", s_lock));
      write_reg(REG_TRAIN_CFG, lock_settings[i]);
      cycles(10);
      lock_time(mask, waited);
      if (waited - zero != lock_settings[i] - 1)
        d2d_report::fail($sformatf("lock %0d cycles later with lock_words %0d than with 0, expected %0d",
                                   waited - zero, lock_settings[i], lock_settings[i] - 1));
    end
    cycles(20);
    if (s_lock[bad_bit] !== 1'b0)
      d2d_report::fail($sformatf("lane 3 group %0d locked with a wrong rotation", bad_bit - 12));
    write_reg(REG_GROUP_CFG + 4 * 3 + 2, 32'(channel[3].group_cfg(2)));
    write_reg(REG_TRAIN_CFG, 16);
    for (int i = 0; i < 120 && s_lock !== 32'hFFFF_FFFF; i++)
      @(negedge core_clk);
    if (s_lock !== 32'hFFFF_FFFF)
      d2d_report::fail($sformatf("lnk_lock %h after the rotation was mended", s_lock));
    partner.lock_words = 16;
    partner.apply_settings();

    // Active: only LINK_CMD acts
    write_reg(REG_FLIT_TIMEOUT, 4);
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_both_active(400, "config activation");
    traffic(1);
    cycles(100);
    naks_before   = sum(design_naks);
    pulses_before = sum(retry_pulses);
    write_reg(REG_REPLAY_CFG, 0);
    write_reg(REG_GROUP_CFG + 4, bad_rotation(1, 0));
    write_reg(REG_BUSY_TIMEOUT, 1);
    write_reg(REG_TRAIN_CFG, 3);
    write_reg(REG_FLIT_TIMEOUT, 1);
    write_reg(REG_LINK_CMD, 2);
    write_reg(REG_LINK_CMD, 3);
    cycles(100);
    if (sum(design_naks) != naks_before || sum(retry_pulses) != pulses_before)
      d2d_report::fail($sformatf("a configuration write while active changed the datapath: %0d naks, %0d replays",
                                 sum(design_naks) - naks_before, sum(retry_pulses) - pulses_before));
    stall(40);
    cycles(100);
    if (s_state != 2'd2)
      d2d_report::fail("a configuration write while active changed the link");

    // Flit timeout on each lane alone, lane 2 last, then configuration in
    // the error state
    for (int i = 0; i < LANES; i++) begin
      int k;
      k = (i + 3) % LANES;
      channel[k].silent = 1;
      expect_exit(1 << 6, 200, $sformatf("flit timeout of lane %0d", k));
      if (edges - silent_edge[k] < 64 + 10 || edges - silent_edge[k] > 64 + 30)
        d2d_report::fail($sformatf("lane %0d: flit timeout %0d cycles after the last good flit, FLIT_TIMEOUT 4",
                                   k, edges - silent_edge[k]));
      channel[k].silent = 0;
      if (k != 2) begin
        recover($sformatf("after the flit timeout of lane %0d", k));
        cycles(40);
      end
    end
    write_reg(REG_FLIT_TIMEOUT, 64);
    configure_groups();
    recover("from the error state");
    cycles(100);

    // Command exits and lnk_cause
    write_reg(REG_LINK_CMD, 0);
    cycles(10);
    write_reg(REG_LINK_CMD, 1);
    cycles(10);
    write_reg(REG_LINK_CMD, 0);
    cycles(10);
    if (s_state != 2'd0 || s_cause != 3'd1)
      d2d_report::fail($sformatf("lnk_state %0d, lnk_cause %0d after commands, expected disabled and 1",
                                 s_state, s_cause));
    partner_command(0);
    cycles(20);

    // Reference activation with no write near entry
    write_reg(REG_FLIT_TIMEOUT, 4);
    cycles(10);
    command_with_write(REG_FLIT_TIMEOUT, 0, 0, commanded, taken);
    wait_both_active(400, "reference activation");
    distance = int'(entry_edge() - commanded);
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    cycles(30);

    // Settings write taken at the entry edge is ignored
    timeout_near_entry(distance, 3, 4, 8, commanded, taken, entered);
    if (taken != entered)
      d2d_report::fail($sformatf("FLIT_TIMEOUT write meant for the entry edge taken at edge %0d, link entered active at edge %0d",
                                 taken, entered));

    // One edge earlier it applies
    timeout_near_entry(distance - 1, 5, 4, 8, commanded, taken, entered);
    if (taken >= entered)
      d2d_report::fail($sformatf("FLIT_TIMEOUT write meant for the edge before entry taken at edge %0d, link entered active at edge %0d",
                                 taken, entered));

    // A REPLAY_CFG write one edge earlier must reach the module's replay
    // timer too, although the module copies it last
    replay_near_entry(distance - 1, 6, 96, 48, commanded, taken, entered);
    if (taken >= entered)
      d2d_report::fail($sformatf("REPLAY_CFG write meant for the edge before entry taken at edge %0d, link entered active at edge %0d",
                                 taken, entered));

    // LINK_CMD 1 at the entry edge leaves the active link for train
    exits_before = exits;
    command_with_write(REG_LINK_CMD, 1, distance, commanded, taken);
    cycles(6);
    if (active_edge != taken + 2 || exits != exits_before + 1 || exit_edge != taken + 3 ||
        exit_cause_seen != 1)
      d2d_report::fail($sformatf("LINK_CMD 1 taken at edge %0d, the entry edge: lnk_state active from edge %0d, %0d exits, train at edge %0d with lnk_cause %0d, expected active from edge %0d only, one exit and lnk_cause 1",
                                 taken, active_edge - 1, exits - exits_before, exit_edge - 1, exit_cause_seen,
                                 taken + 1));
    cycles(60);
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d after LINK_CMD 1 at the entry edge, expected train without a request",
                                 s_state));
    write_reg(REG_LINK_CMD, 0);
    partner_command(0);
    write_reg(REG_FLIT_TIMEOUT, 64);
    cycles(20);

    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_both_active(400, "config reactivation");
    traffic(1);
    cycles(200);
    drain(500);
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic, with a beat offered as it ends
  // --------------------------------------------------------------------------

  task automatic core_reset(int length);
    @(negedge core_clk);
    #(real'(period_ps / 5) / 1000.0);
    core_rst_n = 0;
    traffic(0);
    cycles(length);
    fabric.write(REG_LINK_CMD, 1);
    #(real'(period_ps / 5) / 1000.0);
    core_rst_n = 1;
    lock_words_cfg   = 16;
    design_request   = 0;
    cycles(8);
  endtask

  task automatic run_reset_core();
    watchdog_cycles = 9000;
    random_lanes(15);
    bring_up("reset activation");
    traffic(1);
    cycles(300);

    core_reset(12);
    configure_groups();
    recover("after core reset in traffic");
    traffic(1);
    cycles(300);

    // In train, both ends locked
    write_reg(REG_LINK_CMD, 1);
    wait_partner_left("before core reset in train");
    cycles(60);
    core_reset(5);
    configure_groups();
    recover("after core reset in train");
    traffic(1);
    cycles(300);
    drain(600);
  endtask

  // --------------------------------------------------------------------------
  // Receive resets, one lane and all, in traffic and in train
  // --------------------------------------------------------------------------

  // Assert the given receive resets for a time, then offer a beat in the
  // first core cycle after the release
  task automatic rx_reset(logic [LANES-1:0] lanes, real length_ns);
    longint released;
    @(negedge core_clk);
    rx_rst_n = rx_rst_n & ~lanes;
    #(length_ns);
    rx_rst_n = rx_rst_n | lanes;
    released = edges;
    fabric.write(REG_TRAIN_CFG, 16);
    for (int i = 0; i < 50 && fabric.writes_taken < fabric.writes_queued; i++)
      @(negedge core_clk);
    if (last_config_edge != released + 1)
      d2d_report::fail($sformatf("configuration beat after a receive reset taken at edge %0d, offered at %0d",
                                 last_config_edge, released));
  endtask

  task automatic run_reset_rx();
    logic [31:0] others;
    logic [3:0]  lane_lock;
    int          exits_before;
    watchdog_cycles = 12000;
    random_lanes(15);
    bring_up("receive reset activation");
    traffic(1);
    cycles(200);

    // Each lane alone in traffic
    allowed_causes = 1 << 4;
    for (int k = 0; k < LANES; k++) begin
      exits_before = exits;
      rx_reset(8'(1 << k), 20.3 + 0.7 * k);
      if (exits == exits_before || s_state == 2'd2 || exit_cause_seen != 4)
        d2d_report::fail($sformatf("receive reset of lane %0d alone in traffic: %0d exits, lnk_state %0d, lnk_cause %0d, expected an exit with cause 4 (2.1)",
                                   k, exits - exits_before, s_state, s_cause));
      recover($sformatf("after the lane %0d receive reset", k));
      cycles(60);
    end

    // Every lane at once
    rx_reset(8'hFF, 15.6);
    recover("after every receive reset");
    cycles(200);

    // Shorter than a receive cycle
    rx_reset(8'b0100_0000, 0.2);
    recover("after a short receive reset");
    cycles(200);
    drain(400);

    // Lane 5 while both ends train: the other lanes keep their lock
    write_reg(REG_LINK_CMD, 1);
    wait_partner(ST_TRAIN, 100, "partner after LINK_CMD 1");
    partner_command(1);
    for (int i = 0; i < 200 && s_lock !== 32'hFFFF_FFFF; i++)
      @(negedge core_clk);

    // Lane 4 counting toward a lock of 200 words when its receive reset
    // starts: no word arrives while it lasts, so no group may lock
    write_reg(REG_TRAIN_CFG, 200);
    rx_rst_n[4] = 0;
    cycles(12);
    rx_rst_n[4] = 1;
    cycles(80);
    if (s_lock[19:16] !== 4'h0)
      d2d_report::fail($sformatf("lane 4 lock %b 80 cycles after a receive reset with lock_words 200", s_lock[19:16]));
    rx_rst_n[4] = 0;
    lane_lock = 4'h0;
    for (int i = 0; i < 250; i++) begin
      @(negedge core_clk);
      lane_lock = lane_lock | s_lock[19:16];
    end
    rx_rst_n[4] = 1;
    if (lane_lock !== 4'h0)
      d2d_report::fail($sformatf("lane 4 groups %b locked during its receive reset (5.4)", lane_lock));
    write_reg(REG_TRAIN_CFG, 16);
    for (int i = 0; i < 200 && s_lock !== 32'hFFFF_FFFF; i++)
      @(negedge core_clk);
    others = 32'hFF0F_FFFF;
    @(negedge core_clk);
    rx_rst_n[5] = 0;
    for (int i = 0; i < 30; i++) begin
      @(negedge core_clk);
      if ((s_lock & others) !== others)
        d2d_report::fail($sformatf("lnk_lock %h while only lane 5 is in receive reset", s_lock));
    end
    rx_rst_n[5] = 1;
    for (int i = 0; i < 120 && s_lock !== 32'hFFFF_FFFF; i++)
      @(negedge core_clk);
    if (s_lock !== 32'hFFFF_FFFF)
      d2d_report::fail($sformatf("lnk_lock %h after lane 5 left receive reset", s_lock));
    if (s_state != 2'd1)
      d2d_report::fail($sformatf("lnk_state %0d after a receive reset in train", s_state));
    write_reg(REG_LINK_CMD, 2);
    partner_command(2);
    wait_both_active(400, "after the receive reset in train");
    traffic(1);
    cycles(200);
    drain(500);
  endtask


  // ==========================================================================
  // Sequencing and the verdict
  // ==========================================================================

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edges);
    if (d2d_report::failures == 0) begin
      $display("run %s: %0d flits delivered at fab_out, %0d accepted by the partner, %0d cycles",
               test_name, board.total_delivered(), board.total_checked(), edges);
      $display("BENCH PASS");
    end else begin
      d2d_report::summary();
      $display("BENCH FAIL %s: %0d checks failed", test_name, d2d_report::failures);
    end
    $finish;
  endfunction

  initial begin
    partner_ready_edge = -1;
    partner_flit_edge  = -1;
    for (int k = 0; k < LANES; k++) begin
      port_mode[k]         = 0;
      port_newest[k]       = 255;
      port_prev_seq[k]     = 0;
      port_prev_retx[k]    = 0;
      port_count[k]        = 0;
      port_count_valid[k]  = 0;
      port_ready[k]        = 0;
      port_marker_ack[k]   = 0;
      replay_starts[k]     = 0;
      retry_pulses[k]      = 0;
      design_naks[k]       = 0;
      new_at_port[k]       = 0;
      inject_d2p[k]        = 0;
      inject_p2d[k]        = 0;
      corrupt_markers[k]   = 0;
      strip_design_ack[k]  = 0;
      corrupt_group[k]     = -1;
      d2p_injected[k]      = 0;
      p2d_injected[k]      = 0;
      ack_frozen[k]        = 0;
      frozen_ack[k]        = 0;
      partner_run[k]       = 0;
      partner_heard[k]     = 0;
      partner_both_edge[k] = -1;
      silent_edge[k]       = 0;
      corrupt_all[k]       = 0;
      expected_replays[k]  = 0;
      expected_naks[k]     = 0;
      from_design_edge[k]  = -1;
      genuine_acked[k]     = -1;
      busy_known[k]        = 0;
      prev_busy[k]         = 0;
      busy_flits_seen[k]   = 0;
      dup_left[k]          = 0;
      inject_pattern[k]    = 0;
      port_last_replay[k]  = 0;
      retry_seen_edge[k]   = -1000;
      for (int i = 0; i < 64; i++) begin
        partner_run_at[k][i]   = 0;
        partner_heard_at[k][i] = 0;
      end
      for (int i = 0; i < 256; i++)
        stream_ring[k][i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      state_ring[i] = 2'd0;
      ready_ring[i] = 1'b1;
    end
    #(0.001);
    partner = new("partner", seed);
    board   = new();
    fabric  = new(seed);
    case (test_name)
      "workload":   run_workload();
      "retry":      run_retry();
      "window":     run_window();
      "stall":      run_stall();
      "silent":     run_silent();
      "handshake":  run_handshake();
      "skew":       run_skew();
      "config":     run_config();
      "reset_core": run_reset_core();
      "reset_rx":   run_reset_rx();
      default:      d2d_report::fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
