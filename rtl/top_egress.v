// ============================================================================
// top_egress.v  Two-entry receive skid buffer to fab_out
// ============================================================================

module top_egress (
    input           clk,
    input           rst,
    input           test_mode,

    input  [7:0]    rx_flit_valid,
    input  [2047:0] rx_flit_data,
    output [7:0]    rx_flit_accept,

    input           fab_out_ready,
    output          fab_out_valid,
    output [2047:0] fab_out_data
);

    genvar slice;

    // ========================================================================
    // Entry control
    // ========================================================================

    // The head drives fab_out. The skid entry fills only while the head is
    // held, and it is full only when the head is full.
    reg       head_valid_q;
    reg       skid_valid_q;
    reg [7:0] skid_lanes_q;
    reg [7:0] accept_q;

    wire beat_in = |(accept_q & rx_flit_valid);
    wire head_open = ~head_valid_q | fab_out_ready;
    wire head_load = head_open & (skid_valid_q | beat_in);
    wire skid_load = beat_in & head_valid_q & ~fab_out_ready;

    wire head_valid_next = skid_valid_q | beat_in | (head_valid_q & ~fab_out_ready);
    wire skid_valid_next = (skid_valid_q & ~fab_out_ready) | skid_load;

    // The accept seen by the modules is low exactly when both entries will
    // be full after this edge, so a beat popped under it always has room.
    always @(posedge clk) begin
        if (rst) begin
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            accept_q <= 8'h00;
        end else begin
            head_valid_q <= head_valid_next;
            skid_valid_q <= skid_valid_next;
            accept_q <= {8{~skid_valid_next}};
        end
    end

    always @(posedge clk) begin
        if (skid_load) begin
            skid_lanes_q <= rx_flit_valid;
        end
    end

    assign rx_flit_accept = accept_q;
    assign fab_out_valid = head_valid_q;

    // Lane sources of the head. A lane with no flit is loaded with zeros.
    wire [7:0] take_skid = {8{skid_valid_q}} & skid_lanes_q;
    wire [7:0] take_input = {8{~skid_valid_q}} & rx_flit_valid;

    // ========================================================================
    // Head and skid data
    // ========================================================================

    // The skid entry takes rx_flit_data as it is. The head holds the
    // complement, because the library's flops have a QN output only, so
    // fab_out_data leaves QN with no inverter.
    generate
        for (slice = 0; slice < 32; slice = slice + 1) begin : g_slice
            localparam LANE = slice / 4;

            wire       head_clk;
            wire       skid_clk;
            reg [63:0] head_n_q;
            reg [63:0] skid_q;

            clock_gate u_head_gate (
                .clk     (clk),
                .en      (head_load),
                .test_en (test_mode),
                .gclk    (head_clk)
            );

            clock_gate u_skid_gate (
                .clk     (clk),
                .en      (skid_load),
                .test_en (test_mode),
                .gclk    (skid_clk)
            );

            always @(posedge head_clk) begin
                head_n_q <= ~((skid_q & {64{take_skid[LANE]}}) | (rx_flit_data[64*slice+63:64*slice] & {64{take_input[LANE]}}));
            end

            always @(posedge skid_clk) begin
                skid_q <= rx_flit_data[64*slice+63:64*slice];
            end

            assign fab_out_data[64*slice+63:64*slice] = ~head_n_q;
        end
    endgenerate

endmodule
