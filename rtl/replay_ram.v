// ============================================================================
// replay_ram.v  Replay buffer of four 128x64 width slices
// ============================================================================

module replay_ram (
    input          clk,
    input          ce,
    input          we,
    input  [6:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // Slice G holds flit bits 64G+63 to 64G, the nibbles of group G
    fakeram7_128x64 u_slice0 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[63:0]),
        .rd_out  (rdata[63:0])
    );

    fakeram7_128x64 u_slice1 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[127:64]),
        .rd_out  (rdata[127:64])
    );

    fakeram7_128x64 u_slice2 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[191:128]),
        .rd_out  (rdata[191:128])
    );

    fakeram7_128x64 u_slice3 (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata[255:192]),
        .rd_out  (rdata[255:192])
    );

endmodule
