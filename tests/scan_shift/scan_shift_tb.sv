// ============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS     = `SCAN_CHAINS;
    localparam int  MAX_LENGTH = 4096;
    localparam int  CHECKED    = 96;
    localparam real PERIOD     = 10.0;

    logic              shift_clk = 1'b0;
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    // ---- Design -------------------------------------------------------------
`ifdef SCAN_TOP_LEVEL
    pibgorn_d2d dut (
        .core_clk      (shift_clk),
        .core_rst_n    (1'b1),
        .fab_in_valid  (1'b0),
        .fab_in_data   ('0),
        .fab_out_ready (1'b0),
        .phy0_rx_clk   (shift_clk),  .phy0_rx_rst_n (1'b1),  .phy0_rx_data ('0),
        .phy1_rx_clk   (shift_clk),  .phy1_rx_rst_n (1'b1),  .phy1_rx_data ('0),
        .phy2_rx_clk   (shift_clk),  .phy2_rx_rst_n (1'b1),  .phy2_rx_data ('0),
        .phy3_rx_clk   (shift_clk),  .phy3_rx_rst_n (1'b1),  .phy3_rx_data ('0),
        .phy4_rx_clk   (shift_clk),  .phy4_rx_rst_n (1'b1),  .phy4_rx_data ('0),
        .phy5_rx_clk   (shift_clk),  .phy5_rx_rst_n (1'b1),  .phy5_rx_data ('0),
        .phy6_rx_clk   (shift_clk),  .phy6_rx_rst_n (1'b1),  .phy6_rx_data ('0),
        .phy7_rx_clk   (shift_clk),  .phy7_rx_rst_n (1'b1),  .phy7_rx_data ('0),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    d2d_module dut (
        .core_clk           (shift_clk),
        .core_rst           (1'b0),
        .tx_flit_valid      (1'b0),
        .tx_flit_data       ('0),
        .rx_flit_accept     (1'b0),
        .ctl_active         (1'b0),
        .ctl_fifo_start     (1'b0),
        .ctl_offset         ('0),
        .ctl_rotate         ('0),
        .ctl_map            ('0),
        .ctl_replay_timeout ('0),
        .ctl_retry_limit    ('0),
        .phy_rx_data        ('0),
        .phy_rx_clk         (shift_clk),
        .phy_rx_rst_n       (1'b1),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );
`endif

    // ---- Chains -------------------------------------------------------------
    int length [CHAINS];
    bit invert [CHAINS];
    bit pattern [CHAINS][MAX_LENGTH + CHECKED];
    int longest;
    int errors;

    initial begin
        int count;
        if (!$value$plusargs("chain_count=%d", count) || count != CHAINS) begin
            $fatal(1, "scan_shift_tb: +chain_count must be %0d", CHAINS);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
                $fatal(1, "scan_shift_tb: no length or inversion for chain %0d", chain);
            end
            invert[chain] = value[0];
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan_shift_tb: chain %0d length %0d out of range", chain, length[chain]);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(1, 0);
            end
        end
    end

    // ---- Shift clock at 100 MHz ---------------------------------------------
    always #(PERIOD / 2) shift_clk = ~shift_clk;

    // ---- Shift and compare --------------------------------------------------
    // After rising edge k, the chain of length L shows the bit that was
    // applied before edge k - L + 1. Outputs are sampled and inputs changed
    // at the falling edge, half a period from either capture edge.
    initial begin
        int mismatches [CHAINS];
        int compared [CHAINS];
        errors = 0;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
            mismatches[chain] = 0;
            compared[chain] = 0;
        end

        for (int edge_count = 1; edge_count <= longest + CHECKED; edge_count++) begin
            @(negedge shift_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int offset = edge_count - length[chain];
                if (offset >= 0 && offset < CHECKED) begin
                    automatic logic expected = pattern[chain][offset] ^ invert[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 4) begin
                            $display("scan_shift_tb: chain %0d bit %0d: scan_out %b, expected %b",
                                     chain, offset, scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = pattern[chain][edge_count];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%s chain %0d  length %0d  inverted %0d  compared %0d  mismatches %0d",
                     (mismatches[chain] == 0 && compared[chain] == CHECKED) ? "PASS" : "FAIL",
                     chain, length[chain], invert[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != CHECKED) begin
                errors++;
            end
        end
        if (errors != 0) begin
            $error("scan_shift_tb: %0d of %0d chains failed", errors, CHAINS);
        end else begin
            $display("scan_shift_tb: all %0d chains shift", CHAINS);
        end
        $finish;
    end

endmodule
