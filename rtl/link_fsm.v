// ============================================================================
// link_fsm.v  Link state machine and activation handshake
// ============================================================================

module link_fsm (
    input         clk,
    input         rst,

    input         cmd_valid,
    input  [1:0]  cmd_value,
    input         cfg_busy,

    input  [31:0] lock,
    input  [7:0]  ready_word,
    input  [7:0]  ready_ack_word,
    input  [7:0]  no_ready_word,
    input  [7:0]  no_ack_word,
    input  [7:0]  good_flit,
    input  [7:0]  train_word,
    input  [7:0]  slip,
    input  [7:0]  rx_reset,
    input  [7:0]  retry_limit,
    input  [7:0]  flit_timeout,
    input  [7:0]  busy_timeout,
    input  [7:0]  tx_ready,
    input  [7:0]  replay_timeout,

    output [1:0]  link_state,
    output        hold,
    output        marker_ready,
    output        marker_ack_next,
    output        fab_in_ready,
    output [1:0]  lnk_state,
    output        lnk_up,
    output [2:0]  lnk_cause
);

    localparam [1:0] STATE_DISABLED = 2'd0;
    localparam [1:0] STATE_TRAIN    = 2'd1;
    localparam [1:0] STATE_ACTIVE   = 2'd2;
    localparam [1:0] STATE_ERROR    = 2'd3;

    localparam [1:0] CMD_DISABLE    = 2'd0;
    localparam [1:0] CMD_TRAIN      = 2'd1;
    localparam [1:0] CMD_ACTIVATE   = 2'd2;

    reg [1:0] state_q;
    reg       request_q;
    reg [2:0] cause_q;
    reg [7:0] armed_q;
    reg [7:0] ready_seen_q;
    reg [7:0] ready_ack_seen_q;

    wire in_active = state_q == STATE_ACTIVE;
    wire in_train  = state_q == STATE_TRAIN;
    wire command   = cmd_valid & (cmd_value != 2'd3);

    // ========================================================================
    // Exit causes
    // ========================================================================

    // Bit n holds exit cause n. A lane's training words count only after
    // its first good flit in active.
    wire [7:1] exit_cause;

    assign exit_cause[1] = in_active & command & (cmd_value != CMD_ACTIVATE);
    assign exit_cause[2] = in_active & (|(armed_q & train_word));
    assign exit_cause[3] = in_active & (|slip);
    assign exit_cause[4] = in_active & (|rx_reset);
    assign exit_cause[5] = in_active & (|retry_limit);
    assign exit_cause[6] = in_active & (|flit_timeout);
    assign exit_cause[7] = in_active & (|busy_timeout);

    wire       leave_active = |exit_cause;
    wire       event_exit = |exit_cause[7:2];
    wire [2:0] exit_code = exit_cause[1] ? 3'd1 :
                           exit_cause[2] ? 3'd2 :
                           exit_cause[3] ? 3'd3 :
                           exit_cause[4] ? 3'd4 :
                           exit_cause[5] ? 3'd5 :
                           exit_cause[6] ? 3'd6 : 3'd7;

    // ========================================================================
    // Next state
    // ========================================================================

    // A good flit brings the link into active only after the partner's
    // ready marker has been seen on every lane. Without that guard, flits
    // still in flight from the partner's last active period draw both ends
    // into active and out again by retrain, over and over.
    wire handshake_done = &ready_ack_seen_q;
    wire partner_active = (&ready_seen_q) & (|good_flit);
    wire enter = in_train & request_q & ~command & ~cfg_busy & (handshake_done | partner_active);

    // An exit event is applied first and a command in the same cycle acts
    // on the state it leaves.
    reg [1:0] state_next;
    reg       request_next;

    always @(*) begin
        state_next = state_q;
        request_next = request_q;
        if (event_exit) begin
            state_next = exit_cause[2] ? STATE_TRAIN : STATE_ERROR;
            request_next = exit_cause[2] & request_q;
        end
        if (command) begin
            case (cmd_value)
                CMD_DISABLE: begin
                    state_next = STATE_DISABLED;
                    request_next = 1'b0;
                end
                CMD_TRAIN: begin
                    state_next = STATE_TRAIN;
                    request_next = 1'b0;
                end
                default: begin
                    if (state_next != STATE_ACTIVE) begin
                        state_next = STATE_TRAIN;
                        request_next = 1'b1;
                    end
                end
            endcase
        end else if (enter) begin
            state_next = STATE_ACTIVE;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state_q <= STATE_DISABLED;
            request_q <= 1'b0;
            cause_q <= 3'd0;
        end else begin
            state_q <= state_next;
            request_q <= request_next;
            if (enter) begin
                cause_q <= 3'd0;
            end else if (leave_active) begin
                cause_q <= exit_code;
            end
        end
    end

    // ========================================================================
    // Handshake
    // ========================================================================

    // Each flag follows the lane's latest good word that sets or clears it
    wire handshake_clear = ~in_train | ~request_q | command;

    always @(posedge clk) begin
        if (rst | handshake_clear) begin
            ready_seen_q <= 8'h00;
            ready_ack_seen_q <= 8'h00;
        end else begin
            ready_seen_q <= (ready_seen_q & ~no_ready_word) | ready_word;
            ready_ack_seen_q <= (ready_ack_seen_q & ~no_ready_word & ~no_ack_word) | ready_ack_word;
        end
    end

    always @(posedge clk) begin
        if (rst | ~in_active) begin
            armed_q <= 8'h00;
        end else begin
            armed_q <= armed_q | good_flit;
        end
    end

    // The ready marker holds from lock until the end leaves train with a
    // request. Were it to drop with a group that loses lock on one bad
    // word, the partner would clear its ready flag, and a good flit of an
    // end that has just entered active would no longer bring it in.
    reg marker_ready_q;

    always @(posedge clk) begin
        if (rst) begin
            marker_ready_q <= 1'b0;
        end else begin
            marker_ready_q <= in_train & request_q & (marker_ready_q | (&lock));
        end
    end

    // The acknowledge register stands in every lane
    assign marker_ack_next = in_train & request_q & (&ready_seen_q);

    // Hold-off after reset, after each exit from active and after each
    // activate command outside active. The replay timer limit must exceed
    // the handshake round trip, so once it has run down every word that the
    // partner sent before it received this end's training words has
    // arrived, whatever commands the partner took. hold_q rises only at
    // the edge that takes the command, so the lanes still take the word
    // received in that cycle, after any earlier hold-off has ended.
    wire hold_start = leave_active | (command & (cmd_value == CMD_ACTIVATE) & ~in_active);

    reg [7:0] hold_count_q;
    reg       hold_q;

    always @(posedge clk) begin
        if (rst | hold_start) begin
            hold_count_q <= replay_timeout;
            hold_q <= 1'b1;
        end else begin
            hold_count_q <= hold_count_q - {7'd0, hold_count_q != 8'd0};
            hold_q <= hold_count_q > 8'd1;
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    // The port registers and the lane copies load from state_q at the same
    // edge, so lnk_up always matches the lane that takes the beat. The ready
    // is the AND of the lanes' copies of tx_flit_ready, so four beats can
    // follow the last ready, which the input buffer holds.
    reg [1:0] lnk_state_q;
    reg       lnk_up_q;
    reg [2:0] lnk_cause_q;
    reg       fab_in_ready_q;

    always @(posedge clk) begin
        if (rst) begin
            lnk_state_q <= STATE_DISABLED;
            lnk_up_q <= 1'b0;
            lnk_cause_q <= 3'd0;
            fab_in_ready_q <= 1'b0;
        end else begin
            lnk_state_q <= state_q;
            lnk_up_q <= in_active;
            lnk_cause_q <= cause_q;
            fab_in_ready_q <= ~in_active | (&tx_ready);
        end
    end

    assign link_state = state_q;
    assign hold = hold_q;
    assign marker_ready = marker_ready_q;
    assign fab_in_ready = fab_in_ready_q;
    assign lnk_state = lnk_state_q;
    assign lnk_up = lnk_up_q;
    assign lnk_cause = lnk_cause_q;

endmodule
