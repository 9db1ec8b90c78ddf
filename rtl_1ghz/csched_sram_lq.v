// 64x64 two-port launch-queue register file with its BIST collar
module csched_sram_lq (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        we,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        re,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        bist_active,
    input  wire        bist_we,
    input  wire        bist_re,
    input  wire [5:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // BIST copy. The controller's operation is registered here, a cycle
    // late, so that no controller register drives all the register files.
    // The enables have no reset of their own: they clear in the cycle after
    // bist_active falls, which the core reset forces.
    reg        test_we;
    reg        test_re;
    reg [5:0]  test_addr;
    reg [63:0] test_wdata;
    wire       test_clk;

    always @(posedge clk) begin
        test_we <= bist_active & bist_we;
        test_re <= bist_active & bist_re;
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

    // collar. While scan_en is high neither port is enabled and both port
    // clocks stay stopped, so that the register file keeps its contents
    // through a scan load.
    wire        macro_we = (bist_active ? test_we : we) & ~scan_en;
    wire [5:0]  macro_waddr = bist_active ? test_addr : waddr;
    wire [63:0] macro_wdata = bist_active ? test_wdata : wdata;
    wire        macro_re = (bist_active ? test_re : re) & ~scan_en;
    wire [5:0]  macro_raddr = bist_active ? test_addr : raddr;

    // The register file's view charges every clock edge, enabled or not, so
    // each port's clock runs only in a cycle that uses the port. The gates'
    // test enables are held low: no flop sits behind them.
    wire read_clk;
    wire write_clk;

    csched_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (macro_re),
        .scan_en   (1'b0),
        .gated_clk (read_clk)
    );

    csched_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (macro_we),
        .scan_en   (1'b0),
        .gated_clk (write_clk)
    );

    fakeregfile_64x64 u_ram (
        .wclk      (write_clk),
        .rclk      (read_clk),
        .wen_in    (macro_we),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (macro_re),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata)
    );

endmodule
