// 256x128 state SRAM with its BIST collar
module csched_sram_state (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata
);

    // collar
    wire         macro_ce = bist_active ? bist_ce : ce;
    wire         macro_we = bist_active ? bist_we : we;
    wire [7:0]   macro_addr = bist_active ? bist_addr : addr;
    wire [127:0] macro_wdata = bist_active ? bist_wdata : wdata;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

endmodule
