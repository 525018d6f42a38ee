// ============================================================================
// scan_capture_tb.sv  Clock gate enable faults under scan capture
// ============================================================================
`timescale 1ns/1ps

module scan_capture_tb;

    localparam int  CHAINS     = `SCAN_CHAINS;
    localparam int  MAX_LENGTH = 4096;
    localparam real PERIOD     = 10.0;

    logic              clk       = 1'b0;
    logic              rx_clk    = 1'b0;
    logic              capture_next = 1'b0;
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    // ---- Design -------------------------------------------------------------
    // core_clk runs from clk and every receive clock from rx_clk, which
    // follows clk but rises a quarter period late at a capture edge, so the
    // receive domain captures after the core domain. Resets stay inactive.
`ifdef SCAN_TOP_LEVEL
    logic          fab_in_valid;
    logic [2047:0] fab_in_data;
    logic          fab_out_ready;
    logic [255:0]  phy_rx_data [8];

    pibgorn_d2d dut (
        .core_clk      (clk),
        .core_rst_n    (1'b1),
        .fab_in_valid  (fab_in_valid),
        .fab_in_data   (fab_in_data),
        .fab_out_ready (fab_out_ready),
        .phy0_rx_clk   (rx_clk),  .phy0_rx_rst_n (1'b1),  .phy0_rx_data (phy_rx_data[0]),
        .phy1_rx_clk   (rx_clk),  .phy1_rx_rst_n (1'b1),  .phy1_rx_data (phy_rx_data[1]),
        .phy2_rx_clk   (rx_clk),  .phy2_rx_rst_n (1'b1),  .phy2_rx_data (phy_rx_data[2]),
        .phy3_rx_clk   (rx_clk),  .phy3_rx_rst_n (1'b1),  .phy3_rx_data (phy_rx_data[3]),
        .phy4_rx_clk   (rx_clk),  .phy4_rx_rst_n (1'b1),  .phy4_rx_data (phy_rx_data[4]),
        .phy5_rx_clk   (rx_clk),  .phy5_rx_rst_n (1'b1),  .phy5_rx_data (phy_rx_data[5]),
        .phy6_rx_clk   (rx_clk),  .phy6_rx_rst_n (1'b1),  .phy6_rx_data (phy_rx_data[6]),
        .phy7_rx_clk   (rx_clk),  .phy7_rx_rst_n (1'b1),  .phy7_rx_data (phy_rx_data[7]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    task automatic drive_inputs();
        fab_in_valid = next_random();
        fab_out_ready = next_random();
        for (int word = 0; word < 32; word++) begin
            fab_in_data[64*word +: 64] = next_random();
        end
        for (int module_index = 0; module_index < 8; module_index++) begin
            for (int word = 0; word < 4; word++) begin
                phy_rx_data[module_index][64*word +: 64] = next_random();
            end
        end
    endtask
`else
    logic          tx_flit_valid;
    logic [255:0]  tx_flit_data;
    logic          rx_flit_accept;
    logic          ctl_active;
    logic          ctl_fifo_start;
    logic [11:0]   ctl_offset;
    logic [15:0]   ctl_rotate;
    logic [7:0]    ctl_map;
    logic [7:0]    ctl_replay_timeout;
    logic [3:0]    ctl_retry_limit;
    logic [255:0]  phy_rx_data;

    d2d_module dut (
        .core_clk           (clk),
        .core_rst           (1'b0),
        .tx_flit_valid      (tx_flit_valid),
        .tx_flit_data       (tx_flit_data),
        .rx_flit_accept     (rx_flit_accept),
        .ctl_active         (ctl_active),
        .ctl_fifo_start     (ctl_fifo_start),
        .ctl_offset         (ctl_offset),
        .ctl_rotate         (ctl_rotate),
        .ctl_map            (ctl_map),
        .ctl_replay_timeout (ctl_replay_timeout),
        .ctl_retry_limit    (ctl_retry_limit),
        .phy_rx_data        (phy_rx_data),
        .phy_rx_clk         (rx_clk),
        .phy_rx_rst_n       (1'b1),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    task automatic drive_inputs();
        logic [63:0] control;
        tx_flit_valid = next_random();
        rx_flit_accept = next_random();
        for (int word = 0; word < 4; word++) begin
            tx_flit_data[64*word +: 64] = next_random();
            phy_rx_data[64*word +: 64] = next_random();
        end
        control = next_random();
        {ctl_active, ctl_fifo_start, ctl_offset, ctl_rotate, ctl_map, ctl_replay_timeout, ctl_retry_limit} = control[49:0];
    endtask
`endif

    // ---- Clock gates --------------------------------------------------------
    logic enable [];
    logic enable_copy [];
    logic test_enable [];
    logic change [];
    logic unknown_change [];

`include "scan_capture_gates.svh"

    // ---- Patterns -----------------------------------------------------------
    // Patterns come from a splitmix64 generator of their own, started from
    // the seed and the pattern number, so that every run rebuilds the same
    // pattern exactly.
    logic [63:0] random_state;
    int          seed;
    int          patterns;
    int          length [CHAINS];
    int          longest;
    bit          load_bits [CHAINS][MAX_LENGTH];

    function automatic logic [63:0] next_random();
        logic [63:0] mixed;
        random_state += 64'h9e37_79b9_7f4a_7c15;
        mixed = random_state;
        mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
        mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
        return mixed ^ (mixed >> 31);
    endfunction

    task automatic make_pattern(input int pattern);
        random_state = {32'(seed), 32'(pattern)};
        random_state = next_random();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < longest; bit_index += 64) begin
                automatic logic [63:0] word = next_random();
                for (int offset = 0; offset < 64 && bit_index + offset < longest; offset++) begin
                    load_bits[chain][bit_index + offset] = word[offset];
                end
            end
        end
        drive_inputs();
    endtask

    // ---- Shift clock at 100 MHz ---------------------------------------------
    always #(PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        if (capture_next) begin
            #(PERIOD / 4);
        end
        rx_clk = 1'b1;
    end

    always @(negedge clk) begin
        rx_clk = 1'b0;
    end

    // ---- Fault-free responses -----------------------------------------------
    logic good [];
    int   enable_one [];
    int   enable_zero [];
    int   enable_unknown [];
    int   test_enable_one [];
    int   change_enabled [];
    int   change_disabled [];
    int   unknown_enabled [];
    int   unknown_disabled [];
    bit   observe;
    int   errors = 0;

    function automatic int response_index(int pattern, int chain, int bit_index);
        return (pattern * CHAINS + chain) * longest + bit_index;
    endfunction

    task automatic record_gates();
        sample_gates();
        for (int gate = 0; gate < GATES; gate++) begin
            if (enable_copy[gate] !== enable[gate]) begin
                $error("scan_capture_tb: gate %0d ENA %b but the cell sees %b", gate, enable[gate], enable_copy[gate]);
                errors++;
            end
            enable_one[gate] += enable[gate] === 1'b1;
            enable_zero[gate] += enable[gate] === 1'b0;
            enable_unknown[gate] += $isunknown(enable[gate]);
            test_enable_one[gate] += test_enable[gate] === 1'b1;
            if (test_enable[gate] === 1'b0 && change[gate] === 1'b1) begin
                change_enabled[gate] += enable[gate] === 1'b1;
                change_disabled[gate] += enable[gate] === 1'b0;
            end
            if (test_enable[gate] === 1'b0 && unknown_change[gate] === 1'b1) begin
                unknown_enabled[gate] += enable[gate] === 1'b1;
                unknown_disabled[gate] += enable[gate] === 1'b0;
            end
        end
    endtask

    // ---- One run: load, capture and unload of each pattern ------------------
    // The unload of a pattern overlaps the load of the next. Outputs are
    // sampled and inputs changed at the falling edge. A faulty run stops after
    // the unload of its first detecting pattern.
    localparam int FAULT_FREE = -1;
    localparam int REPEAT     = -2;

    task automatic run(input int fault, output int detected_at, output int unknown_differences);
        detected_at = -1;
        unknown_differences = 0;
        if (fault >= 0) begin
            force_enable(fault / 2, fault % 2);
        end

        for (int pattern = 0; pattern <= patterns; pattern++) begin
            automatic int unloaded = pattern - 1;
            automatic bit differs = 1'b0;
            automatic int unknown = 0;

            for (int bit_index = 0; bit_index < longest; bit_index++) begin
                @(negedge clk);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (unloaded >= 0 && bit_index < length[chain]) begin
                        automatic int index = response_index(unloaded, chain, bit_index);
                        if (fault == FAULT_FREE) begin
                            good[index] = scan_out[chain];
                            unknown += $isunknown(scan_out[chain]);
                        end else if (!$isunknown(good[index]) && !$isunknown(scan_out[chain])) begin
                            differs |= good[index] != scan_out[chain];
                        end else begin
                            unknown_differences += good[index] !== scan_out[chain];
                        end
                    end
                end

                // The next pattern's inputs change only after the capture
                // edge of the last one.
                if (bit_index == 0) begin
                    scan_en = 1'b1;
                    capture_next = 1'b0;
                    if (pattern < patterns) begin
                        make_pattern(pattern);
                    end
                end
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = pattern < patterns ? load_bits[chain][bit_index] : 1'b0;
                end
            end

            if (fault == FAULT_FREE && unloaded >= 0) begin
                automatic int compared = 0;
                for (int chain = 0; chain < CHAINS; chain++) begin
                    compared += length[chain];
                end
                $display("scan_capture_tb: good pattern %0d unknown %0d of %0d", unloaded, unknown, compared);
            end
            if (differs) begin
                detected_at = unloaded;
                break;
            end

            // Capture edge. The macros are written during shift from what
            // the chains hold, and at first that is what the run before left
            // there, so their contents are cleared once the first load is
            // complete.
            if (pattern < patterns) begin
                @(negedge clk);
                scan_en = 1'b0;
                capture_next = 1'b1;
                if (pattern == 0) begin
                    clear_memories();
                end
                if (observe) begin
                    #(PERIOD / 4);
                    record_gates();
                end
            end
        end

        if (fault >= 0) begin
            release_enable(fault / 2);
        end
    endtask

    // ---- Faults -------------------------------------------------------------
    // The observing job makes the fault-free run alone and samples the gates
    // at every capture. A fault job makes the fault-free run again for its
    // reference, then ENA stuck-at-0 and stuck-at-1 of each of its gates.
    initial begin
        int count;
        int first;
        int stride;
        int faults;
        int detected_at;
        int unknown_differences;
        logic [31:0] signature;

        if (!$value$plusargs("chain_count=%d", count) || count != CHAINS) begin
            $fatal(1, "scan_capture_tb: +chain_count must be %0d", CHAINS);
        end
        observe = $test$plusargs("observe");
        if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("seed=%d", seed) || patterns < 1) begin
            $fatal(1, "scan_capture_tb: +patterns and +seed are needed");
        end
        if (!observe && (!$value$plusargs("first_gate=%d", first) || !$value$plusargs("gate_stride=%d", stride) ||
                         stride < 1)) begin
            $fatal(1, "scan_capture_tb: a fault job needs +first_gate and +gate_stride");
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
                length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan_capture_tb: no usable length for chain %0d", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end

        enable = new[GATES];
        enable_copy = new[GATES];
        test_enable = new[GATES];
        change = new[GATES];
        unknown_change = new[GATES];
        enable_one = new[GATES];
        enable_zero = new[GATES];
        enable_unknown = new[GATES];
        test_enable_one = new[GATES];
        change_enabled = new[GATES];
        change_disabled = new[GATES];
        unknown_enabled = new[GATES];
        unknown_disabled = new[GATES];
        good = new[patterns * CHAINS * longest];

        // Fault-free run
        #1;
        run(FAULT_FREE, detected_at, unknown_differences);
        signature = 32'h811c_9dc5;
        foreach (good[index]) begin
            signature = (signature ^ {30'd0, $isunknown(good[index]), good[index] === 1'b1}) * 32'h0100_0193;
        end
        $display("scan_capture_tb: good signature %08x", signature);

        faults = 0;
        if (observe) begin
            for (int gate = 0; gate < GATES; gate++) begin
                $display("scan_capture_tb: gate %0d enable_one %0d enable_zero %0d enable_unknown %0d test_enable_one %0d change_enabled %0d change_disabled %0d unknown_enabled %0d unknown_disabled %0d",
                         gate, enable_one[gate], enable_zero[gate], enable_unknown[gate], test_enable_one[gate],
                         change_enabled[gate], change_disabled[gate], unknown_enabled[gate], unknown_disabled[gate]);
            end
        end else begin
            for (int gate = first; gate < GATES; gate += stride) begin
                for (int stuck = 0; stuck < 2; stuck++) begin
                    automatic int fault = 2 * gate + stuck;
                    run(fault, detected_at, unknown_differences);
                    if (detected_at >= 0) begin
                        $display("scan_capture_tb: fault %0d gate %0d stuck %0d detected pattern %0d",
                                 fault, gate, stuck, detected_at);
                    end else begin
                        $display("scan_capture_tb: fault %0d gate %0d stuck %0d undetected patterns %0d unknown_differences %0d",
                                 fault, gate, stuck, patterns, unknown_differences);
                    end
                    faults++;
                end
            end

            // Any state that outlives a run would show here.
            run(REPEAT, detected_at, unknown_differences);
            if (detected_at >= 0 || unknown_differences != 0) begin
                $error("scan_capture_tb: the fault-free run differs when repeated (pattern %0d, %0d unknown bits)",
                       detected_at, unknown_differences);
                errors++;
            end
        end

        if (errors != 0) begin
            $fatal(1, "scan_capture_tb: %0d errors", errors);
        end
        $display("scan_capture_tb: done faults %0d patterns %0d", faults, patterns);
        $finish;
    end

endmodule
