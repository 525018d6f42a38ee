// ============================================================================
// reset_sync.v  Reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    // Asynchronous assertion, release at the second clk edge
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the reset pin drives the output, so scan controls it
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
