// ============================================================================
// sync_cell.v  Two-stage synchronizer
// ============================================================================

module sync_cell #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // Each bit is synchronized on its own, so d must change one bit at a
    // time (a Johnson count or a level) to arrive as a legal value.
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
