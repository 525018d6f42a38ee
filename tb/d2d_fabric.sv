// ============================================================================
// d2d_fabric.sv  Fabric beats: data lanes and configuration writes
// ============================================================================

package d2d_fabric_pkg;

  import d2d_tb_pkg::*;
  import ref_link_end_pkg::xorshift;

  localparam int REG_LINK_CMD     = 12'h000;
  localparam int REG_TRAIN_CFG    = 12'h001;
  localparam int REG_FLIT_TIMEOUT = 12'h002;
  localparam int REG_BUSY_TIMEOUT = 12'h003;
  localparam int REG_REPLAY_CFG   = 12'h004;
  localparam int REG_GROUP_CFG    = 12'h100;

  class d2d_fabric;

    logic [31:0] random_state;
    int          lane_count [LANES];

    // Traffic settings
    bit          traffic;
    int          burst;
    int          lane_percent;
    int          idle_percent;
    bit          config_data_lanes;

    // Configuration writes waiting for a beat
    int          write_address [$];
    logic [31:0] write_data [$];
    int          writes_queued;
    int          writes_taken;

    function new(int seed);
      random_state = 32'h6A09E667 ^ (seed * 32'h2545F491);
      if (random_state == 0)
        random_state = 32'h1;
      for (int k = 0; k < LANES; k++)
        lane_count[k] = 0;
      traffic           = 0;
      burst             = 0;
      lane_percent      = 100;
      idle_percent      = 0;
      config_data_lanes = 1;
      writes_queued     = 0;
      writes_taken      = 0;
    endfunction

    function logic [31:0] random();
      random_state = xorshift(random_state);
      return random_state;
    endfunction

    function int below(int limit);
      return int'(random() % 32'(limit));
    endfunction

    // Fields that the block fills itself get random values
    function logic [255:0] data_lane(int lane);
      logic [255:0] f;
      for (int i = 0; i < 8; i++)
        f[32*i +: 32] = random();
      f[223:220] = TYPE_DATA;
      f[215:208] = 8'(lane);
      f[207:176] = 32'(lane_count[lane]);
      lane_count[lane]++;
      return f;
    endfunction

    // An empty lane: any type but data
    function logic [255:0] empty_lane(int lane);
      logic [255:0] f;
      logic [3:0]   kind;
      for (int i = 0; i < 8; i++)
        f[32*i +: 32] = random();
      kind = 4'(random());
      if (kind == TYPE_DATA || (lane == 0 && kind == TYPE_CONFIG))
        kind = TYPE_IDLE;
      f[223:220] = kind;
      return f;
    endfunction

    // A case rather than an if, because the simulator can evaluate both
    // calls of an if whose branches assign one wide variable.
    function logic [255:0] lane_beat(int lane, bit data);
      logic [255:0] f;
      case (data)
        1'b1:    f = data_lane(lane);
        default: f = empty_lane(lane);
      endcase
      return f;
    endfunction

    function logic [255:0] config_flit(int address, logic [31:0] data);
      logic [255:0] f;
      for (int i = 0; i < 8; i++)
        f[32*i +: 32] = random();
      f[223:220] = TYPE_CONFIG;
      f[43:32]   = 12'(address);
      f[31:0]    = data;
      return f;
    endfunction

    function void write(int address, logic [31:0] data);
      write_address.push_back(address);
      write_data.push_back(data);
      writes_queued++;
    endfunction

    // Next beat to offer; valid is 0 when there is nothing to send
    function bit next_beat(output logic [2047:0] beat, output bit is_config);
      is_config = 0;
      beat      = '0;
      if (write_address.size() > 0) begin
        beat[255:0] = config_flit(write_address.pop_front(), write_data.pop_front());
        for (int k = 1; k < LANES; k++)
          beat[256*k +: 256] = lane_beat(k, config_data_lanes);
        is_config = 1;
        return 1;
      end
      if (!traffic && burst == 0)
        return 0;
      if (burst > 0)
        burst--;
      else if (idle_percent > 0 && below(100) < idle_percent)
        return 0;
      for (int k = 0; k < LANES; k++)
        beat[256*k +: 256] = lane_beat(k, lane_percent >= 100 || below(100) < lane_percent);
      return 1;
    endfunction

  endclass

endpackage
