module replay_ram (
    input         clk,
    input  [5:0]  addr,
    input         we,
    input  [255:0] wd,
    output [255:0] rd
);

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .addr_in (addr),
        .we_in   (we),
        .ce_in   (1'b1),
        .wd_in   (wd),
        .rd_out  (rd)
    );

endmodule
