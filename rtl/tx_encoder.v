// ============================================================================
// tx_encoder.v  Nibble to wire-level encoder and PHY register
// ============================================================================

module tx_encoder (
    input          core_clk,
    input  [255:0] flit,
    output [639:0] phy_tx_data
);

    // Levels of wires 4 to 0, two bits each: 00 +1, 01 +2, 10 -1, 11 -2
    function [9:0] codeword;
        input [3:0] nibble;
        begin
            case (nibble)
                4'd0:    codeword = 10'b00_00_00_10_11;
                4'd1:    codeword = 10'b00_00_00_11_10;
                4'd2:    codeword = 10'b00_00_11_00_10;
                4'd3:    codeword = 10'b01_10_10_00_10;
                4'd4:    codeword = 10'b10_01_10_00_10;
                4'd5:    codeword = 10'b00_11_00_00_10;
                4'd6:    codeword = 10'b11_00_00_00_10;
                4'd7:    codeword = 10'b10_10_01_00_10;
                4'd8:    codeword = 10'b00_10_10_01_10;
                4'd9:    codeword = 10'b00_00_11_10_00;
                4'd10:   codeword = 10'b01_10_10_10_00;
                4'd11:   codeword = 10'b10_01_10_10_00;
                4'd12:   codeword = 10'b00_11_00_10_00;
                4'd13:   codeword = 10'b11_00_00_10_00;
                4'd14:   codeword = 10'b10_10_01_10_00;
                default: codeword = 10'b00_10_10_10_01;
            endcase
        end
    endfunction

    // Nibble n = 16G + u of the flit is UI u of group G
    wire [639:0] coded;

    genvar n;

    generate
        for (n = 0; n < 64; n = n + 1) begin : nibble
            assign coded[10*n +: 10] = codeword(flit[4*n +: 4]);
        end
    endgenerate

    // PHY output register
    reg [639:0] phy_q;

    always @(posedge core_clk) begin
        phy_q <= coded;
    end

    assign phy_tx_data = phy_q;

endmodule
