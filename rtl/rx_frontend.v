// ============================================================================
// rx_frontend.v  Receive input register and deskew FIFOs
// ============================================================================

module rx_frontend #(
    parameter DESKEW_DEPTH = 4
) (
    input          phy_rx_clk,
    input          phy_rx_rst_n,
    input  [255:0] phy_rx_data,
    input          core_clk,
    input          core_rst,
    input          test_mode,
    input          scan_en,
    input          fifo_start,
    input  [11:0]  offset,
    output [255:0] fifo_word,
    output         fifo_valid,
    output         slip,
    output         rx_reset
);

    // Bits of a count modulo span
    function integer count_width;
        input integer span;
        integer       rest;
        begin
            count_width = 1;
            for (rest = span - 1; rest > 1; rest = rest >> 1) begin
                count_width = count_width + 1;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    // Pointers count modulo SPAN. WRAPS multiples of SPAN cover the largest
    // read offset of 7 words, so the start pointer needs no negative value.
    localparam DEPTH = DESKEW_DEPTH;
    localparam SPAN  = 2 * DESKEW_DEPTH;
    localparam CW    = count_width(SPAN);
    localparam WRAPS = (SPAN + 6) / SPAN;

    localparam LAST      = SPAN - 1;
    localparam BIAS      = WRAPS * SPAN;
    localparam WORKING   = (DEPTH > 4) ? DEPTH - 4 : 0;

    localparam [CW-1:0] DEPTH_COUNT = DEPTH[CW-1:0];
    localparam [CW-1:0] SPAN_COUNT  = SPAN[CW-1:0];
    localparam [CW-1:0] LAST_COUNT  = LAST[CW-1:0];
    localparam [2:0]    OFFSET_LAST = WORKING[2:0];
    localparam [CW:0]   SPAN_LEAD   = SPAN[CW:0];
    localparam [CW+1:0] SPAN_WIDE   = SPAN[CW+1:0];
    localparam [CW+1:0] OFFSET_BIAS = BIAS[CW+1:0];

    // Number of words that a Johnson code of the write pointer shows written
    function [CW-1:0] johnson_count;
        input [DEPTH-1:0] code;
        integer           k;
        reg   [CW-1:0]    ones;
        begin
            ones = {CW{1'b0}};
            for (k = 0; k < DEPTH; k = k + 1) begin
                ones = ones + {{(CW-1){1'b0}}, code[k]};
            end
            johnson_count = code[DEPTH-1] ? SPAN_COUNT - ones : ones;
        end
    endfunction

    // (count - back) modulo SPAN, for a read offset of up to 7 words
    function [CW-1:0] count_minus_offset;
        input [CW-1:0] count;
        input [2:0]    back;
        integer        k;
        reg   [CW+1:0] value;
        begin
            value = {2'b00, count} + OFFSET_BIAS - {{(CW-1){1'b0}}, back};
            for (k = 0; k < WRAPS; k = k + 1) begin
                if (value >= SPAN_WIDE) begin
                    value = value - SPAN_WIDE;
                end
            end
            count_minus_offset = value[CW-1:0];
        end
    endfunction

    genvar g;
    genvar e;

    // ------------------------------------------------------------------------
    // Receive domain
    // ------------------------------------------------------------------------

    wire rx_rst_n;

    reset_sync u_rx_reset_sync (
        .clk       (phy_rx_clk),
        .rst_n_in  (phy_rx_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n)
    );

    // Registered reset state: it stops the pointer, keeps the entry gate
    // enables synchronous to phy_rx_clk and is the source of the crossing.
    reg rx_in_reset;

    always @(posedge phy_rx_clk) begin
        rx_in_reset <= ~rx_rst_n;
    end

    // Input register
    reg [255:0] rx_word;

    always @(posedge phy_rx_clk) begin
        rx_word <= phy_rx_data;
    end

    // Johnson write pointer, period 2 x DEPTH
    reg [DEPTH-1:0] write_pointer;

    always @(posedge phy_rx_clk) begin
        if (rx_in_reset) begin
            write_pointer <= {DEPTH{1'b0}};
        end else begin
            write_pointer <= {write_pointer[DEPTH-2:0], ~write_pointer[DEPTH-1]};
        end
    end

    // Entry write enables
    wire [DEPTH-1:0] write_enable;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : write_select
            if (e == 0) begin : first
                assign write_enable[e] = ~rx_in_reset & (write_pointer[0] ~^ write_pointer[DEPTH-1]);
            end else begin : other
                assign write_enable[e] = ~rx_in_reset & (write_pointer[e-1] ^ write_pointer[e]);
            end
        end
    endgenerate

    // FIFO storage, entry e of group g at bits 64(DEPTH g + e) + 63 to 64(DEPTH g + e)
    wire [256*DEPTH-1:0] storage;

    generate
        for (g = 0; g < 4; g = g + 1) begin : fifo
            for (e = 0; e < DEPTH; e = e + 1) begin : entry
                wire       entry_clk;
                reg [63:0] word;

                clock_gate u_gate (
                    .clk     (phy_rx_clk),
                    .en      (write_enable[e]),
                    .test_en (scan_en),
                    .gclk    (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= rx_word[64*g +: 64];
                end

                assign storage[64*(DEPTH*g+e) +: 64] = word;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0] write_pointer_seen;

    sync_cell #(
        .WIDTH (DEPTH)
    ) u_pointer_sync (
        .clk (core_clk),
        .d   (write_pointer),
        .q   (write_pointer_seen)
    );

    sync_cell #(
        .WIDTH (1)
    ) u_reset_state_sync (
        .clk (core_clk),
        .d   (rx_in_reset),
        .q   (rx_reset)
    );

    wire [CW-1:0] written = johnson_count(write_pointer_seen);

    // Start on the fourth edge after the receive reset ends, and on request
    reg [2:0] settle_count;

    always @(posedge core_clk) begin
        if (core_rst | rx_reset) begin
            settle_count <= 3'd0;
        end else if (settle_count != 3'd4) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    wire start = ~core_rst & ~rx_reset & (fifo_start | (settle_count == 3'd3));

    // reading enables the read registers. fifo_valid marks the words read
    // since the last start, so the word read at a start edge is not valid.
    reg reading;
    reg valid_q;

    always @(posedge core_clk) begin
        if (core_rst | rx_reset) begin
            reading <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst | rx_reset) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= reading & ~start;
        end
    end

    assign fifo_valid = valid_q;

    // Read pointers, read registers and read age check per group
    wire [3:0] out_of_range;

    generate
        for (g = 0; g < 4; g = g + 1) begin : read
            // A start sets the pointer to v + 1 - o, where v = written - 1 is
            // the newest word shown written and o the group's read offset.
            reg  [CW-1:0] pointer;
            wire [CW-1:0] start_pointer = count_minus_offset(written, offset[3*g +: 3]);
            wire [CW-1:0] next_pointer  = (pointer == LAST_COUNT) ? {CW{1'b0}} : pointer + 1'b1;

            always @(posedge core_clk) begin
                if (core_rst) begin
                    pointer <= {CW{1'b0}};
                end else if (start) begin
                    pointer <= start_pointer;
                end else begin
                    pointer <= next_pointer;
                end
            end

            // Entry select
            wire [CW-1:0] index = (pointer >= DEPTH_COUNT) ? pointer - DEPTH_COUNT : pointer;
            reg  [63:0]   selected;
            integer       k;

            always @(*) begin
                selected = 64'd0;
                for (k = 0; k < DEPTH; k = k + 1) begin
                    selected = selected | ({64{index == k[CW-1:0]}} & storage[64*(DEPTH*g+k) +: 64]);
                end
            end

            // Read register. The entry crosses into core_clk here, and the
            // pointer check keeps it at least two cycles behind its write.
            wire       read_clk;
            reg [63:0] word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (reading),
                .test_en (scan_en),
                .gclk    (read_clk)
            );

            always @(posedge read_clk) begin
                word <= selected;
            end

            assign fifo_word[64*g +: 64] = word;

            // After a start the written count leads the pointer by o + 1.
            // The synchronizer quantizes the receive phase to whole cycles,
            // so a phase that wanders across a core edge moves the lead by
            // one either way while the read age hardly changes. Only a lead
            // that leaves o .. o + 2, or an offset beyond the working range,
            // is a slip.
            wire [CW:0]   lead     = {1'b0, written} + SPAN_LEAD - {1'b0, pointer};
            wire [CW-1:0] distance = (lead >= SPAN_LEAD) ? lead[CW-1:0] - SPAN_COUNT : lead[CW-1:0];
            wire [CW:0]   drift    = {1'b0, distance} + SPAN_LEAD - {{(CW-2){1'b0}}, offset[3*g +: 3]};
            wire [CW-1:0] step     = (drift >= SPAN_LEAD) ? drift[CW-1:0] - SPAN_COUNT : drift[CW-1:0];

            assign out_of_range[g] = (step > 2) | (offset[3*g +: 3] > OFFSET_LAST);
        end
    endgenerate

    // Slip flag
    reg slip_q;

    always @(posedge core_clk) begin
        if (core_rst) begin
            slip_q <= 1'b0;
        end else begin
            slip_q <= valid_q & ~rx_reset & (|out_of_range);
        end
    end

    assign slip = slip_q;

endmodule
