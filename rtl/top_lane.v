// ============================================================================
// top_lane.v  Lane ingress, training and status logic
// ============================================================================

module top_lane (
    input          clk,
    input          rst,
    input          scan_en,

    input  [1:0]   link_state,
    input          hold,
    input          marker_ready,
    input          marker_ack_next,
    input          settings_load,
    input  [7:0]   lock_threshold,
    input  [11:0]  flit_timeout_limit,
    input  [11:0]  busy_timeout_limit,
    input  [7:0]   replay_timeout,
    input  [3:0]   retry_setting,

    input          fab_in_valid,
    input          fab_in_ready,
    input  [255:0] fab_in_lane,
    output         data_lane,

    output         tx_flit_valid,
    output [255:0] tx_flit_data,
    input          tx_flit_ready,
    output         ctl_active,
    output [7:0]   ctl_replay_timeout,
    output [3:0]   ctl_retry_limit,
    input  [255:0] rx_flit_data,
    input          sts_raw_valid,
    input          sts_good_flit,
    input          sts_busy,
    input          sts_train_word,
    input          sts_slip,
    input          sts_rx_reset,
    input          sts_retry_limit,
    input          sts_replay,

    output         tx_ready,
    output [3:0]   lock,
    output         ready_word,
    output         ready_ack_word,
    output         no_ready_word,
    output         no_ack_word,
    output         good_flit,
    output         train_word,
    output         slip,
    output         rx_reset,
    output         retry_limit,
    output         replay,
    output         flit_timeout,
    output         busy_timeout
);

    localparam [1:0] STATE_ACTIVE = 2'd2;
    localparam [3:0] TYPE_DATA    = 4'd1;

    genvar group;

    // ========================================================================
    // Reset of the gated registers
    // ========================================================================

    // Registers behind a clock gate whose enable includes the reset take a
    // registered copy of it, so the reset synchronizer's output reaches no
    // clock-gate enable. They leave reset one cycle after the rest of the
    // lane, while nothing can load them yet.
    reg gate_rst;

    always @(posedge clk) begin
        gate_rst <= rst;
    end

    // ========================================================================
    // Link mode
    // ========================================================================

    // Train (1) and error (3) both send training words, so bit 0 of the
    // state selects the generator.
    reg active_q;
    reg train_q;

    always @(posedge clk) begin
        if (rst) begin
            active_q <= 1'b0;
            train_q <= 1'b0;
        end else begin
            active_q <= link_state == STATE_ACTIVE;
            train_q <= link_state[0];
        end
    end

    assign ctl_active = active_q;

    // ========================================================================
    // Settings copy
    // ========================================================================

    // The decoder holds settings_load high during reset, so the copies take
    // the reset values without a reset of their own.
    wire settings_clk;

    clock_gate u_settings_gate (
        .clk     (clk),
        .en      (settings_load),
        .test_en (scan_en),
        .gclk    (settings_clk)
    );

    reg [7:0]  lock_threshold_q;
    reg [11:0] flit_limit_q;
    reg [11:0] busy_limit_q;
    reg [7:0]  replay_timeout_q;
    reg [3:0]  retry_setting_q;

    always @(posedge settings_clk) begin
        lock_threshold_q <= lock_threshold;
        flit_limit_q <= flit_timeout_limit;
        busy_limit_q <= busy_timeout_limit;
        replay_timeout_q <= replay_timeout;
        retry_setting_q <= retry_setting;
    end

    assign ctl_replay_timeout = replay_timeout_q;
    assign ctl_retry_limit = retry_setting_q;

    // ========================================================================
    // Transmit ready copy
    // ========================================================================

    reg tx_ready_q;

    always @(posedge clk) begin
        if (rst) begin
            tx_ready_q <= 1'b0;
        end else begin
            tx_ready_q <= tx_flit_ready;
        end
    end

    assign tx_ready = tx_ready_q;

    // ========================================================================
    // Training generator
    // ========================================================================

    wire count_clk;

    clock_gate u_count_gate (
        .clk     (clk),
        .en      (~active_q | gate_rst),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    // The ready marker enters the words one cycle after the link state
    // machine changes it, which only delays the partner's view of it by a
    // cycle. The acknowledge keeps its cycle, because the link can enter
    // active at the edge after it rises, and only then does one
    // acknowledged word still leave.
    reg marker_ready_q;
    reg marker_ack_q;

    always @(posedge clk) begin
        if (rst) begin
            marker_ready_q <= 1'b0;
            marker_ack_q <= 1'b0;
        end else begin
            marker_ready_q <= marker_ready;
            marker_ack_q <= marker_ack_next;
        end
    end

    reg [15:0] word_count_q;

    always @(posedge count_clk) begin
        if (gate_rst) begin
            word_count_q <= 16'd0;
        end else begin
            word_count_q <= word_count_q + 16'd1;
        end
    end

    wire [255:0] train_data;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_train
            localparam [1:0] IDENTITY = group;
            assign train_data[64*group+63:64*group] = {8'hA7, IDENTITY, marker_ready_q, marker_ack_q, 4'h0,
                                                       word_count_q, 8'hF3, 8'h5A, ~word_count_q};
        end
    endgenerate

    // ========================================================================
    // Ingress register
    // ========================================================================

    // The registers load in every cycle and have no clock gate. A cycle in
    // which no beat is taken loads data that tx_flit_valid never marks, and
    // the module takes tx_flit_data only with tx_flit_valid.
    wire [255:0] ingress_next = (fab_in_lane & {256{active_q}}) | (train_data & {256{train_q}});

    // The register holds the complement, because the library's flops have
    // a QN output only, so tx_flit_data leaves QN with no inverter.
    reg [255:0] ingress_n_q;

    always @(posedge clk) begin
        ingress_n_q <= ~ingress_next;
    end

    assign tx_flit_data = ~ingress_n_q;

    // Data beat sent
    wire data_type = fab_in_lane[223:220] == TYPE_DATA;
    reg  tx_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            tx_valid_q <= 1'b0;
        end else begin
            tx_valid_q <= fab_in_valid & fab_in_ready & active_q & data_type;
        end
    end

    assign tx_flit_valid = tx_valid_q;

    // Lane type of every offered beat. The decoder pairs it with its own
    // registered beat to count discards, so fab_in_valid reaches no lane
    // register on this path.
    reg data_lane_q;

    always @(posedge clk) begin
        data_lane_q <= data_type;
    end

    assign data_lane = data_lane_q;

    // ========================================================================
    // Module status
    // ========================================================================

    reg good_q;
    reg busy_q;
    reg train_word_q;
    reg slip_q;
    reg rx_reset_q;
    reg retry_limit_q;
    reg replay_q;

    always @(posedge clk) begin
        if (rst) begin
            good_q <= 1'b0;
            busy_q <= 1'b0;
            train_word_q <= 1'b0;
            slip_q <= 1'b0;
            rx_reset_q <= 1'b0;
            retry_limit_q <= 1'b0;
            replay_q <= 1'b0;
        end else begin
            good_q <= sts_good_flit;
            busy_q <= sts_busy;
            train_word_q <= sts_train_word;
            slip_q <= sts_slip;
            rx_reset_q <= sts_rx_reset;
            retry_limit_q <= sts_retry_limit;
            replay_q <= sts_replay;
        end
    end

    assign good_flit = good_q;
    assign train_word = train_word_q;
    assign slip = slip_q;
    assign rx_reset = rx_reset_q;
    assign retry_limit = retry_limit_q;
    assign replay = replay_q;

    // ========================================================================
    // Flit and busy timeouts
    // ========================================================================

    // Each count holds the cycles in active since the last good flit, or
    // the cycles of unbroken busy. The limits count units of 16 cycles.
    reg [15:0] idle_count_q;
    reg [15:0] busy_count_q;
    reg        flit_timeout_q;
    reg        busy_timeout_q;

    always @(posedge clk) begin
        if (rst | ~active_q | good_q) begin
            idle_count_q <= 16'd0;
        end else begin
            idle_count_q <= idle_count_q + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst | ~active_q | ~busy_q) begin
            busy_count_q <= 16'd0;
        end else begin
            busy_count_q <= busy_count_q + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            flit_timeout_q <= 1'b0;
            busy_timeout_q <= 1'b0;
        end else begin
            flit_timeout_q <= active_q & (flit_limit_q != 12'd0) & (idle_count_q[15:4] == flit_limit_q);
            busy_timeout_q <= active_q & (busy_limit_q != 12'd0) & (busy_count_q[15:4] == busy_limit_q);
        end
    end

    assign flit_timeout = flit_timeout_q;
    assign busy_timeout = busy_timeout_q;

    // ========================================================================
    // Training checker, field checks
    // ========================================================================

    wire [63:0] rx_count;
    wire [3:0]  rx_header_ok;
    wire [3:0]  rx_inverse_ok;
    wire [3:0]  rx_ready;
    wire [3:0]  rx_ack;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_fields
            localparam [1:0] IDENTITY = group;
            wire [63:0] word = rx_flit_data[64*group+63:64*group];

            assign rx_count[16*group+15:16*group] = word[47:32];
            assign rx_header_ok[group] = (word[63:56] == 8'hA7) & (word[55:54] == IDENTITY) & (word[51:48] == 4'h0)
                                       & (word[31:24] == 8'hF3) & (word[23:16] == 8'h5A);
            assign rx_inverse_ok[group] = word[15:0] == ~word[47:32];
            assign rx_ready[group] = word[53];
            assign rx_ack[group] = word[52];
        end
    endgenerate

    // Pairs in the order 01, 02, 03, 12, 13, 23
    wire [5:0] rx_equal;

    assign rx_equal[0] = rx_count[15:0] == rx_count[31:16];
    assign rx_equal[1] = rx_count[15:0] == rx_count[47:32];
    assign rx_equal[2] = rx_count[15:0] == rx_count[63:48];
    assign rx_equal[3] = rx_count[31:16] == rx_count[47:32];
    assign rx_equal[4] = rx_count[31:16] == rx_count[63:48];
    assign rx_equal[5] = rx_count[47:32] == rx_count[63:48];

    wire check_clk;

    clock_gate u_check_gate (
        .clk     (clk),
        .en      (sts_raw_valid),
        .test_en (scan_en),
        .gclk    (check_clk)
    );

    // Only groups 0 and 1 can carry the majority count, so the counts of
    // groups 2 and 3 are kept only through the pair results.
    reg [31:0] count_q;
    reg [3:0]  header_ok_q;
    reg [3:0]  inverse_ok_q;
    reg [3:0]  ready_q;
    reg [3:0]  ack_q;
    reg [5:0]  equal_q;

    always @(posedge check_clk) begin
        count_q <= rx_count[31:0];
        header_ok_q <= rx_header_ok;
        inverse_ok_q <= rx_inverse_ok;
        ready_q <= rx_ready;
        ack_q <= rx_ack;
        equal_q <= rx_equal;
    end

    reg field_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            field_valid_q <= 1'b0;
        end else begin
            field_valid_q <= sts_raw_valid;
        end
    end

    // ========================================================================
    // Training checker, word count and group good
    // ========================================================================

    // A group agrees when its count equals those of two other groups
    wire [3:0] agree;

    assign agree[0] = (equal_q[0] & equal_q[1]) | (equal_q[0] & equal_q[2]) | (equal_q[1] & equal_q[2]);
    assign agree[1] = (equal_q[0] & equal_q[3]) | (equal_q[0] & equal_q[4]) | (equal_q[3] & equal_q[4]);
    assign agree[2] = (equal_q[1] & equal_q[3]) | (equal_q[1] & equal_q[5]) | (equal_q[3] & equal_q[5]);
    assign agree[3] = (equal_q[2] & equal_q[4]) | (equal_q[2] & equal_q[5]) | (equal_q[4] & equal_q[5]);

    wire        has_majority = agree[0] | agree[1];
    wire [15:0] majority = agree[0] ? count_q[15:0] : count_q[31:16];

    reg  [15:0] expected_q;
    reg         expected_valid_q;

    wire        step_ok = expected_valid_q & (majority == expected_q);
    wire [3:0]  group_good = header_ok_q & inverse_ok_q & agree & {4{step_ok}};
    wire        word_good = &group_good;

    wire expect_clk;

    clock_gate u_expect_gate (
        .clk     (clk),
        .en      (field_valid_q | active_q | gate_rst),
        .test_en (scan_en),
        .gclk    (expect_clk)
    );

    reg [3:0] group_good_q;

    always @(posedge expect_clk) begin
        if (gate_rst | active_q) begin
            expected_valid_q <= 1'b0;
        end else begin
            expected_valid_q <= has_majority;
        end
    end

    always @(posedge expect_clk) begin
        expected_q <= majority + 16'd1;
        group_good_q <= group_good;
    end

    // Words that the partner sent before this end's first training word
    // reached it can arrive for one round trip after reset or an exit from
    // active, and they answer the earlier handshake. While the link state
    // machine holds the lane off for that time, no word makes a group
    // fresh or sets a marker flag. After reset or active, a group counts no
    // word toward its lock, and the lane takes no marker, until the group
    // has received a good word without the acknowledge.
    wire       take_word = field_valid_q & ~active_q & ~hold;
    wire       marker_word = take_word & word_good;
    wire [3:0] ack_free = {4{take_word}} & group_good & ~ack_q;

    reg [3:0] fresh_q;

    always @(posedge clk) begin
        if (rst | active_q) begin
            fresh_q <= 4'h0;
        end else begin
            fresh_q <= fresh_q | ack_free;
        end
    end

    // Markers count only from words whose four groups are good. A marker
    // that only some groups carry leaves the flags as they are.
    reg good_valid_q;
    reg ready_word_q;
    reg ready_ack_word_q;
    reg no_ready_word_q;
    reg no_ack_word_q;

    always @(posedge clk) begin
        if (rst) begin
            good_valid_q <= 1'b0;
            ready_word_q <= 1'b0;
            ready_ack_word_q <= 1'b0;
            no_ready_word_q <= 1'b0;
            no_ack_word_q <= 1'b0;
        end else begin
            good_valid_q <= field_valid_q & ~active_q;
            ready_word_q <= marker_word & (&(fresh_q | ack_free)) & (&ready_q);
            ready_ack_word_q <= marker_word & (&fresh_q) & (&ready_q) & (&ack_q);
            no_ready_word_q <= marker_word & ~(|ready_q);
            no_ack_word_q <= marker_word & ~(|ack_q);
        end
    end

    assign ready_word = ready_word_q;
    assign ready_ack_word = ready_ack_word_q;
    assign no_ready_word = no_ready_word_q;
    assign no_ack_word = no_ack_word_q;

    // ========================================================================
    // Training checker, group lock
    // ========================================================================

    wire lock_clk;

    clock_gate u_lock_gate (
        .clk     (clk),
        .en      (good_valid_q | active_q | gate_rst),
        .test_en (scan_en),
        .gclk    (lock_clk)
    );

    // The run stops once the group locks, so it never passes the largest
    // threshold (254) and needs no saturation.
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_lock
            reg [7:0] run_q;
            reg       locked_q;

            always @(posedge lock_clk) begin
                if (gate_rst | active_q | ~group_good_q[group] | ~fresh_q[group]) begin
                    run_q <= 8'd0;
                    locked_q <= 1'b0;
                end else if (~locked_q) begin
                    run_q <= run_q + 8'd1;
                    locked_q <= run_q >= lock_threshold_q;
                end
            end

            assign lock[group] = locked_q;
        end
    endgenerate

endmodule
