// -----------------------------------------------------------------------------
// replay_old_netlist.v  Replay slice on the withdrawn macro
// -----------------------------------------------------------------------------
module replay_slice (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [5:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;
  fakeram7_64x256 u_replay_ram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
    .wd_in(wdata), .w_mask_in({256{1'b1}}), .rd_out(rdata));
endmodule
