// ============================================================================
// pibgorn_d2d.v  Die-to-die link controller top level
// ============================================================================

module pibgorn_d2d (
    input           core_clk,
    input           core_rst_n,

    input           fab_in_valid,
    input  [2047:0] fab_in_data,
    output          fab_in_ready,
    output          fab_out_valid,
    output [2047:0] fab_out_data,
    input           fab_out_ready,
    output [639:0]  phy0_tx_data,
    input  [255:0]  phy0_rx_data,
    input           phy0_rx_clk,
    input           phy0_rx_rst_n,
    output [639:0]  phy1_tx_data,
    input  [255:0]  phy1_rx_data,
    input           phy1_rx_clk,
    input           phy1_rx_rst_n,
    output [639:0]  phy2_tx_data,
    input  [255:0]  phy2_rx_data,
    input           phy2_rx_clk,
    input           phy2_rx_rst_n,
    output [639:0]  phy3_tx_data,
    input  [255:0]  phy3_rx_data,
    input           phy3_rx_clk,
    input           phy3_rx_rst_n,
    output [639:0]  phy4_tx_data,
    input  [255:0]  phy4_rx_data,
    input           phy4_rx_clk,
    input           phy4_rx_rst_n,
    output [639:0]  phy5_tx_data,
    input  [255:0]  phy5_rx_data,
    input           phy5_rx_clk,
    input           phy5_rx_rst_n,
    output [639:0]  phy6_tx_data,
    input  [255:0]  phy6_rx_data,
    input           phy6_rx_clk,
    input           phy6_rx_rst_n,
    output [639:0]  phy7_tx_data,
    input  [255:0]  phy7_rx_data,
    input           phy7_rx_clk,
    input           phy7_rx_rst_n,
    output [1:0]    lnk_state,
    output          lnk_up,
    output [31:0]   lnk_lock,
    output [2:0]    lnk_cause,
    output [7:0]    lnk_retry,
    output [7:0]    lnk_discards,

    input           scan_en,
    input           test_mode,
    // The top's own chains, bits 55 to 48, are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [55:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [55:0]   scan_out
);

    // ========================================================================
    // Reset
    // ========================================================================

    wire core_rst_n_sync;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    wire rst = ~core_rst_n_sync;

    // The modules leave reset one cycle after the top
    reg module_rst_q;

    always @(posedge core_clk) begin
        module_rst_q <= rst;
    end

    // ========================================================================
    // Lane and module nets
    // ========================================================================

    wire [7:0]    tx_flit_valid;
    wire [2047:0] tx_flit_data;
    wire [7:0]    tx_flit_ready;
    wire [7:0]    rx_flit_valid;
    wire [2047:0] rx_flit_data;
    wire [7:0]    rx_flit_accept;

    wire [7:0]    ctl_active;
    wire [7:0]    ctl_fifo_start;
    wire [95:0]   ctl_offset;
    wire [127:0]  ctl_rotate;
    wire [63:0]   ctl_map;
    wire [63:0]   ctl_replay_timeout;
    wire [31:0]   ctl_retry_limit;

    wire [7:0]    sts_good_flit;
    wire [7:0]    sts_busy;
    wire [7:0]    sts_train_word;
    wire [7:0]    sts_raw_valid;
    wire [7:0]    sts_slip;
    wire [7:0]    sts_rx_reset;
    wire [7:0]    sts_retry_limit;
    wire [7:0]    sts_replay;

    wire [7:0]    lane_data;
    wire [7:0]    lane_tx_ready;
    wire [7:0]    lane_ready_word;
    wire [7:0]    lane_ready_ack_word;
    wire [7:0]    lane_no_ready_word;
    wire [7:0]    lane_no_ack_word;
    wire [7:0]    lane_good_flit;
    wire [7:0]    lane_train_word;
    wire [7:0]    lane_slip;
    wire [7:0]    lane_rx_reset;
    wire [7:0]    lane_retry_limit;
    wire [7:0]    lane_flit_timeout;
    wire [7:0]    lane_busy_timeout;

    wire [1:0]    link_state;
    wire          link_hold;
    wire          marker_ready;
    wire          marker_ack_next;
    wire          cmd_valid;
    wire [1:0]    cmd_value;
    wire          cfg_busy;
    wire          settings_load;
    wire [7:0]    lock_threshold;
    wire [11:0]   flit_timeout_limit;
    wire [11:0]   busy_timeout_limit;
    wire [7:0]    replay_timeout;
    wire [3:0]    retry_setting;

    wire          beat_taken = fab_in_valid & fab_in_ready;

    // ========================================================================
    // Link state machine
    // ========================================================================

    link_fsm u_link_fsm (
        .clk             (core_clk),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_value       (cmd_value),
        .cfg_busy        (cfg_busy),
        .lock            (lnk_lock),
        .ready_word      (lane_ready_word),
        .ready_ack_word  (lane_ready_ack_word),
        .no_ready_word   (lane_no_ready_word),
        .no_ack_word     (lane_no_ack_word),
        .good_flit       (lane_good_flit),
        .train_word      (lane_train_word),
        .slip            (lane_slip),
        .rx_reset        (lane_rx_reset),
        .retry_limit     (lane_retry_limit),
        .flit_timeout    (lane_flit_timeout),
        .busy_timeout    (lane_busy_timeout),
        .tx_ready        (lane_tx_ready),
        .replay_timeout  (replay_timeout),
        .link_state      (link_state),
        .hold            (link_hold),
        .marker_ready    (marker_ready),
        .marker_ack_next (marker_ack_next),
        .fab_in_ready    (fab_in_ready),
        .lnk_state       (lnk_state),
        .lnk_up          (lnk_up),
        .lnk_cause       (lnk_cause)
    );

    // ========================================================================
    // Configuration decoder
    // ========================================================================

    cfg_decoder u_cfg_decoder (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .beat_taken         (beat_taken),
        .fab_in_ready       (fab_in_ready),
        .lane_type          (fab_in_data[223:220]),
        .lane_address       (fab_in_data[43:32]),
        .lane_data          (fab_in_data[11:0]),
        .link_state         (link_state),
        .link_up            (lnk_up),
        .data_lane          (lane_data),
        .cmd_valid          (cmd_valid),
        .cmd_value          (cmd_value),
        .cfg_busy           (cfg_busy),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .ctl_replay_timeout (replay_timeout),
        .ctl_retry_limit    (retry_setting),
        .ctl_rotate         (ctl_rotate),
        .ctl_offset         (ctl_offset),
        .ctl_map            (ctl_map),
        .ctl_fifo_start     (ctl_fifo_start),
        .lnk_discards       (lnk_discards)
    );

    // ========================================================================
    // Egress
    // ========================================================================

    top_egress u_egress (
        .clk            (core_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .rx_flit_valid  (rx_flit_valid),
        .rx_flit_data   (rx_flit_data),
        .rx_flit_accept (rx_flit_accept),
        .fab_out_ready  (fab_out_ready),
        .fab_out_valid  (fab_out_valid),
        .fab_out_data   (fab_out_data)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    top_lane u_lane0 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[255:0]),
        .data_lane          (lane_data[0]),
        .tx_flit_valid      (tx_flit_valid[0]),
        .tx_flit_data       (tx_flit_data[255:0]),
        .tx_flit_ready      (tx_flit_ready[0]),
        .ctl_active         (ctl_active[0]),
        .ctl_replay_timeout (ctl_replay_timeout[7:0]),
        .ctl_retry_limit    (ctl_retry_limit[3:0]),
        .rx_flit_data       (rx_flit_data[255:0]),
        .sts_raw_valid      (sts_raw_valid[0]),
        .sts_good_flit      (sts_good_flit[0]),
        .sts_busy           (sts_busy[0]),
        .sts_train_word     (sts_train_word[0]),
        .sts_slip           (sts_slip[0]),
        .sts_rx_reset       (sts_rx_reset[0]),
        .sts_retry_limit    (sts_retry_limit[0]),
        .sts_replay         (sts_replay[0]),
        .tx_ready           (lane_tx_ready[0]),
        .lock               (lnk_lock[3:0]),
        .ready_word         (lane_ready_word[0]),
        .ready_ack_word     (lane_ready_ack_word[0]),
        .no_ready_word      (lane_no_ready_word[0]),
        .no_ack_word        (lane_no_ack_word[0]),
        .good_flit          (lane_good_flit[0]),
        .train_word         (lane_train_word[0]),
        .slip               (lane_slip[0]),
        .rx_reset           (lane_rx_reset[0]),
        .retry_limit        (lane_retry_limit[0]),
        .replay             (lnk_retry[0]),
        .flit_timeout       (lane_flit_timeout[0]),
        .busy_timeout       (lane_busy_timeout[0])
    );

    top_lane u_lane1 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[511:256]),
        .data_lane          (lane_data[1]),
        .tx_flit_valid      (tx_flit_valid[1]),
        .tx_flit_data       (tx_flit_data[511:256]),
        .tx_flit_ready      (tx_flit_ready[1]),
        .ctl_active         (ctl_active[1]),
        .ctl_replay_timeout (ctl_replay_timeout[15:8]),
        .ctl_retry_limit    (ctl_retry_limit[7:4]),
        .rx_flit_data       (rx_flit_data[511:256]),
        .sts_raw_valid      (sts_raw_valid[1]),
        .sts_good_flit      (sts_good_flit[1]),
        .sts_busy           (sts_busy[1]),
        .sts_train_word     (sts_train_word[1]),
        .sts_slip           (sts_slip[1]),
        .sts_rx_reset       (sts_rx_reset[1]),
        .sts_retry_limit    (sts_retry_limit[1]),
        .sts_replay         (sts_replay[1]),
        .tx_ready           (lane_tx_ready[1]),
        .lock               (lnk_lock[7:4]),
        .ready_word         (lane_ready_word[1]),
        .ready_ack_word     (lane_ready_ack_word[1]),
        .no_ready_word      (lane_no_ready_word[1]),
        .no_ack_word        (lane_no_ack_word[1]),
        .good_flit          (lane_good_flit[1]),
        .train_word         (lane_train_word[1]),
        .slip               (lane_slip[1]),
        .rx_reset           (lane_rx_reset[1]),
        .retry_limit        (lane_retry_limit[1]),
        .replay             (lnk_retry[1]),
        .flit_timeout       (lane_flit_timeout[1]),
        .busy_timeout       (lane_busy_timeout[1])
    );

    top_lane u_lane2 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[767:512]),
        .data_lane          (lane_data[2]),
        .tx_flit_valid      (tx_flit_valid[2]),
        .tx_flit_data       (tx_flit_data[767:512]),
        .tx_flit_ready      (tx_flit_ready[2]),
        .ctl_active         (ctl_active[2]),
        .ctl_replay_timeout (ctl_replay_timeout[23:16]),
        .ctl_retry_limit    (ctl_retry_limit[11:8]),
        .rx_flit_data       (rx_flit_data[767:512]),
        .sts_raw_valid      (sts_raw_valid[2]),
        .sts_good_flit      (sts_good_flit[2]),
        .sts_busy           (sts_busy[2]),
        .sts_train_word     (sts_train_word[2]),
        .sts_slip           (sts_slip[2]),
        .sts_rx_reset       (sts_rx_reset[2]),
        .sts_retry_limit    (sts_retry_limit[2]),
        .sts_replay         (sts_replay[2]),
        .tx_ready           (lane_tx_ready[2]),
        .lock               (lnk_lock[11:8]),
        .ready_word         (lane_ready_word[2]),
        .ready_ack_word     (lane_ready_ack_word[2]),
        .no_ready_word      (lane_no_ready_word[2]),
        .no_ack_word        (lane_no_ack_word[2]),
        .good_flit          (lane_good_flit[2]),
        .train_word         (lane_train_word[2]),
        .slip               (lane_slip[2]),
        .rx_reset           (lane_rx_reset[2]),
        .retry_limit        (lane_retry_limit[2]),
        .replay             (lnk_retry[2]),
        .flit_timeout       (lane_flit_timeout[2]),
        .busy_timeout       (lane_busy_timeout[2])
    );

    top_lane u_lane3 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[1023:768]),
        .data_lane          (lane_data[3]),
        .tx_flit_valid      (tx_flit_valid[3]),
        .tx_flit_data       (tx_flit_data[1023:768]),
        .tx_flit_ready      (tx_flit_ready[3]),
        .ctl_active         (ctl_active[3]),
        .ctl_replay_timeout (ctl_replay_timeout[31:24]),
        .ctl_retry_limit    (ctl_retry_limit[15:12]),
        .rx_flit_data       (rx_flit_data[1023:768]),
        .sts_raw_valid      (sts_raw_valid[3]),
        .sts_good_flit      (sts_good_flit[3]),
        .sts_busy           (sts_busy[3]),
        .sts_train_word     (sts_train_word[3]),
        .sts_slip           (sts_slip[3]),
        .sts_rx_reset       (sts_rx_reset[3]),
        .sts_retry_limit    (sts_retry_limit[3]),
        .sts_replay         (sts_replay[3]),
        .tx_ready           (lane_tx_ready[3]),
        .lock               (lnk_lock[15:12]),
        .ready_word         (lane_ready_word[3]),
        .ready_ack_word     (lane_ready_ack_word[3]),
        .no_ready_word      (lane_no_ready_word[3]),
        .no_ack_word        (lane_no_ack_word[3]),
        .good_flit          (lane_good_flit[3]),
        .train_word         (lane_train_word[3]),
        .slip               (lane_slip[3]),
        .rx_reset           (lane_rx_reset[3]),
        .retry_limit        (lane_retry_limit[3]),
        .replay             (lnk_retry[3]),
        .flit_timeout       (lane_flit_timeout[3]),
        .busy_timeout       (lane_busy_timeout[3])
    );

    top_lane u_lane4 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[1279:1024]),
        .data_lane          (lane_data[4]),
        .tx_flit_valid      (tx_flit_valid[4]),
        .tx_flit_data       (tx_flit_data[1279:1024]),
        .tx_flit_ready      (tx_flit_ready[4]),
        .ctl_active         (ctl_active[4]),
        .ctl_replay_timeout (ctl_replay_timeout[39:32]),
        .ctl_retry_limit    (ctl_retry_limit[19:16]),
        .rx_flit_data       (rx_flit_data[1279:1024]),
        .sts_raw_valid      (sts_raw_valid[4]),
        .sts_good_flit      (sts_good_flit[4]),
        .sts_busy           (sts_busy[4]),
        .sts_train_word     (sts_train_word[4]),
        .sts_slip           (sts_slip[4]),
        .sts_rx_reset       (sts_rx_reset[4]),
        .sts_retry_limit    (sts_retry_limit[4]),
        .sts_replay         (sts_replay[4]),
        .tx_ready           (lane_tx_ready[4]),
        .lock               (lnk_lock[19:16]),
        .ready_word         (lane_ready_word[4]),
        .ready_ack_word     (lane_ready_ack_word[4]),
        .no_ready_word      (lane_no_ready_word[4]),
        .no_ack_word        (lane_no_ack_word[4]),
        .good_flit          (lane_good_flit[4]),
        .train_word         (lane_train_word[4]),
        .slip               (lane_slip[4]),
        .rx_reset           (lane_rx_reset[4]),
        .retry_limit        (lane_retry_limit[4]),
        .replay             (lnk_retry[4]),
        .flit_timeout       (lane_flit_timeout[4]),
        .busy_timeout       (lane_busy_timeout[4])
    );

    top_lane u_lane5 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[1535:1280]),
        .data_lane          (lane_data[5]),
        .tx_flit_valid      (tx_flit_valid[5]),
        .tx_flit_data       (tx_flit_data[1535:1280]),
        .tx_flit_ready      (tx_flit_ready[5]),
        .ctl_active         (ctl_active[5]),
        .ctl_replay_timeout (ctl_replay_timeout[47:40]),
        .ctl_retry_limit    (ctl_retry_limit[23:20]),
        .rx_flit_data       (rx_flit_data[1535:1280]),
        .sts_raw_valid      (sts_raw_valid[5]),
        .sts_good_flit      (sts_good_flit[5]),
        .sts_busy           (sts_busy[5]),
        .sts_train_word     (sts_train_word[5]),
        .sts_slip           (sts_slip[5]),
        .sts_rx_reset       (sts_rx_reset[5]),
        .sts_retry_limit    (sts_retry_limit[5]),
        .sts_replay         (sts_replay[5]),
        .tx_ready           (lane_tx_ready[5]),
        .lock               (lnk_lock[23:20]),
        .ready_word         (lane_ready_word[5]),
        .ready_ack_word     (lane_ready_ack_word[5]),
        .no_ready_word      (lane_no_ready_word[5]),
        .no_ack_word        (lane_no_ack_word[5]),
        .good_flit          (lane_good_flit[5]),
        .train_word         (lane_train_word[5]),
        .slip               (lane_slip[5]),
        .rx_reset           (lane_rx_reset[5]),
        .retry_limit        (lane_retry_limit[5]),
        .replay             (lnk_retry[5]),
        .flit_timeout       (lane_flit_timeout[5]),
        .busy_timeout       (lane_busy_timeout[5])
    );

    top_lane u_lane6 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[1791:1536]),
        .data_lane          (lane_data[6]),
        .tx_flit_valid      (tx_flit_valid[6]),
        .tx_flit_data       (tx_flit_data[1791:1536]),
        .tx_flit_ready      (tx_flit_ready[6]),
        .ctl_active         (ctl_active[6]),
        .ctl_replay_timeout (ctl_replay_timeout[55:48]),
        .ctl_retry_limit    (ctl_retry_limit[27:24]),
        .rx_flit_data       (rx_flit_data[1791:1536]),
        .sts_raw_valid      (sts_raw_valid[6]),
        .sts_good_flit      (sts_good_flit[6]),
        .sts_busy           (sts_busy[6]),
        .sts_train_word     (sts_train_word[6]),
        .sts_slip           (sts_slip[6]),
        .sts_rx_reset       (sts_rx_reset[6]),
        .sts_retry_limit    (sts_retry_limit[6]),
        .sts_replay         (sts_replay[6]),
        .tx_ready           (lane_tx_ready[6]),
        .lock               (lnk_lock[27:24]),
        .ready_word         (lane_ready_word[6]),
        .ready_ack_word     (lane_ready_ack_word[6]),
        .no_ready_word      (lane_no_ready_word[6]),
        .no_ack_word        (lane_no_ack_word[6]),
        .good_flit          (lane_good_flit[6]),
        .train_word         (lane_train_word[6]),
        .slip               (lane_slip[6]),
        .rx_reset           (lane_rx_reset[6]),
        .retry_limit        (lane_retry_limit[6]),
        .replay             (lnk_retry[6]),
        .flit_timeout       (lane_flit_timeout[6]),
        .busy_timeout       (lane_busy_timeout[6])
    );

    top_lane u_lane7 (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .link_state         (link_state),
        .hold               (link_hold),
        .marker_ready       (marker_ready),
        .marker_ack_next    (marker_ack_next),
        .settings_load      (settings_load),
        .lock_threshold     (lock_threshold),
        .flit_timeout_limit (flit_timeout_limit),
        .busy_timeout_limit (busy_timeout_limit),
        .replay_timeout     (replay_timeout),
        .retry_setting      (retry_setting),
        .fab_in_valid       (fab_in_valid),
        .fab_in_ready       (fab_in_ready),
        .fab_in_lane        (fab_in_data[2047:1792]),
        .data_lane          (lane_data[7]),
        .tx_flit_valid      (tx_flit_valid[7]),
        .tx_flit_data       (tx_flit_data[2047:1792]),
        .tx_flit_ready      (tx_flit_ready[7]),
        .ctl_active         (ctl_active[7]),
        .ctl_replay_timeout (ctl_replay_timeout[63:56]),
        .ctl_retry_limit    (ctl_retry_limit[31:28]),
        .rx_flit_data       (rx_flit_data[2047:1792]),
        .sts_raw_valid      (sts_raw_valid[7]),
        .sts_good_flit      (sts_good_flit[7]),
        .sts_busy           (sts_busy[7]),
        .sts_train_word     (sts_train_word[7]),
        .sts_slip           (sts_slip[7]),
        .sts_rx_reset       (sts_rx_reset[7]),
        .sts_retry_limit    (sts_retry_limit[7]),
        .sts_replay         (sts_replay[7]),
        .tx_ready           (lane_tx_ready[7]),
        .lock               (lnk_lock[31:28]),
        .ready_word         (lane_ready_word[7]),
        .ready_ack_word     (lane_ready_ack_word[7]),
        .no_ready_word      (lane_no_ready_word[7]),
        .no_ack_word        (lane_no_ack_word[7]),
        .good_flit          (lane_good_flit[7]),
        .train_word         (lane_train_word[7]),
        .slip               (lane_slip[7]),
        .rx_reset           (lane_rx_reset[7]),
        .retry_limit        (lane_retry_limit[7]),
        .replay             (lnk_retry[7]),
        .flit_timeout       (lane_flit_timeout[7]),
        .busy_timeout       (lane_busy_timeout[7])
    );

    // ========================================================================
    // Modules
    // ========================================================================

    d2d_module u_module0 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[0]),
        .tx_flit_data       (tx_flit_data[255:0]),
        .tx_flit_ready      (tx_flit_ready[0]),
        .rx_flit_valid      (rx_flit_valid[0]),
        .rx_flit_data       (rx_flit_data[255:0]),
        .rx_flit_accept     (rx_flit_accept[0]),
        .ctl_active         (ctl_active[0]),
        .ctl_fifo_start     (ctl_fifo_start[0]),
        .ctl_offset         (ctl_offset[11:0]),
        .ctl_rotate         (ctl_rotate[15:0]),
        .ctl_map            (ctl_map[7:0]),
        .ctl_replay_timeout (ctl_replay_timeout[7:0]),
        .ctl_retry_limit    (ctl_retry_limit[3:0]),
        .sts_good_flit      (sts_good_flit[0]),
        .sts_busy           (sts_busy[0]),
        .sts_train_word     (sts_train_word[0]),
        .sts_raw_valid      (sts_raw_valid[0]),
        .sts_slip           (sts_slip[0]),
        .sts_rx_reset       (sts_rx_reset[0]),
        .sts_retry_limit    (sts_retry_limit[0]),
        .sts_replay         (sts_replay[0]),
        .phy_tx_data        (phy0_tx_data),
        .phy_rx_data        (phy0_rx_data),
        .phy_rx_clk         (phy0_rx_clk),
        .phy_rx_rst_n       (phy0_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[5:0]),
        .scan_out           (scan_out[5:0])
    );

    d2d_module u_module1 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[1]),
        .tx_flit_data       (tx_flit_data[511:256]),
        .tx_flit_ready      (tx_flit_ready[1]),
        .rx_flit_valid      (rx_flit_valid[1]),
        .rx_flit_data       (rx_flit_data[511:256]),
        .rx_flit_accept     (rx_flit_accept[1]),
        .ctl_active         (ctl_active[1]),
        .ctl_fifo_start     (ctl_fifo_start[1]),
        .ctl_offset         (ctl_offset[23:12]),
        .ctl_rotate         (ctl_rotate[31:16]),
        .ctl_map            (ctl_map[15:8]),
        .ctl_replay_timeout (ctl_replay_timeout[15:8]),
        .ctl_retry_limit    (ctl_retry_limit[7:4]),
        .sts_good_flit      (sts_good_flit[1]),
        .sts_busy           (sts_busy[1]),
        .sts_train_word     (sts_train_word[1]),
        .sts_raw_valid      (sts_raw_valid[1]),
        .sts_slip           (sts_slip[1]),
        .sts_rx_reset       (sts_rx_reset[1]),
        .sts_retry_limit    (sts_retry_limit[1]),
        .sts_replay         (sts_replay[1]),
        .phy_tx_data        (phy1_tx_data),
        .phy_rx_data        (phy1_rx_data),
        .phy_rx_clk         (phy1_rx_clk),
        .phy_rx_rst_n       (phy1_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:6]),
        .scan_out           (scan_out[11:6])
    );

    d2d_module u_module2 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[2]),
        .tx_flit_data       (tx_flit_data[767:512]),
        .tx_flit_ready      (tx_flit_ready[2]),
        .rx_flit_valid      (rx_flit_valid[2]),
        .rx_flit_data       (rx_flit_data[767:512]),
        .rx_flit_accept     (rx_flit_accept[2]),
        .ctl_active         (ctl_active[2]),
        .ctl_fifo_start     (ctl_fifo_start[2]),
        .ctl_offset         (ctl_offset[35:24]),
        .ctl_rotate         (ctl_rotate[47:32]),
        .ctl_map            (ctl_map[23:16]),
        .ctl_replay_timeout (ctl_replay_timeout[23:16]),
        .ctl_retry_limit    (ctl_retry_limit[11:8]),
        .sts_good_flit      (sts_good_flit[2]),
        .sts_busy           (sts_busy[2]),
        .sts_train_word     (sts_train_word[2]),
        .sts_raw_valid      (sts_raw_valid[2]),
        .sts_slip           (sts_slip[2]),
        .sts_rx_reset       (sts_rx_reset[2]),
        .sts_retry_limit    (sts_retry_limit[2]),
        .sts_replay         (sts_replay[2]),
        .phy_tx_data        (phy2_tx_data),
        .phy_rx_data        (phy2_rx_data),
        .phy_rx_clk         (phy2_rx_clk),
        .phy_rx_rst_n       (phy2_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[17:12]),
        .scan_out           (scan_out[17:12])
    );

    d2d_module u_module3 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[3]),
        .tx_flit_data       (tx_flit_data[1023:768]),
        .tx_flit_ready      (tx_flit_ready[3]),
        .rx_flit_valid      (rx_flit_valid[3]),
        .rx_flit_data       (rx_flit_data[1023:768]),
        .rx_flit_accept     (rx_flit_accept[3]),
        .ctl_active         (ctl_active[3]),
        .ctl_fifo_start     (ctl_fifo_start[3]),
        .ctl_offset         (ctl_offset[47:36]),
        .ctl_rotate         (ctl_rotate[63:48]),
        .ctl_map            (ctl_map[31:24]),
        .ctl_replay_timeout (ctl_replay_timeout[31:24]),
        .ctl_retry_limit    (ctl_retry_limit[15:12]),
        .sts_good_flit      (sts_good_flit[3]),
        .sts_busy           (sts_busy[3]),
        .sts_train_word     (sts_train_word[3]),
        .sts_raw_valid      (sts_raw_valid[3]),
        .sts_slip           (sts_slip[3]),
        .sts_rx_reset       (sts_rx_reset[3]),
        .sts_retry_limit    (sts_retry_limit[3]),
        .sts_replay         (sts_replay[3]),
        .phy_tx_data        (phy3_tx_data),
        .phy_rx_data        (phy3_rx_data),
        .phy_rx_clk         (phy3_rx_clk),
        .phy_rx_rst_n       (phy3_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[23:18]),
        .scan_out           (scan_out[23:18])
    );

    d2d_module u_module4 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[4]),
        .tx_flit_data       (tx_flit_data[1279:1024]),
        .tx_flit_ready      (tx_flit_ready[4]),
        .rx_flit_valid      (rx_flit_valid[4]),
        .rx_flit_data       (rx_flit_data[1279:1024]),
        .rx_flit_accept     (rx_flit_accept[4]),
        .ctl_active         (ctl_active[4]),
        .ctl_fifo_start     (ctl_fifo_start[4]),
        .ctl_offset         (ctl_offset[59:48]),
        .ctl_rotate         (ctl_rotate[79:64]),
        .ctl_map            (ctl_map[39:32]),
        .ctl_replay_timeout (ctl_replay_timeout[39:32]),
        .ctl_retry_limit    (ctl_retry_limit[19:16]),
        .sts_good_flit      (sts_good_flit[4]),
        .sts_busy           (sts_busy[4]),
        .sts_train_word     (sts_train_word[4]),
        .sts_raw_valid      (sts_raw_valid[4]),
        .sts_slip           (sts_slip[4]),
        .sts_rx_reset       (sts_rx_reset[4]),
        .sts_retry_limit    (sts_retry_limit[4]),
        .sts_replay         (sts_replay[4]),
        .phy_tx_data        (phy4_tx_data),
        .phy_rx_data        (phy4_rx_data),
        .phy_rx_clk         (phy4_rx_clk),
        .phy_rx_rst_n       (phy4_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[29:24]),
        .scan_out           (scan_out[29:24])
    );

    d2d_module u_module5 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[5]),
        .tx_flit_data       (tx_flit_data[1535:1280]),
        .tx_flit_ready      (tx_flit_ready[5]),
        .rx_flit_valid      (rx_flit_valid[5]),
        .rx_flit_data       (rx_flit_data[1535:1280]),
        .rx_flit_accept     (rx_flit_accept[5]),
        .ctl_active         (ctl_active[5]),
        .ctl_fifo_start     (ctl_fifo_start[5]),
        .ctl_offset         (ctl_offset[71:60]),
        .ctl_rotate         (ctl_rotate[95:80]),
        .ctl_map            (ctl_map[47:40]),
        .ctl_replay_timeout (ctl_replay_timeout[47:40]),
        .ctl_retry_limit    (ctl_retry_limit[23:20]),
        .sts_good_flit      (sts_good_flit[5]),
        .sts_busy           (sts_busy[5]),
        .sts_train_word     (sts_train_word[5]),
        .sts_raw_valid      (sts_raw_valid[5]),
        .sts_slip           (sts_slip[5]),
        .sts_rx_reset       (sts_rx_reset[5]),
        .sts_retry_limit    (sts_retry_limit[5]),
        .sts_replay         (sts_replay[5]),
        .phy_tx_data        (phy5_tx_data),
        .phy_rx_data        (phy5_rx_data),
        .phy_rx_clk         (phy5_rx_clk),
        .phy_rx_rst_n       (phy5_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[35:30]),
        .scan_out           (scan_out[35:30])
    );

    d2d_module u_module6 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[6]),
        .tx_flit_data       (tx_flit_data[1791:1536]),
        .tx_flit_ready      (tx_flit_ready[6]),
        .rx_flit_valid      (rx_flit_valid[6]),
        .rx_flit_data       (rx_flit_data[1791:1536]),
        .rx_flit_accept     (rx_flit_accept[6]),
        .ctl_active         (ctl_active[6]),
        .ctl_fifo_start     (ctl_fifo_start[6]),
        .ctl_offset         (ctl_offset[83:72]),
        .ctl_rotate         (ctl_rotate[111:96]),
        .ctl_map            (ctl_map[55:48]),
        .ctl_replay_timeout (ctl_replay_timeout[55:48]),
        .ctl_retry_limit    (ctl_retry_limit[27:24]),
        .sts_good_flit      (sts_good_flit[6]),
        .sts_busy           (sts_busy[6]),
        .sts_train_word     (sts_train_word[6]),
        .sts_raw_valid      (sts_raw_valid[6]),
        .sts_slip           (sts_slip[6]),
        .sts_rx_reset       (sts_rx_reset[6]),
        .sts_retry_limit    (sts_retry_limit[6]),
        .sts_replay         (sts_replay[6]),
        .phy_tx_data        (phy6_tx_data),
        .phy_rx_data        (phy6_rx_data),
        .phy_rx_clk         (phy6_rx_clk),
        .phy_rx_rst_n       (phy6_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[41:36]),
        .scan_out           (scan_out[41:36])
    );

    d2d_module u_module7 (
        .core_clk           (core_clk),
        .core_rst           (module_rst_q),
        .tx_flit_valid      (tx_flit_valid[7]),
        .tx_flit_data       (tx_flit_data[2047:1792]),
        .tx_flit_ready      (tx_flit_ready[7]),
        .rx_flit_valid      (rx_flit_valid[7]),
        .rx_flit_data       (rx_flit_data[2047:1792]),
        .rx_flit_accept     (rx_flit_accept[7]),
        .ctl_active         (ctl_active[7]),
        .ctl_fifo_start     (ctl_fifo_start[7]),
        .ctl_offset         (ctl_offset[95:84]),
        .ctl_rotate         (ctl_rotate[127:112]),
        .ctl_map            (ctl_map[63:56]),
        .ctl_replay_timeout (ctl_replay_timeout[63:56]),
        .ctl_retry_limit    (ctl_retry_limit[31:28]),
        .sts_good_flit      (sts_good_flit[7]),
        .sts_busy           (sts_busy[7]),
        .sts_train_word     (sts_train_word[7]),
        .sts_raw_valid      (sts_raw_valid[7]),
        .sts_slip           (sts_slip[7]),
        .sts_rx_reset       (sts_rx_reset[7]),
        .sts_retry_limit    (sts_retry_limit[7]),
        .sts_replay         (sts_replay[7]),
        .phy_tx_data        (phy7_tx_data),
        .phy_rx_data        (phy7_rx_data),
        .phy_rx_clk         (phy7_rx_clk),
        .phy_rx_rst_n       (phy7_rx_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[47:42]),
        .scan_out           (scan_out[47:42])
    );

    assign scan_out[55:48] = 8'h00;

endmodule
