// ============================================================================
// crc16.v  CRC-16 of the flit header and payload
// ============================================================================

module crc16 (
    input  [239:0] data,
    output [15:0]  crc
);

    // Polynomial 0x1021, initial value 0xFFFF, bit 239 first. The CRC is
    // built as one XOR tree per bit from masks found at elaboration, so
    // synthesis sees no serial chain through the 240 steps.

    // Data bits that reach CRC bit b: bit j enters 239 - j steps from the
    // start and is then shifted j more times.
    function [239:0] tap_mask;
        input [3:0]   b;
        integer       j;
        reg   [15:0]  column;
        begin
            column = 16'h1021;
            for (j = 0; j < 240; j = j + 1) begin
                tap_mask[j] = column[b];
                column      = {column[14:0], 1'b0} ^ (column[15] ? 16'h1021 : 16'h0000);
            end
        end
    endfunction

    // Contribution of the initial value after 240 steps
    function [15:0] preset_part;
        input integer steps;
        integer       j;
        reg   [15:0]  state;
        begin
            state = 16'hFFFF;
            for (j = 0; j < steps; j = j + 1) begin
                state = {state[14:0], 1'b0} ^ (state[15] ? 16'h1021 : 16'h0000);
            end
            preset_part = state;
        end
    endfunction

    localparam [15:0] PRESET = preset_part(240);

    genvar b;

    generate
        for (b = 0; b < 16; b = b + 1) begin : tree
            localparam [239:0] MASK = tap_mask(b);

            assign crc[b] = (^(data & MASK)) ^ PRESET[b];
        end
    endgenerate

endmodule
