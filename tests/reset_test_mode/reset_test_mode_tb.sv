// ============================================================================
// reset_test_mode_tb.sv  Receive reset pin with and without test_mode
// ============================================================================
`timescale 1ns/1ps

module reset_test_mode_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RX_PERIOD   = 1.0;
    localparam int  ROUNDS      = 3;
    localparam int  HOLD_EDGES  = 6;

    // ---- Clocks -------------------------------------------------------------
    // The receive clock has a phase of its own and can be stopped low.
    logic core_clk   = 1'b0;
    logic rx_clk     = 1'b0;
    bit   rx_running = 1'b1;
    int   rx_edges   = 0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #0.3;
        forever begin
            #(RX_PERIOD / 2);
            rx_clk = rx_running ? ~rx_clk : 1'b0;
        end
    end

    always @(posedge rx_clk) begin
        rx_edges++;
    end

    // ---- Design -------------------------------------------------------------
    logic         core_rst     = 1'b1;
    logic         phy_rx_rst_n = 1'b0;
    logic         test_mode    = 1'b0;
    logic [255:0] phy_rx_data  = '0;

    always @(posedge rx_clk) begin
        phy_rx_data <= {8{$urandom()}};
    end

    wire sts_rx_reset;

    // Settings at the top's register defaults, with the link disabled
    d2d_module dut (
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .tx_flit_valid      (1'b0),
        .tx_flit_data       (256'd0),
        .tx_flit_ready      (),
        .rx_flit_valid      (),
        .rx_flit_data       (),
        .rx_flit_accept     (1'b1),
        .ctl_active         (1'b0),
        .ctl_fifo_start     (1'b0),
        .ctl_offset         (12'd0),
        .ctl_rotate         (16'd0),
        .ctl_map            (8'b11_10_01_00),
        .ctl_replay_timeout (8'd96),
        .ctl_retry_limit    (4'd8),
        .sts_good_flit      (),
        .sts_busy           (),
        .sts_train_word     (),
        .sts_raw_valid      (),
        .sts_slip           (),
        .sts_rx_reset       (sts_rx_reset),
        .sts_retry_limit    (),
        .sts_replay         (),
        .phy_tx_data        (),
        .phy_rx_data        (phy_rx_data),
        .phy_rx_clk         (rx_clk),
        .phy_rx_rst_n       (phy_rx_rst_n),
        .scan_en            (1'b0),
        .test_mode          (test_mode),
        .scan_in            (6'd0),
        .scan_out           ()
    );

    // Reset output of the receive synchronizer, and the registered reset
    // state that holds the write pointer and the FIFO entry enables. The
    // pointer is read zero-extended, so any deskew depth fits.
    wire       rx_rst_n      = dut.u_rx_frontend.rx_rst_n;
    wire       rx_in_reset   = dut.u_rx_frontend.rx_in_reset;
    wire [7:0] write_pointer = dut.u_rx_frontend.write_pointer;

    // ---- Checks -------------------------------------------------------------
    int    checks   = 0;
    int    failures = 0;
    string phase;

    task automatic check(input string what, input bit good, input string seen);
        checks++;
        if (good) begin
            $display("reset_test_mode_tb: PASS %s: %s", phase, what);
        end else begin
            failures++;
            $display("reset_test_mode_tb: FAIL %s: %s (%s)", phase, what, seen);
        end
    endtask

    function automatic string state();
        return $sformatf("phy_rx_rst_n %b, rx_rst_n %b, rx_in_reset %b, write_pointer %b, sts_rx_reset %b",
                         phy_rx_rst_n, rx_rst_n, rx_in_reset, write_pointer, sts_rx_reset);
    endfunction

    // ---- Steps --------------------------------------------------------------
    // Pin changes fall a quarter period after a receive edge, so the checks
    // that follow at once come well before the next one.
    task automatic after_rx_edge();
        @(posedge rx_clk);
        #(RX_PERIOD / 4);
    endtask

    task automatic rx_cycles(input int count);
        repeat (count) @(posedge rx_clk);
        #(RX_PERIOD / 4);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #(CORE_PERIOD / 4);
    endtask

    task automatic stop_rx_clock();
        after_rx_edge();
        rx_running = 1'b0;
        #(2 * RX_PERIOD);
    endtask

    task automatic start_rx_clock();
        rx_running = 1'b1;
    endtask

    // The receive domain is held in reset: the synchronizer output low, the
    // registered state high and the write pointer at zero.
    task automatic check_held(input string what);
        check({what, ", receive domain in reset"},
              rx_rst_n === 1'b0 && rx_in_reset === 1'b1 && write_pointer === '0, state());
    endtask

    task automatic check_running(input string what);
        automatic logic [7:0] earlier = write_pointer;
        rx_cycles(1);
        check({what, ", write pointer advances"},
              rx_rst_n === 1'b1 && rx_in_reset === 1'b0 && write_pointer !== earlier && !$isunknown(write_pointer),
              $sformatf("%s, earlier %b", state(), earlier));
    endtask

    // ---- Synchronized release -----------------------------------------------
    task automatic synchronized_release();
        automatic int edges;

        // Clock running
        after_rx_edge();
        phy_rx_rst_n = 1'b1;
        edges = rx_edges;
        #0.05;
        check("release held before the first receive edge", rx_rst_n === 1'b0 && rx_edges == edges, state());
        rx_cycles(1);
        check("release held after the first receive edge", rx_rst_n === 1'b0 && rx_in_reset === 1'b1, state());
        rx_cycles(1);
        check("released at the second receive edge", rx_rst_n === 1'b1 && rx_in_reset === 1'b1, state());
        rx_cycles(1);
        check("registered state released at the third receive edge", rx_in_reset === 1'b0, state());
        core_cycles(4);
        check("sts_rx_reset low after the crossing", sts_rx_reset === 1'b0, state());
        check_running("released");

        after_rx_edge();
        phy_rx_rst_n = 1'b0;
        #0.05;
        check("assertion reaches the synchronizer output at once", rx_rst_n === 1'b0, state());
        rx_cycles(2);
        check_held("pin low");

        // Clock stopped
        stop_rx_clock();
        phy_rx_rst_n = 1'b1;
        edges = rx_edges;
        #(10 * RX_PERIOD);
        check("release held without receive edges", rx_rst_n === 1'b0 && rx_edges == edges, state());
        start_rx_clock();
        rx_cycles(1);
        check("release held after the first receive edge", rx_rst_n === 1'b0, state());
        rx_cycles(1);
        check("released at the second receive edge", rx_rst_n === 1'b1, state());
        rx_cycles(1);
        check_running("released");
    endtask

    // ---- Sequence -----------------------------------------------------------
    initial begin
        automatic int edges;

        phase = "start";
        core_cycles(8);
        core_rst = 1'b0;
        rx_cycles(HOLD_EDGES);
        check_held("pin low, test_mode low");
        core_cycles(4);
        check("sts_rx_reset high", sts_rx_reset === 1'b1, state());

        // test_mode low
        phase = "test_mode low";
        synchronized_release();
        after_rx_edge();
        phy_rx_rst_n = 1'b0;
        rx_cycles(HOLD_EDGES);
        check_held("pin low");

        // test_mode high, receive clock running
        phase = "test_mode high, receive clock running";
        after_rx_edge();
        test_mode = 1'b1;
        #0.05;
        check_held("pin low as test_mode rises");
        for (int round = 1; round <= ROUNDS; round++) begin
            after_rx_edge();
            phy_rx_rst_n = 1'b1;
            edges = rx_edges;
            #0.05;
            check($sformatf("release %0d reaches the synchronizer output before any receive edge", round),
                  rx_rst_n === 1'b1 && rx_edges == edges, state());
            rx_cycles(1);
            check($sformatf("release %0d reaches the registered state at the next receive edge", round),
                  rx_rst_n === 1'b1 && rx_in_reset === 1'b0, state());
            check_running($sformatf("release %0d", round));
            core_cycles(4);
            check($sformatf("release %0d, sts_rx_reset low", round), sts_rx_reset === 1'b0, state());

            after_rx_edge();
            phy_rx_rst_n = 1'b0;
            edges = rx_edges;
            #0.05;
            check($sformatf("assertion %0d reaches the synchronizer output before any receive edge", round),
                  rx_rst_n === 1'b0 && rx_edges == edges, state());
            rx_cycles(1);
            check($sformatf("assertion %0d reaches the registered state at the next receive edge", round),
                  rx_in_reset === 1'b1, state());
            rx_cycles(HOLD_EDGES);
            check_held($sformatf("assertion %0d, pin held low for %0d edges", round, HOLD_EDGES));
            core_cycles(4);
            check($sformatf("assertion %0d, sts_rx_reset high", round), sts_rx_reset === 1'b1, state());
        end

        // test_mode high, receive clock stopped
        phase = "test_mode high, receive clock stopped";
        stop_rx_clock();
        edges = rx_edges;
        for (int round = 1; round <= ROUNDS; round++) begin
            phy_rx_rst_n = 1'b1;
            #0.05;
            check($sformatf("release %0d reaches the synchronizer output", round), rx_rst_n === 1'b1, state());
            #(5 * RX_PERIOD);
            check($sformatf("release %0d holds", round), rx_rst_n === 1'b1, state());
            phy_rx_rst_n = 1'b0;
            #0.05;
            check($sformatf("assertion %0d reaches the synchronizer output", round), rx_rst_n === 1'b0, state());
            #(5 * RX_PERIOD);
            check($sformatf("assertion %0d holds", round), rx_rst_n === 1'b0, state());
        end
        check("no receive edge while stopped", rx_edges == edges, $sformatf("%0d edges", rx_edges - edges));

        // The registered state follows at the first edge after a restart.
        phy_rx_rst_n = 1'b1;
        #(5 * RX_PERIOD);
        start_rx_clock();
        rx_cycles(1);
        check("released pin reaches the registered state at the first edge after restart",
              rx_rst_n === 1'b1 && rx_in_reset === 1'b0, state());
        stop_rx_clock();
        phy_rx_rst_n = 1'b0;
        #(5 * RX_PERIOD);
        start_rx_clock();
        rx_cycles(1);
        check("low pin reaches the registered state at the first edge after restart",
              rx_rst_n === 1'b0 && rx_in_reset === 1'b1, state());
        rx_cycles(HOLD_EDGES);
        check_held("pin low after restart");

        // The synchronizer works again once test_mode falls.
        phase = "test_mode low after test";
        test_mode = 1'b0;
        rx_cycles(1);
        check_held("pin low as test_mode falls");
        synchronized_release();

        $display("reset_test_mode_tb: %0d checks, %0d failed", checks, failures);
        if (failures != 0) begin
            $error("reset_test_mode_tb: the receive reset does not follow its pin as test_mode requires");
        end
        $finish;
    end

    // A run that hangs fails.
    initial begin
        #10000;
        $fatal(1, "reset_test_mode_tb: time-out at %0t", $time);
    end

endmodule
