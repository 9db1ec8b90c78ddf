// Control block of the top: bus slave, register file, TAP and memory BIST
module csched_control #(
    parameter IDS_PER_SLICE = 32
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        tck,
    input  wire        trst_n,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire        ahb_hmastlock,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    input  wire        tap_tdi,
    input  wire        tap_tms,
    output wire        tap_tdo,
    input  wire        scan_en,
    output wire        cfg_enable,
    output wire        cfg_flush,
    output wire [14:0] cfg_age_limit,
    input  wire        stat_busy,
    input  wire [2:0]  count_records,
    input  wire [2:0]  count_range_errors,
    input  wire        count_wave,
    output wire        desc_req,
    output wire        desc_write,
    output wire [6:0]  desc_index,
    output wire [63:0] desc_wdata,
    input  wire        desc_done,
    input  wire [63:0] desc_rdata,
    output wire [11:0] mbist_lq_active,
    output wire        mbist_desc_active,
    output wire        mbist_top_we,
    output wire        mbist_top_re,
    output wire        mbist_top_ce,
    output wire [6:0]  mbist_top_addr,
    output wire [63:0] mbist_top_wdata,
    input  wire [63:0] mbist_top_rdata,
    output wire [3:0]  mbist_slice_start,
    output wire [1:0]  mbist_slice_select,
    input  wire [3:0]  mbist_slice_busy,
    input  wire [3:0]  mbist_slice_done,
    input  wire [3:0]  mbist_slice_fail,
    input  wire [31:0] mbist_slice_fail_addr
);

    // bus to core handshake
    wire        access_req;
    wire [9:0]  access_addr;
    wire        access_write;
    wire [31:0] access_wdata;
    wire        access_ack;
    wire        access_error;
    wire [31:0] access_rdata;

    // TAP to memory BIST
    wire [4:0]  mbist_macro;
    wire        mbist_start_req;
    wire        mbist_start_ack;
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_fail;
    wire        mbist_refused;
    wire [7:0]  mbist_fail_addr;
    wire        ctrl_enable;

    csched_ahb_slave u_ahb (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .core_rst_n    (core_rst_n),
        .access_req    (access_req),
        .access_addr   (access_addr),
        .access_write  (access_write),
        .access_wdata  (access_wdata),
        .access_ack    (access_ack),
        .access_error  (access_error),
        .access_rdata  (access_rdata)
    );

    csched_regs #(
        .IDS_PER_SLICE (IDS_PER_SLICE)
    ) u_regs (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .access_req         (access_req),
        .access_addr        (access_addr),
        .access_write       (access_write),
        .access_wdata       (access_wdata),
        .access_ack         (access_ack),
        .access_error       (access_error),
        .access_rdata       (access_rdata),
        .cfg_enable         (cfg_enable),
        .cfg_flush          (cfg_flush),
        .cfg_age_limit      (cfg_age_limit),
        .ctrl_enable        (ctrl_enable),
        .stat_busy          (stat_busy),
        .count_records      (count_records),
        .count_range_errors (count_range_errors),
        .count_wave         (count_wave),
        .mbist_busy         (mbist_busy),
        .desc_req           (desc_req),
        .desc_write         (desc_write),
        .desc_index         (desc_index),
        .desc_wdata         (desc_wdata),
        .desc_done          (desc_done),
        .desc_rdata         (desc_rdata)
    );

    csched_tap u_tap (
        .tck             (tck),
        .trst_n          (trst_n),
        .tap_tdi         (tap_tdi),
        .tap_tms         (tap_tms),
        .tap_tdo         (tap_tdo),
        .mbist_macro     (mbist_macro),
        .mbist_start_req (mbist_start_req),
        .mbist_start_ack (mbist_start_ack),
        .mbist_busy      (mbist_busy),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_refused   (mbist_refused),
        .mbist_fail_addr (mbist_fail_addr)
    );

    csched_mbist_ctrl u_mbist (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .start_req             (mbist_start_req),
        .start_macro           (mbist_macro),
        .start_ack             (mbist_start_ack),
        .ctrl_enable           (ctrl_enable),
        .stat_busy             (stat_busy),
        .busy                  (mbist_busy),
        .done                  (mbist_done),
        .fail                  (mbist_fail),
        .refused               (mbist_refused),
        .fail_addr             (mbist_fail_addr),
        .mbist_lq_active       (mbist_lq_active),
        .mbist_desc_active     (mbist_desc_active),
        .mbist_top_we          (mbist_top_we),
        .mbist_top_re          (mbist_top_re),
        .mbist_top_ce          (mbist_top_ce),
        .mbist_top_addr        (mbist_top_addr),
        .mbist_top_wdata       (mbist_top_wdata),
        .mbist_top_rdata       (mbist_top_rdata),
        .mbist_slice_start     (mbist_slice_start),
        .mbist_slice_select    (mbist_slice_select),
        .mbist_slice_busy      (mbist_slice_busy),
        .mbist_slice_done      (mbist_slice_done),
        .mbist_slice_fail      (mbist_slice_fail),
        .mbist_slice_fail_addr (mbist_slice_fail_addr)
    );

endmodule
