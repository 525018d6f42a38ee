// -----------------------------------------------------------------------------
// replay_clean_netlist.v  Replay slice on the released macro
// -----------------------------------------------------------------------------
module replay_slice (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [6:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  fakeram7_128x64 u_replay_ram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr),
    .wd_in(wdata), .w_mask_in({64{1'b1}}), .rd_out(rdata));
endmodule
