// ============================================================================
// replay_ctl.v  Go-back-N window, retry and replay buffer
// ============================================================================

module replay_ctl (
    input          core_clk,
    input          core_rst,
    input          scan_en,
    input          active,
    input  [7:0]   replay_timeout,
    input  [3:0]   retry_limit,

    input          write_valid,
    input  [255:0] write_flit,
    output         new_allowed,
    output [7:0]   next_seq,
    output         replay_active,
    output         replay_valid,
    output [255:0] replay_flit,

    input          rcv_valid,
    input  [7:0]   rcv_ack,
    input          rcv_nak,
    input          rcv_busy,

    output         replay_started,
    output         retry_exceeded
);

    wire flush = core_rst | ~active;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [7:0] next_q;
    reg [7:0] base_q;
    reg [6:0] outstanding_q;
    reg       busy_seen_q;
    reg       busy_nak_due_q;

    reg       replay_on_q;
    reg [7:0] replay_seq_q;
    reg       read_issued_q;
    reg       read_valid_q;

    reg [7:0] timer_q;
    reg [3:0] retry_q;
    reg       started_q;
    reg       exceeded_q;

    // ------------------------------------------------------------------------
    // Received ack, nak and busy
    // ------------------------------------------------------------------------

    // Flits written after the received ack: next - (ack + 1). The ack lies
    // in the window when this is no more than the outstanding count.
    wire       received = active & rcv_valid;
    wire [7:0] nak_seq = rcv_ack + 8'd1;
    wire [7:0] gap = next_q + ~rcv_ack;
    wire       ack_within = ~gap[7] & (gap[6:0] <= outstanding_q);
    wire       ack_valid = received & ack_within;
    wire       advance = ack_valid & (gap[6:0] != outstanding_q);

    wire       abandon = received & rcv_busy;
    wire       nak_seen = received & rcv_nak & ~rcv_busy;

    // An ack that leaves nothing to replay, or lies outside the window,
    // starts no replay.
    wire       nak_start = nak_seen & ack_within & (gap != 8'd0);

    // ------------------------------------------------------------------------
    // Replay timer request
    // ------------------------------------------------------------------------

    wire timer_run = active & (outstanding_q != 7'd0) & ~busy_seen_q;
    wire timer_due = timer_run & (timer_q == replay_timeout);
    wire timer_start = timer_due & ~abandon & ~advance & ~nak_start;

    wire replay_start = nak_start | timer_start;

    // ------------------------------------------------------------------------
    // Replay buffer access
    // ------------------------------------------------------------------------

    // The pins take the request straight from the received fields, and the
    // qualified start decides later in the cycle whether the read counts.
    // A read that turns out unqualified is harmless, since the write has
    // priority and the read valid flag is not set.
    wire       replay_more = replay_on_q & (replay_seq_q != next_q);
    wire       read_try = active & ~write_valid & ~abandon & (nak_seen | timer_due | replay_more);

    reg  [6:0] read_addr;

    always @(*) begin
        if (nak_seen) begin
            read_addr = nak_seq[6:0];
        end else if (timer_due) begin
            read_addr = base_q[6:0];
        end else begin
            read_addr = replay_seq_q[6:0];
        end
    end

    wire       ram_ce = write_valid | read_try;
    wire [6:0] ram_addr = write_valid ? next_q[6:0] : read_addr;
    wire [255:0] ram_rdata;

    replay_ram u_ram (
        .clk   (core_clk),
        .ce    (ram_ce),
        .we    (write_valid),
        .addr  (ram_addr),
        .wdata (write_flit),
        .rdata (ram_rdata)
    );

    // A start reads its first flit at once only if the pins carried its
    // address; otherwise the first read follows in the next cycle.
    wire first_read = read_try & (nak_start | (timer_start & ~nak_seen));
    wire next_read = read_try & ~nak_seen & ~timer_due & replay_more;
    wire read_now = first_read | next_read;

    wire [7:0] start_seq = nak_start ? nak_seq : base_q;
    wire [7:0] start_after = nak_start ? rcv_ack + 8'd2 : base_q + 8'd1;

    reg  [7:0] replay_seq_next;

    always @(*) begin
        if (replay_start) begin
            replay_seq_next = first_read ? start_after : start_seq;
        end else if (next_read) begin
            replay_seq_next = replay_seq_q + 8'd1;
        end else begin
            replay_seq_next = replay_seq_q;
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    wire [6:0] remaining = ack_valid ? gap[6:0] : outstanding_q;

    always @(posedge core_clk) begin
        if (flush) begin
            next_q <= 8'd0;
            base_q <= 8'd0;
            outstanding_q <= 7'd0;
        end else begin
            next_q <= next_q + {7'd0, write_valid};
            if (ack_valid) begin
                base_q <= nak_seq;
            end
            outstanding_q <= remaining + {6'd0, write_valid};
        end
    end

    // Busy of the last good flit, and the nak owed after it
    always @(posedge core_clk) begin
        if (flush) begin
            busy_seen_q <= 1'b0;
            busy_nak_due_q <= 1'b0;
        end else begin
            if (received) begin
                busy_seen_q <= rcv_busy;
            end
            if (abandon) begin
                busy_nak_due_q <= 1'b1;
            end else if (nak_seen) begin
                busy_nak_due_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Replay sequencing
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (flush) begin
            replay_on_q <= 1'b0;
            replay_seq_q <= 8'd0;
            read_issued_q <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            replay_on_q <= ~abandon & (replay_start | replay_more);
            replay_seq_q <= replay_seq_next;
            read_issued_q <= read_now;
            read_valid_q <= read_issued_q;
        end
    end

    // Read data register
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : read_data
            wire       read_clk;
            reg [63:0] word;

            clock_gate u_gate (
                .clk     (core_clk),
                .en      (read_issued_q),
                .test_en (scan_en),
                .gclk    (read_clk)
            );

            always @(posedge read_clk) begin
                word <= ram_rdata[64*g +: 64];
            end

            assign replay_flit[64*g +: 64] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Timer and retry counter
    // ------------------------------------------------------------------------

    // A due timer that could not start holds its count, so it starts as
    // soon as busy clears.
    always @(posedge core_clk) begin
        if (flush) begin
            timer_q <= 8'd0;
        end else if (advance | replay_start) begin
            timer_q <= 8'd0;
        end else if (timer_run & ~timer_due) begin
            timer_q <= timer_q + 8'd1;
        end
    end

    // The replay of the first nak after busy is flow control, not a retry
    wire       counted = replay_start & ~(nak_start & busy_nak_due_q);
    wire [3:0] retry_base = advance ? 4'd0 : retry_q;
    wire       retry_hit = counted & (retry_base == retry_limit);

    always @(posedge core_clk) begin
        if (flush) begin
            retry_q <= 4'd0;
        end else if (counted & ~retry_hit) begin
            retry_q <= retry_base + 4'd1;
        end else begin
            retry_q <= retry_base;
        end
    end

    // Status pulses
    always @(posedge core_clk) begin
        if (flush) begin
            started_q <= 1'b0;
            exceeded_q <= 1'b0;
        end else begin
            started_q <= replay_start;
            exceeded_q <= retry_hit;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign new_allowed = ~replay_on_q & ~busy_seen_q & ~outstanding_q[6];
    assign next_seq = next_q;
    assign replay_active = replay_on_q;
    assign replay_valid = read_valid_q;
    assign replay_started = started_q;
    assign retry_exceeded = exceeded_q;

endmodule
