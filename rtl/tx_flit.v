// ============================================================================
// tx_flit.v  Transmit input buffer, sequence fill and mux
// ============================================================================

module tx_flit (
    input          core_clk,
    input          core_rst,
    input          scan_en,
    input          active,

    input          tx_flit_valid,
    input  [255:0] tx_flit_data,
    output         tx_flit_ready,

    input          new_allowed,
    input  [7:0]   next_seq,
    input          replay_active,
    input          replay_valid,
    input  [255:0] replay_flit,
    output         write_valid,
    output [255:0] write_flit,

    input  [7:0]   loc_ack,
    input          loc_nak,
    input          loc_busy,

    output [255:0] flit_out
);

    localparam DEPTH = 5;

    // CRC of an idle flit with zero ack, nak and busy
    localparam [15:0] IDLE_CRC = 16'h2A45;

    wire flush = core_rst | ~active;

    genvar e;
    genvar g;

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    reg [DEPTH-1:0] write_slot_q;
    reg [DEPTH-1:0] read_slot_q;
    reg [2:0]       count_q;
    reg             ready_q;
    reg             raw_word_q;

    wire take = active & tx_flit_valid;
    wire pop = active & (count_q != 3'd0) & new_allowed;

    // A raw word always goes through entry 0
    wire [DEPTH-1:0] entry_load = active ? ({DEPTH{take}} & write_slot_q) : {{(DEPTH-1){1'b0}}, 1'b1};

    wire [256*DEPTH-1:0] storage;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            for (g = 0; g < 4; g = g + 1) begin : slice
                wire       entry_clk;
                reg [63:0] word;

                clock_gate u_gate (
                    .clk     (core_clk),
                    .en      (entry_load[e]),
                    .test_en (scan_en),
                    .gclk    (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= tx_flit_data[64*g +: 64];
                end

                assign storage[256*e + 64*g +: 64] = word;
            end
        end
    endgenerate

    // Head of the buffer. The flush that goes with every raw cycle points
    // the read slot at entry 0, so no raw select is needed here.
    reg     [255:0] head;
    integer         k;

    always @(*) begin
        head = 256'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            head = head | ({256{read_slot_q[k]}} & storage[256*k +: 256]);
        end
    end

    // Pointers and ready
    wire [2:0] count_next = count_q + {2'd0, take} - {2'd0, pop};

    always @(posedge core_clk) begin
        if (flush) begin
            write_slot_q <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_slot_q <= {{(DEPTH-1){1'b0}}, 1'b1};
            count_q <= 3'd0;
        end else begin
            if (take) begin
                write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
            end
            if (pop) begin
                read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
            end
            count_q <= count_next;
        end
    end

    // Ready falls while fewer than four entries are free
    always @(posedge core_clk) begin
        if (core_rst) begin
            ready_q <= 1'b0;
        end else if (~active) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= (count_next <= 3'd1);
        end
    end

    // The word taken at the last edge is raw
    always @(posedge core_clk) begin
        if (core_rst) begin
            raw_word_q <= 1'b1;
        end else begin
            raw_word_q <= ~active;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence fill and CRC
    // ------------------------------------------------------------------------

    wire [239:0] filled_body = {next_seq, 8'd0, head[223:220], 4'd0, head[215:0]};
    wire [15:0]  filled_crc;

    crc16 u_crc (
        .data (filled_body),
        .crc  (filled_crc)
    );

    assign write_valid = pop;
    assign write_flit = {filled_crc, filled_body};

    // Fill register
    reg fill_valid_q;
    reg fill_raw_q;

    wire         fill_load = pop | raw_word_q;
    wire [255:0] fill_next = raw_word_q ? head : write_flit;
    wire [255:0] fill_flit;

    generate
        for (g = 0; g < 4; g = g + 1) begin : fill
            wire       fill_clk;
            reg [63:0] word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (fill_load),
                .test_en (scan_en),
                .gclk    (fill_clk)
            );

            always @(posedge fill_clk) begin
                word <= fill_next[64*g +: 64];
            end

            assign fill_flit[64*g +: 64] = word;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (flush) begin
            fill_valid_q <= 1'b0;
        end else begin
            fill_valid_q <= pop;
        end
    end

    always @(posedge core_clk) begin
        if (core_rst) begin
            fill_raw_q <= 1'b1;
        end else begin
            fill_raw_q <= raw_word_q;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit mux, ack fill and CRC update
    // ------------------------------------------------------------------------

    // A flit written in the cycle a replay starts is sent by the replay
    wire take_replay = replay_valid;
    wire take_new = fill_valid_q & ~replay_active & ~replay_valid;
    wire take_idle = ~take_replay & ~take_new;

    wire [255:0] idle_flit = {IDLE_CRC, 240'd0};
    wire [255:0] base_flit = ({256{take_replay}} & replay_flit)
                           | ({256{take_new}} & fill_flit)
                           | ({256{take_idle}} & idle_flit);

    // A nak that meets a raw cycle waits for the first flit
    reg  nak_held_q;
    wire nak_out = loc_nak | nak_held_q;

    always @(posedge core_clk) begin
        if (flush) begin
            nak_held_q <= 1'b0;
        end else begin
            nak_held_q <= fill_raw_q & nak_out;
        end
    end

    // CRC change for ack, nak and busy, which are zero in the stored CRC
    wire [15:0] fill_crc;

    assign fill_crc[0]  = loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7] ^ nak_out;
    assign fill_crc[1]  = loc_ack[0] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7];
    assign fill_crc[2]  = loc_ack[0] ^ loc_ack[1] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7];
    assign fill_crc[3]  = loc_ack[1] ^ loc_ack[2] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7];
    assign fill_crc[4]  = loc_ack[2] ^ loc_ack[3] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7] ^ loc_busy;
    assign fill_crc[5]  = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[5];
    assign fill_crc[6]  = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[6] ^ loc_busy;
    assign fill_crc[7]  = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[7] ^ nak_out;
    assign fill_crc[8]  = loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5];
    assign fill_crc[9]  = loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_busy;
    assign fill_crc[10] = loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7] ^ nak_out;
    assign fill_crc[11] = loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7];
    assign fill_crc[12] = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ nak_out ^ loc_busy;
    assign fill_crc[13] = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ nak_out;
    assign fill_crc[14] = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6];
    assign fill_crc[15] = loc_ack[0] ^ loc_ack[1] ^ loc_ack[2] ^ loc_ack[3] ^ loc_ack[4] ^ loc_ack[5] ^ loc_ack[6] ^ loc_ack[7] ^ loc_busy;

    // Stored and idle flits carry zero ack, nak and busy, so the fill is an XOR
    wire [255:0] fill_fields = {fill_crc, 8'd0, loc_ack, 4'd0, nak_out, loc_busy, 218'd0};
    wire [255:0] sent_flit = base_flit ^ fill_fields;

    // Output register, loaded every cycle
    reg [255:0] out_q;

    always @(posedge core_clk) begin
        out_q <= fill_raw_q ? fill_flit : sent_flit;
    end

    assign tx_flit_ready = ready_q;
    assign flit_out = out_q;

endmodule
