// ============================================================================
// top_egress.v  Two-entry receive buffer to fab_out
// ============================================================================

module top_egress (
    input           clk,
    input           rst,
    input           scan_en,

    input  [7:0]    rx_flit_valid,
    input  [2047:0] rx_flit_data,
    output [7:0]    rx_flit_accept,

    input           fab_out_ready,
    output          fab_out_valid,
    output [2047:0] fab_out_data
);

    genvar lane;
    genvar slice;

    // ========================================================================
    // Entry count and accept
    // ========================================================================

    // Beats are written to the entry under the write pointer and leave from
    // the entry under the read pointer, so neither entry moves and
    // fab_out_ready reaches no clock-gate enable. Every next state is
    // formed twice, for a transfer and for none, and fab_out_ready only
    // picks one, because the port arrives late at the far lanes.
    reg [1:0] count_q;
    reg       valid_q;
    reg [7:0] accept_q;

    wire       beat_in = |(accept_q & rx_flit_valid);
    wire [1:0] count_stay = count_q + {1'b0, beat_in};
    wire [1:0] count_move = count_q + {1'b0, beat_in} - {1'b0, valid_q};
    wire [1:0] count_next = fab_out_ready ? count_move : count_stay;
    wire       valid_next = fab_out_ready ? count_move != 2'd0 : count_stay != 2'd0;
    wire       room_next = fab_out_ready ? count_move != 2'd2 : count_stay != 2'd2;

    // The accept seen by the modules is low exactly when both entries will
    // be full after this edge, so a beat popped under it always has room.
    always @(posedge clk) begin
        if (rst) begin
            count_q <= 2'd0;
            valid_q <= 1'b0;
            accept_q <= 8'h00;
        end else begin
            count_q <= count_next;
            valid_q <= valid_next;
            accept_q <= {8{room_next}};
        end
    end

    assign rx_flit_accept = accept_q;
    assign fab_out_valid = valid_q;

    // ========================================================================
    // Lane pointers and selects
    // ========================================================================

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            reg  write_q;
            reg  read_q;
            reg  [1:0] full_q;
            reg  [1:0] select_q;

            // Entry E of this lane holds a flit of the beat it was written
            // with. A lane with no flit in that beat leaves its data as it
            // was and shows zeros.
            wire [1:0] write_entry = {write_q, ~write_q} & {2{beat_in}};
            wire [1:0] full_next = (full_q & ~write_entry) | (write_entry & {2{rx_flit_valid[lane]}});

            // The head after this edge, with and without a transfer
            wire       read_move = read_q ^ valid_q;
            wire [1:0] select_stay = {read_q, ~read_q} & full_next & {2{count_stay != 2'd0}};
            wire [1:0] select_move = {read_move, ~read_move} & full_next & {2{count_move != 2'd0}};

            always @(posedge clk) begin
                if (rst) begin
                    write_q <= 1'b0;
                    read_q <= 1'b0;
                    full_q <= 2'b00;
                    select_q <= 2'b00;
                end else begin
                    write_q <= write_q ^ beat_in;
                    read_q <= fab_out_ready ? read_move : read_q;
                    full_q <= full_next;
                    select_q <= fab_out_ready ? select_move : select_stay;
                end
            end

            wire load_lane = accept_q[lane] & rx_flit_valid[lane];

            // ================================================================
            // Entry data
            // ================================================================

            for (slice = 4 * lane; slice < 4 * lane + 4; slice = slice + 1) begin : g_slice
                wire       entry0_clk;
                wire       entry1_clk;
                reg [63:0] entry0_q;
                reg [63:0] entry1_q;

                clock_gate u_entry0_gate (
                    .clk     (clk),
                    .en      (load_lane & ~write_q),
                    .test_en (scan_en),
                    .gclk    (entry0_clk)
                );

                clock_gate u_entry1_gate (
                    .clk     (clk),
                    .en      (load_lane & write_q),
                    .test_en (scan_en),
                    .gclk    (entry1_clk)
                );

                always @(posedge entry0_clk) begin
                    entry0_q <= rx_flit_data[64*slice+63:64*slice];
                end

                always @(posedge entry1_clk) begin
                    entry1_q <= rx_flit_data[64*slice+63:64*slice];
                end

                assign fab_out_data[64*slice+63:64*slice] = (entry0_q & {64{select_q[0]}})
                                                          | (entry1_q & {64{select_q[1]}});
            end
        end
    endgenerate

endmodule
