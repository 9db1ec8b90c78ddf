// 128x64 descriptor table SRAM with its BIST collar
module csched_sram_desc (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [6:0]   addr,
    input  wire [63:0]  wdata,
    output wire [63:0]  rdata,
    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [6:0]   bist_addr,
    input  wire [63:0]  bist_wdata
);

    // BIST copy, a cycle late, as at the launch queue's register files.
    // The enables clear in the cycle after bist_active falls.
    reg         test_ce;
    reg         test_we;
    reg  [6:0]  test_addr;
    reg  [63:0] test_wdata;
    wire        test_clk;

    always @(posedge clk) begin
        test_ce <= bist_active & bist_ce;
        test_we <= bist_active & bist_we;
    end

    csched_clock_gate u_test_gate (
        .clk       (clk),
        .enable    (bist_active),
        .scan_en   (scan_en),
        .gated_clk (test_clk)
    );

    always @(posedge test_clk) begin
        test_addr <= bist_addr;
        test_wdata <= bist_wdata;
    end

    // collar. While scan_en is high the macro is neither enabled nor
    // written, so that it keeps its contents through a scan load.
    wire         macro_ce = (bist_active ? test_ce : ce) & ~scan_en;
    wire         macro_we = (bist_active ? test_we : we) & ~scan_en;
    wire [6:0]   macro_addr = bist_active ? test_addr : addr;
    wire [63:0]  macro_wdata = bist_active ? test_wdata : wdata;

    fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

endmodule
