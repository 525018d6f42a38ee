// ============================================================================
// reset_x_tb.sv  Control outputs known after reset from unknown state
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD   = 1.0;
    localparam int  LANES         = 8;
    localparam int  RESET_CYCLES  = 16;
    localparam int  RX_RELEASE    = 12;
    localparam int  CHECK_CYCLES  = 256;

    // ---- Clocks -------------------------------------------------------------
    // Receive clocks have the core frequency and a phase of their own.
    logic             core_clk = 1'b0;
    logic [LANES-1:0] rx_clk   = '0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    for (genvar lane = 0; lane < LANES; lane++) begin : rx_clocks
        initial begin
            #(0.13 + 0.097 * lane);
            forever #(CORE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
        end
    end

    // ---- Stimulus -----------------------------------------------------------
    logic             core_rst_n = 1'b0;
    logic [LANES-1:0] rx_rst_n   = '0;

    logic [255:0]     rx_data [LANES];
    logic             in_valid;
    logic [2047:0]    in_data;
    logic             out_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : rx_stimulus
        always @(posedge rx_clk[lane]) begin
            rx_data[lane] <= {8{$urandom()}};
        end
        initial begin
            rx_data[lane] = '0;
        end
    end

    initial begin
        in_valid  = 1'b0;
        in_data   = '0;
        out_ready = 1'b0;
    end

    always @(posedge core_clk) begin
        in_valid  <= $urandom_range(1, 0);
        out_ready <= $urandom_range(1, 0);
        for (int word = 0; word < 64; word++) begin
            in_data[32 * word +: 32] <= $urandom();
        end
    end

    // ---- Design -------------------------------------------------------------
`ifdef RESET_TOP_LEVEL
    wire        fab_in_ready;
    wire        fab_out_valid;
    wire [1:0]  lnk_state;
    wire        lnk_up;
    wire [31:0] lnk_lock;
    wire [2:0]  lnk_cause;
    wire [7:0]  lnk_retry;
    wire [7:0]  lnk_discards;

    pibgorn_d2d dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_in_valid  (in_valid),
        .fab_in_data   (in_data),
        .fab_in_ready  (fab_in_ready),
        .fab_out_valid (fab_out_valid),
        .fab_out_data  (),
        .fab_out_ready (out_ready),
        .phy0_tx_data  (), .phy0_rx_data (rx_data[0]), .phy0_rx_clk (rx_clk[0]), .phy0_rx_rst_n (rx_rst_n[0]),
        .phy1_tx_data  (), .phy1_rx_data (rx_data[1]), .phy1_rx_clk (rx_clk[1]), .phy1_rx_rst_n (rx_rst_n[1]),
        .phy2_tx_data  (), .phy2_rx_data (rx_data[2]), .phy2_rx_clk (rx_clk[2]), .phy2_rx_rst_n (rx_rst_n[2]),
        .phy3_tx_data  (), .phy3_rx_data (rx_data[3]), .phy3_rx_clk (rx_clk[3]), .phy3_rx_rst_n (rx_rst_n[3]),
        .phy4_tx_data  (), .phy4_rx_data (rx_data[4]), .phy4_rx_clk (rx_clk[4]), .phy4_rx_rst_n (rx_rst_n[4]),
        .phy5_tx_data  (), .phy5_rx_data (rx_data[5]), .phy5_rx_clk (rx_clk[5]), .phy5_rx_rst_n (rx_rst_n[5]),
        .phy6_tx_data  (), .phy6_rx_data (rx_data[6]), .phy6_rx_clk (rx_clk[6]), .phy6_rx_rst_n (rx_rst_n[6]),
        .phy7_tx_data  (), .phy7_rx_data (rx_data[7]), .phy7_rx_clk (rx_clk[7]), .phy7_rx_rst_n (rx_rst_n[7]),
        .lnk_state     (lnk_state),
        .lnk_up        (lnk_up),
        .lnk_lock      (lnk_lock),
        .lnk_cause     (lnk_cause),
        .lnk_retry     (lnk_retry),
        .lnk_discards  (lnk_discards),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      ()
    );
`else
    wire tx_flit_ready;
    wire rx_flit_valid;
    wire sts_good_flit;
    wire sts_busy;
    wire sts_train_word;
    wire sts_raw_valid;
    wire sts_slip;
    wire sts_rx_reset;
    wire sts_retry_limit;
    wire sts_replay;

    // Settings at the top's register defaults, with the link disabled
    d2d_module dut (
        .core_clk           (core_clk),
        .core_rst           (~core_rst_n),
        .tx_flit_valid      (in_valid),
        .tx_flit_data       (in_data[255:0]),
        .tx_flit_ready      (tx_flit_ready),
        .rx_flit_valid      (rx_flit_valid),
        .rx_flit_data       (),
        .rx_flit_accept     (out_ready),
        .ctl_active         (1'b0),
        .ctl_fifo_start     (1'b0),
        .ctl_offset         (12'd0),
        .ctl_rotate         (16'd0),
        .ctl_map            (8'b11_10_01_00),
        .ctl_replay_timeout (8'd96),
        .ctl_retry_limit    (4'd8),
        .sts_good_flit      (sts_good_flit),
        .sts_busy           (sts_busy),
        .sts_train_word     (sts_train_word),
        .sts_raw_valid      (sts_raw_valid),
        .sts_slip           (sts_slip),
        .sts_rx_reset       (sts_rx_reset),
        .sts_retry_limit    (sts_retry_limit),
        .sts_replay         (sts_replay),
        .phy_tx_data        (),
        .phy_rx_data        (rx_data[0]),
        .phy_rx_clk         (rx_clk[0]),
        .phy_rx_rst_n       (rx_rst_n[0]),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (6'd0),
        .scan_out           ()
    );
`endif

    // ---- Checks -------------------------------------------------------------
    int unknown_count = 0;
    int first_unknown = -1;
    int start_unknown = 0;
    bit at_start      = 1'b1;

    task automatic check_known(input string name, input logic [31:0] value, input int width, input int cycle);
        if (at_start) begin
            start_unknown += $isunknown(value);
        end else if ($isunknown(value)) begin
            if (unknown_count < 10) begin
                string bits = $sformatf("%b", value);
                $display("reset_x_tb: cycle %0d after reset: %s is %0d'b%s",
                         cycle, name, width, bits.substr(32 - width, 31));
            end
            if (first_unknown < 0) begin
                first_unknown = cycle;
            end
            unknown_count++;
        end
    endtask

`define CHECK(signal) check_known(`"signal`", signal, $bits(signal), cycle)
`define CHECK_MODULE(path) \
    `CHECK(path.tx_flit_ready); \
    `CHECK(path.rx_flit_valid); \
    `CHECK(path.sts_good_flit); \
    `CHECK(path.sts_busy); \
    `CHECK(path.sts_train_word); \
    `CHECK(path.sts_raw_valid); \
    `CHECK(path.sts_slip); \
    `CHECK(path.sts_rx_reset); \
    `CHECK(path.sts_retry_limit); \
    `CHECK(path.sts_replay)

    task automatic check_outputs(input int cycle);
`ifdef RESET_TOP_LEVEL
        `CHECK(fab_in_ready);
        `CHECK(fab_out_valid);
        `CHECK(lnk_state);
        `CHECK(lnk_up);
        `CHECK(lnk_lock);
        `CHECK(lnk_cause);
        `CHECK(lnk_retry);
        `CHECK(lnk_discards);
        `CHECK_MODULE(dut.u_module0);
        `CHECK_MODULE(dut.u_module1);
        `CHECK_MODULE(dut.u_module2);
        `CHECK_MODULE(dut.u_module3);
        `CHECK_MODULE(dut.u_module4);
        `CHECK_MODULE(dut.u_module5);
        `CHECK_MODULE(dut.u_module6);
        `CHECK_MODULE(dut.u_module7);
`else
        `CHECK_MODULE(dut);
`endif
    endtask

    // ---- Reset and release --------------------------------------------------
    // Both resets are asserted from time zero, with every register unknown.
    // Each receive reset is released on its own, before the core reset, and
    // the core reset leaves like a register output, just after an edge.
    initial begin
        // The check means nothing unless the outputs start unknown.
        #(CORE_PERIOD / 4) check_outputs(0);
        at_start = 1'b0;
        if (start_unknown == 0) begin
            $error("reset_x_tb: no control output is unknown before the first edge");
        end else begin
            $display("reset_x_tb: %0d control outputs unknown before the first edge", start_unknown);
        end

        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(posedge core_clk);
            if (cycle == RX_RELEASE) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    #(0.05 + 0.031 * lane) rx_rst_n[lane] = 1'b1;
                end
            end
        end
        #0.1 core_rst_n = 1'b1;

        // Outputs are sampled in the middle of each cycle after the release.
        for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
            @(negedge core_clk);
            #0.1 check_outputs(cycle);
        end

        if (unknown_count != 0) begin
            $error("reset_x_tb: %0d unknown control output samples, the first at cycle %0d after reset",
                   unknown_count, first_unknown);
        end else begin
            $display("reset_x_tb: every control output known for %0d cycles after reset", CHECK_CYCLES);
        end
        $finish;
    end

endmodule
