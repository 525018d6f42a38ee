// ============================================================================
// d2d_module.v  Hardened link module partition
// ============================================================================

module d2d_module #(
    parameter DESKEW_DEPTH = 5
) (
    input          core_clk,
    input          core_rst,

    input          tx_flit_valid,
    input  [255:0] tx_flit_data,
    output         tx_flit_ready,
    output         rx_flit_valid,
    output [255:0] rx_flit_data,
    input          rx_flit_accept,

    input          ctl_active,
    input          ctl_fifo_start,
    input  [11:0]  ctl_offset,
    input  [15:0]  ctl_rotate,
    input  [7:0]   ctl_map,
    input  [7:0]   ctl_replay_timeout,
    input  [3:0]   ctl_retry_limit,

    output         sts_good_flit,
    output         sts_busy,
    output         sts_train_word,
    output         sts_raw_valid,
    output         sts_slip,
    output         sts_rx_reset,
    output         sts_retry_limit,
    output         sts_replay,

    output [639:0] phy_tx_data,
    input  [255:0] phy_rx_data,
    input          phy_rx_clk,
    input          phy_rx_rst_n,

    // Scan chains are stitched after placement, so scan_in has no load in
    // the RTL. scan_en holds the clock gates open while shifting.
    input          scan_en,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [5:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [5:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Control inputs
    // ------------------------------------------------------------------------

    reg active_q;
    reg fifo_start_q;

    always @(posedge core_clk) begin
        if (core_rst) begin
            active_q <= 1'b0;
            fifo_start_q <= 1'b0;
        end else begin
            active_q <= ctl_active;
            fifo_start_q <= ctl_fifo_start;
        end
    end

    // Settings register, loaded while the link is not active
    wire settings_clk;

    clock_gate u_settings_gate (
        .clk     (core_clk),
        .en      (~ctl_active),
        .test_en (scan_en),
        .gclk    (settings_clk)
    );

    reg [11:0] offset_q;
    reg [15:0] rotate_q;
    reg [7:0]  map_q;
    reg [7:0]  replay_timeout_q;
    reg [3:0]  retry_limit_q;

    always @(posedge settings_clk) begin
        offset_q <= ctl_offset;
        rotate_q <= ctl_rotate;
        map_q <= ctl_map;
        replay_timeout_q <= ctl_replay_timeout;
        retry_limit_q <= ctl_retry_limit;
    end

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    wire         new_allowed;
    wire [7:0]   next_seq;
    wire         replay_active;
    wire         replay_valid;
    wire [255:0] replay_flit;
    wire         write_valid;
    wire [255:0] write_flit;
    wire [255:0] tx_flit_out;

    wire         rcv_valid;
    wire [7:0]   rcv_ack;
    wire         rcv_nak;
    wire         rcv_busy;
    wire [7:0]   loc_ack;
    wire         loc_nak;
    wire         loc_busy;

    tx_flit u_tx_flit (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .active        (active_q),
        .tx_flit_valid (tx_flit_valid),
        .tx_flit_data  (tx_flit_data),
        .tx_flit_ready (tx_flit_ready),
        .new_allowed   (new_allowed),
        .next_seq      (next_seq),
        .replay_active (replay_active),
        .replay_valid  (replay_valid),
        .replay_flit   (replay_flit),
        .write_valid   (write_valid),
        .write_flit    (write_flit),
        .loc_ack       (loc_ack),
        .loc_nak       (loc_nak),
        .loc_busy      (loc_busy),
        .flit_out      (tx_flit_out)
    );

    replay_ctl u_replay_ctl (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .active         (active_q),
        .replay_timeout (replay_timeout_q),
        .retry_limit    (retry_limit_q),
        .write_valid    (write_valid),
        .write_flit     (write_flit),
        .new_allowed    (new_allowed),
        .next_seq       (next_seq),
        .replay_active  (replay_active),
        .replay_valid   (replay_valid),
        .replay_flit    (replay_flit),
        .rcv_valid      (rcv_valid),
        .rcv_ack        (rcv_ack),
        .rcv_nak        (rcv_nak),
        .rcv_busy       (rcv_busy),
        .replay_started (sts_replay),
        .retry_exceeded (sts_retry_limit)
    );

    tx_encoder u_tx_encoder (
        .core_clk    (core_clk),
        .flit        (tx_flit_out),
        .phy_tx_data (phy_tx_data)
    );

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    wire [255:0] fifo_word;
    wire         fifo_valid;

    rx_frontend #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_rx_frontend (
        .phy_rx_clk   (phy_rx_clk),
        .phy_rx_rst_n (phy_rx_rst_n),
        .phy_rx_data  (phy_rx_data),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .fifo_start   (fifo_start_q),
        .offset       (offset_q),
        .fifo_word    (fifo_word),
        .fifo_valid   (fifo_valid),
        .slip         (sts_slip),
        .rx_reset     (sts_rx_reset)
    );

    rx_align u_rx_align (
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .active         (active_q),
        .fifo_word      (fifo_word),
        .fifo_valid     (fifo_valid),
        .rotate         (rotate_q),
        .map            (map_q),
        .rx_flit_accept (rx_flit_accept),
        .rx_flit_valid  (rx_flit_valid),
        .rx_flit_data   (rx_flit_data),
        .raw_valid      (sts_raw_valid),
        .good_flit      (sts_good_flit),
        .train_word     (sts_train_word),
        .busy_seen      (sts_busy),
        .rcv_valid      (rcv_valid),
        .rcv_ack        (rcv_ack),
        .rcv_nak        (rcv_nak),
        .rcv_busy       (rcv_busy),
        .loc_ack        (loc_ack),
        .loc_nak        (loc_nak),
        .loc_busy       (loc_busy)
    );

    assign scan_out = 6'b0;

endmodule
