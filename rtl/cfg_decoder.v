// ============================================================================
// cfg_decoder.v  Configuration flit decoder and registers
// ============================================================================

module cfg_decoder (
    input          clk,
    input          rst,
    input          scan_en,

    input          beat_taken,
    input          fab_in_ready,
    input  [3:0]   lane_type,
    input  [11:0]  lane_address,
    input  [11:0]  lane_data,
    input  [1:0]   link_state,
    input          link_up,
    input  [7:0]   data_lane,

    output         cmd_valid,
    output [1:0]   cmd_value,
    output         cfg_busy,

    output         settings_load,
    output [7:0]   lock_threshold,
    output [11:0]  flit_timeout_limit,
    output [11:0]  busy_timeout_limit,
    output [7:0]   ctl_replay_timeout,
    output [3:0]   ctl_retry_limit,
    output [127:0] ctl_rotate,
    output [95:0]  ctl_offset,
    output [63:0]  ctl_map,
    output [7:0]   ctl_fifo_start,
    output [7:0]   lnk_discards
);

    localparam [1:0]  STATE_ACTIVE   = 2'd2;
    localparam [3:0]  TYPE_CONFIG    = 4'd2;

    localparam [11:0] ADDR_LINK_CMD  = 12'h000;
    localparam [11:0] ADDR_TRAIN     = 12'h001;
    localparam [11:0] ADDR_FLIT_TIME = 12'h002;
    localparam [11:0] ADDR_BUSY_TIME = 12'h003;
    localparam [11:0] ADDR_REPLAY    = 12'h004;
    localparam [6:0]  ADDR_GROUP     = 7'h08;

    genvar entry;

    // ========================================================================
    // Reset of the gated registers
    // ========================================================================

    // Registers behind a clock gate whose enable includes the reset take a
    // registered copy of it, so the reset synchronizer's output reaches no
    // clock-gate enable. They leave reset one cycle after the rest of the
    // decoder, while no beat can be taken yet.
    reg gate_rst;

    always @(posedge clk) begin
        gate_rst <= rst;
    end

    // ========================================================================
    // Capture, edge 0
    // ========================================================================

    // The beat flags stay at the centre beside fab_in_valid. The capture
    // registers stand with lane 0, whose pins carry the fields, and hold the
    // decoded address, so only registers cross to the centre. They load in
    // every cycle in which fab_in_ready is high, because fab_in_valid is too
    // late for a clock-gate enable at lane 0, and beat_q marks the cycles in
    // which they hold a beat.
    reg beat_q;
    reg outside_beat_q;

    always @(posedge clk) begin
        if (rst) begin
            beat_q <= 1'b0;
            outside_beat_q <= 1'b0;
        end else begin
            beat_q <= beat_taken;
            outside_beat_q <= beat_taken & ~link_up;
        end
    end

    wire capture_clk;

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (fab_in_ready),
        .test_en (scan_en),
        .gclk    (capture_clk)
    );

    reg        config_type_q;
    reg [5:0]  select_q;
    reg [4:0]  index_q;
    reg [11:0] data_q;

    always @(posedge capture_clk) begin
        config_type_q <= lane_type == TYPE_CONFIG;
        select_q[0] <= lane_address == ADDR_LINK_CMD;
        select_q[1] <= lane_address == ADDR_TRAIN;
        select_q[2] <= lane_address == ADDR_FLIT_TIME;
        select_q[3] <= lane_address == ADDR_BUSY_TIME;
        select_q[4] <= lane_address == ADDR_REPLAY;
        select_q[5] <= lane_address[11:5] == ADDR_GROUP;
        index_q <= lane_address[4:0];
        data_q <= lane_data;
    end

    // ========================================================================
    // Decode, edge 1
    // ========================================================================

    wire config_valid  = beat_q & config_type_q;
    wire address_link  = select_q[0];
    wire address_train = select_q[1];
    wire address_flit  = select_q[2];
    wire address_busy  = select_q[3];
    wire address_retry = select_q[4];
    wire address_group = select_q[5];

    // The link state machine takes LINK_CMD straight from the capture
    // register, so the state changes at the first edge and lnk_state at
    // the second, together with the other registers.
    assign cmd_valid = config_valid & address_link;
    assign cmd_value = data_q[1:0];

    wire setting_ok = config_valid & (link_state != STATE_ACTIVE);

    reg       link_write_q;
    reg       train_write_q;
    reg       flit_write_q;
    reg       busy_write_q;
    reg       retry_write_q;
    reg       group_write_q;

    always @(posedge clk) begin
        if (rst) begin
            link_write_q <= 1'b0;
            train_write_q <= 1'b0;
            flit_write_q <= 1'b0;
            busy_write_q <= 1'b0;
            retry_write_q <= 1'b0;
            group_write_q <= 1'b0;
        end else begin
            link_write_q <= config_valid & address_link;
            train_write_q <= setting_ok & address_train;
            flit_write_q <= setting_ok & address_flit;
            busy_write_q <= setting_ok & address_busy;
            retry_write_q <= setting_ok & address_retry;
            group_write_q <= setting_ok & address_group;
        end
    end

    wire decode_clk;

    clock_gate u_decode_gate (
        .clk     (clk),
        .en      (config_valid),
        .test_en (scan_en),
        .gclk    (decode_clk)
    );

    reg [4:0]  group_index_q;
    reg [11:0] write_data_q;

    always @(posedge decode_clk) begin
        group_index_q <= index_q;
        write_data_q <= data_q;
    end

    // ========================================================================
    // Link registers, edge 2
    // ========================================================================

    wire train_clk;
    wire flit_clk;
    wire busy_clk;
    wire retry_clk;

    clock_gate u_train_gate (
        .clk     (clk),
        .en      (train_write_q | gate_rst),
        .test_en (scan_en),
        .gclk    (train_clk)
    );

    clock_gate u_flit_gate (
        .clk     (clk),
        .en      (flit_write_q | gate_rst),
        .test_en (scan_en),
        .gclk    (flit_clk)
    );

    clock_gate u_busy_gate (
        .clk     (clk),
        .en      (busy_write_q | gate_rst),
        .test_en (scan_en),
        .gclk    (busy_clk)
    );

    clock_gate u_retry_gate (
        .clk     (clk),
        .en      (retry_write_q | gate_rst),
        .test_en (scan_en),
        .gclk    (retry_clk)
    );

    // TRAIN_CFG is kept as lock_words - 1, the run of earlier good words
    // that locks a group, with 0 acting as 1. There is no read path.
    reg [7:0]  lock_threshold_q;
    reg [11:0] flit_timeout_q;
    reg [11:0] busy_timeout_q;
    reg [7:0]  replay_timeout_q;
    reg [3:0]  retry_limit_q;

    always @(posedge train_clk) begin
        if (gate_rst) begin
            lock_threshold_q <= 8'd15;
        end else begin
            lock_threshold_q <= write_data_q[7:0] - {7'd0, |write_data_q[7:0]};
        end
    end

    always @(posedge flit_clk) begin
        if (gate_rst) begin
            flit_timeout_q <= 12'd64;
        end else begin
            flit_timeout_q <= write_data_q;
        end
    end

    always @(posedge busy_clk) begin
        if (gate_rst) begin
            busy_timeout_q <= 12'd4095;
        end else begin
            busy_timeout_q <= write_data_q;
        end
    end

    always @(posedge retry_clk) begin
        if (gate_rst) begin
            replay_timeout_q <= 8'd96;
            retry_limit_q <= 4'd8;
        end else begin
            replay_timeout_q <= write_data_q[7:0];
            retry_limit_q <= write_data_q[11:8];
        end
    end

    // Every lane keeps its own copy of these settings, loaded at the edge
    // after a register changes, and in every reset cycle.
    reg settings_load_q;

    always @(posedge clk) begin
        if (rst) begin
            settings_load_q <= 1'b1;
        end else begin
            settings_load_q <= train_write_q | flit_write_q | busy_write_q | retry_write_q;
        end
    end

    assign settings_load = settings_load_q;
    assign lock_threshold = lock_threshold_q;
    assign flit_timeout_limit = flit_timeout_q;
    assign busy_timeout_limit = busy_timeout_q;
    assign ctl_replay_timeout = replay_timeout_q;
    assign ctl_retry_limit = retry_limit_q;

    // ========================================================================
    // Group registers, edge 2
    // ========================================================================

    // Entry 4K+g holds the rotation and FIFO offset of physical group g and
    // the map of logical group g, all of module K.
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_group
            localparam [4:0] INDEX = entry;
            localparam [1:0] GROUP = INDEX[1:0];

            wire      gclk;
            reg [3:0] rotate_q;
            reg [2:0] offset_q;
            reg [1:0] map_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      ((group_write_q & (group_index_q == INDEX)) | gate_rst),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (gate_rst) begin
                    rotate_q <= 4'd0;
                    offset_q <= 3'd0;
                    map_q <= GROUP;
                end else begin
                    rotate_q <= write_data_q[3:0];
                    offset_q <= write_data_q[6:4];
                    map_q <= write_data_q[9:8];
                end
            end

            assign ctl_rotate[4*entry+3:4*entry] = rotate_q;
            assign ctl_offset[3*entry+2:3*entry] = offset_q;
            assign ctl_map[2*entry+1:2*entry] = map_q;
        end
    endgenerate

    // ========================================================================
    // FIFO start
    // ========================================================================

    // The module registers its settings once more, so the start pulse
    // leaves one cycle after the new setting.
    reg [7:0] fifo_pending_q;
    reg [7:0] fifo_start_q;

    wire [7:0] group_module = 8'd1 << group_index_q[4:2];

    always @(posedge clk) begin
        if (rst) begin
            fifo_pending_q <= 8'h00;
            fifo_start_q <= 8'h00;
        end else begin
            fifo_pending_q <= {8{group_write_q}} & group_module;
            fifo_start_q <= fifo_pending_q;
        end
    end

    assign ctl_fifo_start = fifo_start_q;

    // Entry into active waits for every setting write and start pulse. The
    // lane copies load at the edge after the registers, which still comes
    // before the earliest ctl_active rise, so they need no term here.
    assign cfg_busy = (config_valid & ~address_link) | train_write_q | flit_write_q | busy_write_q
                    | retry_write_q | group_write_q | (|fifo_pending_q) | (|fifo_start_q);

    // ========================================================================
    // Discarded beats
    // ========================================================================

    // A beat is counted at the second edge after it is taken. The clear of
    // LINK_CMD waits for that edge too, so it still removes the count of
    // its own beat and of every beat before it, and the next beat is
    // counted at the clearing edge and stays.
    reg       discard_beat_q;
    reg       link_clear_q;
    reg [7:0] discards_q;

    always @(posedge clk) begin
        if (rst) begin
            discard_beat_q <= 1'b0;
            link_clear_q <= 1'b0;
        end else begin
            discard_beat_q <= outside_beat_q & (|data_lane);
            link_clear_q <= link_write_q;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            discards_q <= 8'd0;
        end else if (link_clear_q) begin
            discards_q <= {7'd0, discard_beat_q};
        end else if (discard_beat_q & (discards_q != 8'hFF)) begin
            discards_q <= discards_q + 8'd1;
        end
    end

    assign lnk_discards = discards_q;

endmodule
