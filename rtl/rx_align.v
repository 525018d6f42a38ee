// ============================================================================
// rx_align.v  Rotator, decode, flit check and output buffer
// ============================================================================

module rx_align (
    input          core_clk,
    input          core_rst,
    input          scan_en,
    input          active,
    input  [255:0] fifo_word,
    input          fifo_valid,
    input  [15:0]  rotate,
    input  [7:0]   map,
    input          rx_flit_accept,
    output         rx_flit_valid,
    output [255:0] rx_flit_data,
    output         raw_valid,
    output         good_flit,
    output         train_word,
    output         busy_seen,
    output         rcv_valid,
    output [7:0]   rcv_ack,
    output         rcv_nak,
    output         rcv_busy,
    output [7:0]   loc_ack,
    output         loc_nak,
    output         loc_busy
);

    // r leading UIs of the flit come from the end of the previous word
    function [63:0] rotate_word;
        input [63:0] cur;
        input [63:0] prev;
        input [3:0]  r;
        begin
            rotate_word = (cur << {r, 2'b00}) | ((prev >> 4) >> {~r, 2'b00});
        end
    endfunction

    // Comparator bits c3 to c0 to nibble
    function [3:0] decode_nibble;
        input [3:0] code;
        begin
            case (code)
                4'b0000: decode_nibble = 4'd0;
                4'b0001: decode_nibble = 4'd1;
                4'b0110: decode_nibble = 4'd2;
                4'b0010: decode_nibble = 4'd3;
                4'b0100: decode_nibble = 4'd4;
                4'b1010: decode_nibble = 4'd5;
                4'b1100: decode_nibble = 4'd6;
                4'b1000: decode_nibble = 4'd7;
                4'b1110: decode_nibble = 4'd8;
                4'b0111: decode_nibble = 4'd9;
                4'b0011: decode_nibble = 4'd10;
                4'b0101: decode_nibble = 4'd11;
                4'b1011: decode_nibble = 4'd12;
                4'b1101: decode_nibble = 4'd13;
                4'b1001: decode_nibble = 4'd14;
                default: decode_nibble = 4'd15;
            endcase
        end
    endfunction

    genvar g;
    genvar j;

    // ------------------------------------------------------------------------
    // Edge 1: rotator and group map
    // ------------------------------------------------------------------------

    wire [255:0] previous;
    wire [255:0] rotated;
    wire [255:0] mapped;
    wire [255:0] aligned;

    generate
        for (g = 0; g < 4; g = g + 1) begin : rotator
            assign rotated[64*g +: 64] = rotate_word(fifo_word[64*g +: 64], previous[64*g +: 64], rotate[4*g +: 4]);
            assign mapped[64*g +: 64]  = rotated[64*map[2*g +: 2] +: 64];
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : stage1
            wire       group_clk;
            reg [63:0] previous_word;
            reg [63:0] aligned_word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (fifo_valid),
                .test_en (scan_en),
                .gclk    (group_clk)
            );

            always @(posedge group_clk) begin
                previous_word <= fifo_word[64*g +: 64];
                aligned_word  <= mapped[64*g +: 64];
            end

            assign previous[64*g +: 64] = previous_word;
            assign aligned[64*g +: 64]  = aligned_word;
        end
    endgenerate

    // The first word after a FIFO start has no valid previous word
    reg previous_valid;
    reg align_valid;

    always @(posedge core_clk) begin
        if (core_rst) begin
            previous_valid <= 1'b0;
            align_valid    <= 1'b0;
        end else begin
            previous_valid <= fifo_valid;
            align_valid    <= fifo_valid & previous_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 2: symbol decode
    // ------------------------------------------------------------------------

    wire [255:0] nibbles;
    wire [255:0] decoded;

    generate
        for (j = 0; j < 64; j = j + 1) begin : decoder
            assign nibbles[4*j +: 4] = decode_nibble(aligned[4*j +: 4]);
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : stage2
            wire       group_clk;
            reg [63:0] decoded_word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (align_valid),
                .test_en (scan_en),
                .gclk    (group_clk)
            );

            always @(posedge group_clk) begin
                decoded_word <= nibbles[64*g +: 64];
            end

            assign decoded[64*g +: 64] = decoded_word;
        end
    endgenerate

    reg decode_valid;

    always @(posedge core_clk) begin
        if (core_rst) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= align_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 3: CRC, sequence and training word check
    // ------------------------------------------------------------------------

    wire [15:0] crc_computed;

    crc16 u_crc (
        .data (decoded[239:0]),
        .crc  (crc_computed)
    );

    wire crc_match = (crc_computed == decoded[255:240]);

    wire train_match = (decoded[63:56]   == 8'hA7) & (decoded[31:24]   == 8'hF3) &
                       (decoded[127:120] == 8'hA7) & (decoded[95:88]   == 8'hF3) &
                       (decoded[191:184] == 8'hA7) & (decoded[159:152] == 8'hF3) &
                       (decoded[255:248] == 8'hA7) & (decoded[223:216] == 8'hF3);

    wire data_match = (decoded[223:220] == 4'd1);

    // The flit ahead in edge 4 may be accepted in this cycle, so the
    // sequence number is compared with all three values that the expected
    // number can take at this edge, and the result is chosen last.
    reg  [7:0] ack_q;
    wire       accept;

    wire [7:0] seq       = decoded[239:232];
    wire [7:0] lead_hold = seq + ~ack_q;
    wire [7:0] lead_step = lead_hold - 8'd1;

    wire hold_equal = (lead_hold == 8'd0);
    wire step_equal = (lead_step == 8'd0);
    wire idle_equal = (seq == 8'd0);
    wire hold_ahead = ~lead_hold[7] & ~hold_equal;
    wire step_ahead = ~lead_step[7] & ~step_equal;
    wire idle_ahead = ~seq[7] & ~idle_equal;

    wire in_order_match = ~active ? idle_equal : (accept ? step_equal : hold_equal);
    wire ahead_match    = ~active ? idle_ahead : (accept ? step_ahead : hold_ahead);

    wire [255:0] checked;

    generate
        for (g = 0; g < 4; g = g + 1) begin : stage3
            wire       group_clk;
            reg [63:0] checked_word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (decode_valid),
                .test_en (scan_en),
                .gclk    (group_clk)
            );

            always @(posedge group_clk) begin
                checked_word <= decoded[64*g +: 64];
            end

            assign checked[64*g +: 64] = checked_word;
        end
    endgenerate

    reg check_valid;
    reg check_crc;
    reg check_train;
    reg check_data;
    reg check_in_order;
    reg check_ahead;

    always @(posedge core_clk) begin
        if (core_rst) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= decode_valid;
        end
    end

    always @(posedge core_clk) begin
        check_crc      <= crc_match;
        check_train    <= train_match;
        check_data     <= data_match;
        check_in_order <= in_order_match;
        check_ahead    <= ahead_match;
    end

    // ------------------------------------------------------------------------
    // Edge 4: receiver rules and output buffer
    // ------------------------------------------------------------------------

    reg head_valid;
    reg tail_valid;
    reg first_good;
    reg gap;
    reg busy;

    wire pop       = rx_flit_accept & head_valid;
    wire slot_free = ~tail_valid | pop;

    // A data flit that finds no free slot sets busy, whether it is the
    // expected one or ahead of it, so the sender stops instead of replaying.
    wire is_flit   = check_valid & ~check_train;
    wire good      = is_flit & check_crc;
    wire fresh     = active & good & check_data & (check_in_order | check_ahead);
    wire in_order  = active & good & check_data & check_in_order;
    wire drop_full = fresh & ~slot_free;
    wire gap_flit  = is_flit & (~check_crc | (check_data & check_ahead & slot_free));

    assign accept = in_order & slot_free;

    wire head_valid_next = tail_valid | (head_valid & ~pop) | accept;
    wire tail_valid_next = tail_valid ? (~pop | accept) : (head_valid & ~pop & accept);

    // Busy holds back gap naks, and its own nak goes out when it clears
    wire nak_gap  = active & gap_flit & (first_good | good) & ~gap & ~busy;
    wire nak_busy = active & busy & ~tail_valid_next;
    wire nak_now  = nak_gap | nak_busy;

    // Raw words load the head register once the buffer is empty
    wire raw_load = ~active & check_valid & (~head_valid | (~tail_valid & pop));

    wire head_enable = (tail_valid & pop) | (accept & (~head_valid | (~tail_valid & pop))) | raw_load;
    wire tail_enable = accept & ((tail_valid & pop) | (head_valid & ~tail_valid & ~pop));

    // Output buffer, head on rx_flit_data
    wire [255:0] head;
    wire [255:0] tail;
    wire [255:0] head_next = tail_valid ? tail : checked;

    generate
        for (g = 0; g < 4; g = g + 1) begin : buffer
            wire       head_clk;
            wire       tail_clk;
            reg [63:0] head_word;
            reg [63:0] tail_word;

            clock_gate u_head_gate (
                .clk     (core_clk),
                .en      (head_enable),
                .test_en (scan_en),
                .gclk    (head_clk)
            );

            clock_gate u_tail_gate (
                .clk     (core_clk),
                .en      (tail_enable),
                .test_en (scan_en),
                .gclk    (tail_clk)
            );

            always @(posedge head_clk) begin
                head_word <= head_next[64*g +: 64];
            end

            always @(posedge tail_clk) begin
                tail_word <= checked[64*g +: 64];
            end

            assign head[64*g +: 64] = head_word;
            assign tail[64*g +: 64] = tail_word;
        end
    endgenerate

    // Buffer, protocol and status state
    reg       raw_valid_q;
    reg       nak_q;
    reg       good_q;
    reg       train_q;
    reg       busy_seen_q;
    reg       rcv_valid_q;
    reg       rcv_nak_q;
    reg       rcv_busy_q;
    reg [7:0] rcv_ack_q;

    wire delivered = active & good;

    always @(posedge core_clk) begin
        if (core_rst) begin
            head_valid  <= 1'b0;
            tail_valid  <= 1'b0;
            raw_valid_q <= 1'b0;
            ack_q       <= 8'hFF;
            first_good  <= 1'b0;
            gap         <= 1'b0;
            busy        <= 1'b0;
            nak_q       <= 1'b0;
            good_q      <= 1'b0;
            train_q     <= 1'b0;
            busy_seen_q <= 1'b0;
            rcv_valid_q <= 1'b0;
            rcv_nak_q   <= 1'b0;
            rcv_busy_q  <= 1'b0;
            rcv_ack_q   <= 8'hFF;
        end else begin
            head_valid  <= head_valid_next;
            tail_valid  <= tail_valid_next;
            raw_valid_q <= raw_load;
            ack_q       <= ~active ? 8'hFF : (accept ? checked[239:232] : ack_q);
            first_good  <= active & (first_good | good);
            gap         <= active & (nak_now | (gap & ~accept));
            busy        <= active & (busy | drop_full) & tail_valid_next;
            nak_q       <= nak_now;
            good_q      <= good;
            train_q     <= check_valid & check_train;
            busy_seen_q <= active & (good ? checked[218] : busy_seen_q);
            rcv_valid_q <= delivered;
            rcv_nak_q   <= delivered & checked[219];
            rcv_busy_q  <= delivered & checked[218];
            rcv_ack_q   <= delivered ? checked[231:224] : rcv_ack_q;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign rx_flit_valid = head_valid;
    assign rx_flit_data  = head;
    assign raw_valid     = raw_valid_q;
    assign good_flit     = good_q;
    assign train_word    = train_q;
    assign busy_seen     = busy_seen_q;
    assign rcv_valid     = rcv_valid_q;
    assign rcv_ack       = rcv_ack_q;
    assign rcv_nak       = rcv_nak_q;
    assign rcv_busy      = rcv_busy_q;
    assign loc_ack       = ack_q;
    assign loc_nak       = nak_q;
    assign loc_busy      = busy;

endmodule
