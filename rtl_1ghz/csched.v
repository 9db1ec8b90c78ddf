// Continuation scheduler top.
// Four suspend ports feed the slices through a broadcast crossbar, and the
// slices' waves come back through the launch queue to the launch port. The
// registers, the TAP and the memory BIST controller sit in the control block.
module csched #(
    // The slices are hardened with their own default, so this must equal
    // csched_slice's IDS_PER_SLICE and is never overridden.
    parameter IDS_PER_SLICE = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    // suspend ports
    input  wire         susp0_valid,
    output wire         susp0_ready,
    input  wire [150:0] susp0_data,
    input  wire         susp1_valid,
    output wire         susp1_ready,
    input  wire [150:0] susp1_data,
    input  wire         susp2_valid,
    output wire         susp2_ready,
    input  wire [150:0] susp2_data,
    input  wire         susp3_valid,
    output wire         susp3_ready,
    input  wire [150:0] susp3_data,

    // launch port
    output wire         launch_valid,
    input  wire         launch_ready,
    output wire         launch_first,
    output wire         launch_last,
    output wire [6:0]   launch_id,
    output wire [63:0]  launch_desc,
    output wire [3:0]   launch_lane_valid,
    output wire [575:0] launch_lanes,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire         ahb_hmastlock,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    // TAP
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tap_tdi,
    input  wire         tap_tms,
    output wire         tap_tdo,

    // scan
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         scan_en,
    input  wire         test_mode
);

    // core reset
    wire core_rst_n;

    csched_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_rst_n)
    );

    // control block
    wire         cfg_enable;
    wire         cfg_flush;
    wire [14:0]  cfg_age_limit;
    wire         stat_busy;
    wire [2:0]   count_records;
    wire [2:0]   count_range_errors;
    wire         count_wave;
    wire         desc_req;
    wire         desc_write;
    wire [6:0]   desc_index;
    wire [63:0]  desc_wdata;
    wire         desc_done;
    wire [63:0]  desc_rdata;
    wire [11:0]  mbist_lq_active;
    wire         mbist_desc_active;
    wire         mbist_top_we;
    wire         mbist_top_re;
    wire         mbist_top_ce;
    wire [6:0]   mbist_top_addr;
    wire [63:0]  mbist_top_wdata;
    reg  [63:0]  mbist_top_rdata;
    wire [3:0]   mbist_slice_start;
    wire [1:0]   mbist_slice_select;
    wire [3:0]   mbist_slice_busy;
    wire [3:0]   mbist_slice_done;
    wire [3:0]   mbist_slice_fail;
    wire [31:0]  mbist_slice_fail_addr;

    csched_control #(
        .IDS_PER_SLICE (IDS_PER_SLICE)
    ) u_control (
        .clk                   (clk),
        .core_rst_n            (core_rst_n),
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .tck                   (tck),
        .trst_n                (trst_n),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hburst            (ahb_hburst),
        .ahb_hprot             (ahb_hprot),
        .ahb_hmastlock         (ahb_hmastlock),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hresp             (ahb_hresp),
        .ahb_hrdata            (ahb_hrdata),
        .tap_tdi               (tap_tdi),
        .tap_tms               (tap_tms),
        .tap_tdo               (tap_tdo),
        .scan_en               (scan_en),
        .cfg_enable            (cfg_enable),
        .cfg_flush             (cfg_flush),
        .cfg_age_limit         (cfg_age_limit),
        .stat_busy             (stat_busy),
        .count_records         (count_records),
        .count_range_errors    (count_range_errors),
        .count_wave            (count_wave),
        .desc_req              (desc_req),
        .desc_write            (desc_write),
        .desc_index            (desc_index),
        .desc_wdata            (desc_wdata),
        .desc_done             (desc_done),
        .desc_rdata            (desc_rdata),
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

    // Suspend ports, port k in field k. Each port pops its head on its own
    // copy of the crossbar arbitration, which reads the same head targets and
    // hold bits as the slices' taps.
    wire [15:0]  head_target;
    wire [19:0]  send_id;
    wire [575:0] send_data;
    wire [3:0]   slice_hold;
    wire [3:0]   port_pop;
    wire [3:0]   port_accepted;
    wire [3:0]   port_dropped;
    wire [3:0]   port_busy;

    csched_suspend_port #(
        .IDS_PER_SLICE (IDS_PER_SLICE),
        .PORT          (0)
    ) u_port0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .cfg_enable  (cfg_enable),
        .scan_en     (scan_en),
        .susp_valid  (susp0_valid),
        .susp_ready  (susp0_ready),
        .susp_data   (susp0_data),
        .head_target (head_target[3:0]),
        .all_targets (head_target),
        .hold        (slice_hold),
        .pop         (port_pop[0]),
        .send_id     (send_id[4:0]),
        .send_data   (send_data[143:0]),
        .accepted    (port_accepted[0]),
        .dropped     (port_dropped[0]),
        .busy        (port_busy[0])
    );

    csched_suspend_port #(
        .IDS_PER_SLICE (IDS_PER_SLICE),
        .PORT          (1)
    ) u_port1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .cfg_enable  (cfg_enable),
        .scan_en     (scan_en),
        .susp_valid  (susp1_valid),
        .susp_ready  (susp1_ready),
        .susp_data   (susp1_data),
        .head_target (head_target[7:4]),
        .all_targets (head_target),
        .hold        (slice_hold),
        .pop         (port_pop[1]),
        .send_id     (send_id[9:5]),
        .send_data   (send_data[287:144]),
        .accepted    (port_accepted[1]),
        .dropped     (port_dropped[1]),
        .busy        (port_busy[1])
    );

    csched_suspend_port #(
        .IDS_PER_SLICE (IDS_PER_SLICE),
        .PORT          (2)
    ) u_port2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .cfg_enable  (cfg_enable),
        .scan_en     (scan_en),
        .susp_valid  (susp2_valid),
        .susp_ready  (susp2_ready),
        .susp_data   (susp2_data),
        .head_target (head_target[11:8]),
        .all_targets (head_target),
        .hold        (slice_hold),
        .pop         (port_pop[2]),
        .send_id     (send_id[14:10]),
        .send_data   (send_data[431:288]),
        .accepted    (port_accepted[2]),
        .dropped     (port_dropped[2]),
        .busy        (port_busy[2])
    );

    csched_suspend_port #(
        .IDS_PER_SLICE (IDS_PER_SLICE),
        .PORT          (3)
    ) u_port3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .cfg_enable  (cfg_enable),
        .scan_en     (scan_en),
        .susp_valid  (susp3_valid),
        .susp_ready  (susp3_ready),
        .susp_data   (susp3_data),
        .head_target (head_target[15:12]),
        .all_targets (head_target),
        .hold        (slice_hold),
        .pop         (port_pop[3]),
        .send_id     (send_id[19:15]),
        .send_data   (send_data[575:432]),
        .accepted    (port_accepted[3]),
        .dropped     (port_dropped[3]),
        .busy        (port_busy[3])
    );

    // The crossbar taps sit inside the slices, which read every port's head
    // target and, a cycle after the grant, its send register.
    // Slices, slice s in field s. Scan chains enter slice 3 from the pins and
    // pass west through the slices, and the flow adds the top's segments
    // after slice 0.
    wire [3:0]   pop_valid;
    wire [3:0]   pop_first;
    wire [3:0]   pop_last;
    wire [19:0]  pop_id;
    wire [23:0]  pop_size;
    wire [575:0] pop_data;
    wire [3:0]   slice_credit;
    wire [3:0]   slice_busy;
    wire [31:0]  slice_scan_out;

    csched_slice u_slice0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .push_target     (head_target),
        .push_id         (send_id),
        .push_data       (send_data),
        .push_hold       (slice_hold),
        .hold            (slice_hold[0]),
        .pop_valid       (pop_valid[0]),
        .pop_first       (pop_first[0]),
        .pop_last        (pop_last[0]),
        .pop_id          (pop_id[4:0]),
        .pop_size        (pop_size[5:0]),
        .pop_data        (pop_data[143:0]),
        .credit          (slice_credit[0]),
        .cfg_slice       (2'd0),
        .cfg_flush       (cfg_flush),
        .cfg_age_limit   (cfg_age_limit),
        .stat_busy       (slice_busy[0]),
        .mbist_start     (mbist_slice_start[0]),
        .mbist_select    (mbist_slice_select),
        .mbist_busy      (mbist_slice_busy[0]),
        .mbist_done      (mbist_slice_done[0]),
        .mbist_fail      (mbist_slice_fail[0]),
        .mbist_fail_addr (mbist_slice_fail_addr[7:0]),
        .scan_in         (slice_scan_out[15:8]),
        .scan_out        (slice_scan_out[7:0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode)
    );

    csched_slice u_slice1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .push_target     (head_target),
        .push_id         (send_id),
        .push_data       (send_data),
        .push_hold       (slice_hold),
        .hold            (slice_hold[1]),
        .pop_valid       (pop_valid[1]),
        .pop_first       (pop_first[1]),
        .pop_last        (pop_last[1]),
        .pop_id          (pop_id[9:5]),
        .pop_size        (pop_size[11:6]),
        .pop_data        (pop_data[287:144]),
        .credit          (slice_credit[1]),
        .cfg_slice       (2'd1),
        .cfg_flush       (cfg_flush),
        .cfg_age_limit   (cfg_age_limit),
        .stat_busy       (slice_busy[1]),
        .mbist_start     (mbist_slice_start[1]),
        .mbist_select    (mbist_slice_select),
        .mbist_busy      (mbist_slice_busy[1]),
        .mbist_done      (mbist_slice_done[1]),
        .mbist_fail      (mbist_slice_fail[1]),
        .mbist_fail_addr (mbist_slice_fail_addr[15:8]),
        .scan_in         (slice_scan_out[23:16]),
        .scan_out        (slice_scan_out[15:8]),
        .scan_en         (scan_en),
        .test_mode       (test_mode)
    );

    csched_slice u_slice2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .push_target     (head_target),
        .push_id         (send_id),
        .push_data       (send_data),
        .push_hold       (slice_hold),
        .hold            (slice_hold[2]),
        .pop_valid       (pop_valid[2]),
        .pop_first       (pop_first[2]),
        .pop_last        (pop_last[2]),
        .pop_id          (pop_id[14:10]),
        .pop_size        (pop_size[17:12]),
        .pop_data        (pop_data[431:288]),
        .credit          (slice_credit[2]),
        .cfg_slice       (2'd2),
        .cfg_flush       (cfg_flush),
        .cfg_age_limit   (cfg_age_limit),
        .stat_busy       (slice_busy[2]),
        .mbist_start     (mbist_slice_start[2]),
        .mbist_select    (mbist_slice_select),
        .mbist_busy      (mbist_slice_busy[2]),
        .mbist_done      (mbist_slice_done[2]),
        .mbist_fail      (mbist_slice_fail[2]),
        .mbist_fail_addr (mbist_slice_fail_addr[23:16]),
        .scan_in         (slice_scan_out[31:24]),
        .scan_out        (slice_scan_out[23:16]),
        .scan_en         (scan_en),
        .test_mode       (test_mode)
    );

    csched_slice u_slice3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .push_target     (head_target),
        .push_id         (send_id),
        .push_data       (send_data),
        .push_hold       (slice_hold),
        .hold            (slice_hold[3]),
        .pop_valid       (pop_valid[3]),
        .pop_first       (pop_first[3]),
        .pop_last        (pop_last[3]),
        .pop_id          (pop_id[19:15]),
        .pop_size        (pop_size[23:18]),
        .pop_data        (pop_data[575:432]),
        .credit          (slice_credit[3]),
        .cfg_slice       (2'd3),
        .cfg_flush       (cfg_flush),
        .cfg_age_limit   (cfg_age_limit),
        .stat_busy       (slice_busy[3]),
        .mbist_start     (mbist_slice_start[3]),
        .mbist_select    (mbist_slice_select),
        .mbist_busy      (mbist_slice_busy[3]),
        .mbist_done      (mbist_slice_done[3]),
        .mbist_fail      (mbist_slice_fail[3]),
        .mbist_fail_addr (mbist_slice_fail_addr[31:24]),
        .scan_in         (scan_in),
        .scan_out        (slice_scan_out[31:24]),
        .scan_en         (scan_en),
        .test_mode       (test_mode)
    );

    // Launch buses. Slice s reaches the writer through s stages, one in each
    // channel that its bus crosses, so every record of a wave keeps its
    // spacing and the group rotation stays collision free.
    wire [3:0]   arrive_valid;
    wire [3:0]   arrive_first;
    wire [3:0]   arrive_last;
    wire [19:0]  arrive_id;
    wire [23:0]  arrive_size;
    wire [575:0] arrive_data;
    wire [2:0]   relay_valid;
    wire [2:0]   relay_first;
    wire [2:0]   relay_last;
    wire [14:0]  relay_id;
    wire [17:0]  relay_size;
    wire [431:0] relay_data;

    assign arrive_valid[0] = pop_valid[0];
    assign arrive_first[0] = pop_first[0];
    assign arrive_last[0] = pop_last[0];
    assign arrive_id[4:0] = pop_id[4:0];
    assign arrive_size[5:0] = pop_size[5:0];
    assign arrive_data[143:0] = pop_data[143:0];

    csched_launch_stage u_bus1_stage0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (pop_valid[1]),
        .in_first  (pop_first[1]),
        .in_last   (pop_last[1]),
        .in_id     (pop_id[9:5]),
        .in_size   (pop_size[11:6]),
        .in_data   (pop_data[287:144]),
        .out_valid (arrive_valid[1]),
        .out_first (arrive_first[1]),
        .out_last  (arrive_last[1]),
        .out_id    (arrive_id[9:5]),
        .out_size  (arrive_size[11:6]),
        .out_data  (arrive_data[287:144])
    );

    csched_launch_stage u_bus2_stage0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (pop_valid[2]),
        .in_first  (pop_first[2]),
        .in_last   (pop_last[2]),
        .in_id     (pop_id[14:10]),
        .in_size   (pop_size[17:12]),
        .in_data   (pop_data[431:288]),
        .out_valid (relay_valid[0]),
        .out_first (relay_first[0]),
        .out_last  (relay_last[0]),
        .out_id    (relay_id[4:0]),
        .out_size  (relay_size[5:0]),
        .out_data  (relay_data[143:0])
    );

    csched_launch_stage u_bus2_stage1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (relay_valid[0]),
        .in_first  (relay_first[0]),
        .in_last   (relay_last[0]),
        .in_id     (relay_id[4:0]),
        .in_size   (relay_size[5:0]),
        .in_data   (relay_data[143:0]),
        .out_valid (arrive_valid[2]),
        .out_first (arrive_first[2]),
        .out_last  (arrive_last[2]),
        .out_id    (arrive_id[14:10]),
        .out_size  (arrive_size[17:12]),
        .out_data  (arrive_data[431:288])
    );

    csched_launch_stage u_bus3_stage0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (pop_valid[3]),
        .in_first  (pop_first[3]),
        .in_last   (pop_last[3]),
        .in_id     (pop_id[19:15]),
        .in_size   (pop_size[23:18]),
        .in_data   (pop_data[575:432]),
        .out_valid (relay_valid[1]),
        .out_first (relay_first[1]),
        .out_last  (relay_last[1]),
        .out_id    (relay_id[9:5]),
        .out_size  (relay_size[11:6]),
        .out_data  (relay_data[287:144])
    );

    csched_launch_stage u_bus3_stage1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (relay_valid[1]),
        .in_first  (relay_first[1]),
        .in_last   (relay_last[1]),
        .in_id     (relay_id[9:5]),
        .in_size   (relay_size[11:6]),
        .in_data   (relay_data[287:144]),
        .out_valid (relay_valid[2]),
        .out_first (relay_first[2]),
        .out_last  (relay_last[2]),
        .out_id    (relay_id[14:10]),
        .out_size  (relay_size[17:12]),
        .out_data  (relay_data[431:288])
    );

    csched_launch_stage u_bus3_stage2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (relay_valid[2]),
        .in_first  (relay_first[2]),
        .in_last   (relay_last[2]),
        .in_id     (relay_id[14:10]),
        .in_size   (relay_size[17:12]),
        .in_data   (relay_data[431:288]),
        .out_valid (arrive_valid[3]),
        .out_first (arrive_first[3]),
        .out_last  (arrive_last[3]),
        .out_id    (arrive_id[19:15]),
        .out_size  (arrive_size[23:18]),
        .out_data  (arrive_data[575:432])
    );

    // launch writer
    wire [3:0]   group_we;
    wire [23:0]  group_addr;
    wire [575:0] group_data;
    wire [7:0]   buffer_ready;
    wire [39:0]  buffer_id;
    wire [23:0]  buffer_last;
    wire [31:0]  buffer_tail;
    wire [7:0]   buffer_take;
    wire [7:0]   buffer_release;
    wire         writer_busy;

    csched_launch_writer u_writer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .arrive_valid    (arrive_valid),
        .arrive_first    (arrive_first),
        .arrive_last     (arrive_last),
        .arrive_id       (arrive_id),
        .arrive_size     (arrive_size),
        .arrive_data     (arrive_data),
        .group_we        (group_we),
        .group_addr      (group_addr),
        .group_data      (group_data),
        .buffer_ready    (buffer_ready),
        .buffer_id       (buffer_id),
        .buffer_last     (buffer_last),
        .buffer_tail     (buffer_tail),
        .buffer_take     (buffer_take),
        .buffer_release  (buffer_release),
        .busy            (writer_busy)
    );

    // Launch queue. Macro 3g + p holds bits [64p+63:64p] of the lane entries
    // of group g, and part 2 stores only the tag.
    wire         queue_re;
    wire [5:0]   queue_raddr;
    wire [767:0] lq_rdata;

    csched_sram_lq u_lq_g0_0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[0]),
        .waddr       (group_addr[5:0]),
        .wdata       (group_data[63:0]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[63:0]),
        .bist_active (mbist_lq_active[0]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g0_1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[0]),
        .waddr       (group_addr[5:0]),
        .wdata       (group_data[127:64]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[127:64]),
        .bist_active (mbist_lq_active[1]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g0_2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[0]),
        .waddr       (group_addr[5:0]),
        .wdata       ({48'd0, group_data[143:128]}),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[191:128]),
        .bist_active (mbist_lq_active[2]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g1_0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[1]),
        .waddr       (group_addr[11:6]),
        .wdata       (group_data[207:144]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[255:192]),
        .bist_active (mbist_lq_active[3]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g1_1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[1]),
        .waddr       (group_addr[11:6]),
        .wdata       (group_data[271:208]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[319:256]),
        .bist_active (mbist_lq_active[4]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g1_2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[1]),
        .waddr       (group_addr[11:6]),
        .wdata       ({48'd0, group_data[287:272]}),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[383:320]),
        .bist_active (mbist_lq_active[5]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g2_0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[2]),
        .waddr       (group_addr[17:12]),
        .wdata       (group_data[351:288]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[447:384]),
        .bist_active (mbist_lq_active[6]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g2_1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[2]),
        .waddr       (group_addr[17:12]),
        .wdata       (group_data[415:352]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[511:448]),
        .bist_active (mbist_lq_active[7]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g2_2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[2]),
        .waddr       (group_addr[17:12]),
        .wdata       ({48'd0, group_data[431:416]}),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[575:512]),
        .bist_active (mbist_lq_active[8]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g3_0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[3]),
        .waddr       (group_addr[23:18]),
        .wdata       (group_data[495:432]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[639:576]),
        .bist_active (mbist_lq_active[9]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g3_1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[3]),
        .waddr       (group_addr[23:18]),
        .wdata       (group_data[559:496]),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[703:640]),
        .bist_active (mbist_lq_active[10]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    csched_sram_lq u_lq_g3_2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .we          (group_we[3]),
        .waddr       (group_addr[23:18]),
        .wdata       ({48'd0, group_data[575:560]}),
        .re          (queue_re),
        .raddr       (queue_raddr),
        .rdata       (lq_rdata[767:704]),
        .bist_active (mbist_lq_active[11]),
        .bist_we     (mbist_top_we),
        .bist_re     (mbist_top_re),
        .bist_addr   (mbist_top_addr[5:0]),
        .bist_wdata  (mbist_top_wdata)
    );

    wire [575:0] queue_rdata;

    assign queue_rdata[143:0] = {lq_rdata[143:128], lq_rdata[127:0]};
    assign queue_rdata[287:144] = {lq_rdata[335:320], lq_rdata[319:192]};
    assign queue_rdata[431:288] = {lq_rdata[527:512], lq_rdata[511:384]};
    assign queue_rdata[575:432] = {lq_rdata[719:704], lq_rdata[703:576]};

    // wave arbiter and launch reader
    wire        table_ce;
    wire        table_we;
    wire [6:0]  table_addr;
    wire [63:0] table_wdata;
    wire        reader_busy;

    csched_launch_reader u_reader (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .buffer_ready      (buffer_ready),
        .buffer_id         (buffer_id),
        .buffer_last       (buffer_last),
        .buffer_tail       (buffer_tail),
        .buffer_take       (buffer_take),
        .buffer_release    (buffer_release),
        .credit            (slice_credit),
        .queue_re          (queue_re),
        .queue_raddr       (queue_raddr),
        .queue_rdata       (queue_rdata),
        .table_ce          (table_ce),
        .table_we          (table_we),
        .table_addr        (table_addr),
        .table_wdata       (table_wdata),
        .table_rdata       (desc_rdata),
        .desc_req          (desc_req),
        .desc_write        (desc_write),
        .desc_index        (desc_index),
        .desc_wdata        (desc_wdata),
        .desc_done         (desc_done),
        .launch_valid      (launch_valid),
        .launch_ready      (launch_ready),
        .launch_first      (launch_first),
        .launch_last       (launch_last),
        .launch_id         (launch_id),
        .launch_desc       (launch_desc),
        .launch_lane_valid (launch_lane_valid),
        .launch_lanes      (launch_lanes),
        .wave_sent         (count_wave),
        .busy              (reader_busy)
    );

    // descriptor table
    csched_sram_desc u_desc (
        .clk         (clk),
        .scan_en     (scan_en),
        .ce          (table_ce),
        .we          (table_we),
        .addr        (table_addr),
        .wdata       (table_wdata),
        .rdata       (desc_rdata),
        .bist_active (mbist_desc_active),
        .bist_ce     (mbist_top_ce),
        .bist_we     (mbist_top_we),
        .bist_addr   (mbist_top_addr),
        .bist_wdata  (mbist_top_wdata)
    );

    // read data of the macro under test
    integer macro;

    always @(*) begin
        mbist_top_rdata = {64{mbist_desc_active}} & desc_rdata;
        for (macro = 0; macro < 12; macro = macro + 1)
            mbist_top_rdata = mbist_top_rdata | ({64{mbist_lq_active[macro]}} & lq_rdata[64 * macro +: 64]);
    end

    // Status and counter events. The ports register their accept and drop
    // events next to the pins, and the sums are registered here because the
    // control block sits at the far end of the strip. A port's busy covers
    // its send register, and a slice's busy covers its tap select.
    reg       busy_q;
    reg [2:0] records_q;
    reg [2:0] range_errors_q;

    wire held = (|slice_busy) | (|port_busy) | (|relay_valid) | (|arrive_valid)
              | writer_busy | reader_busy;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy_q <= 1'b0;
            records_q <= 3'd0;
            range_errors_q <= 3'd0;
        end else begin
            busy_q <= held;
            records_q <= {2'd0, port_accepted[0]} + {2'd0, port_accepted[1]}
                       + {2'd0, port_accepted[2]} + {2'd0, port_accepted[3]};
            range_errors_q <= {2'd0, port_dropped[0]} + {2'd0, port_dropped[1]}
                            + {2'd0, port_dropped[2]} + {2'd0, port_dropped[3]};
        end
    end

    assign stat_busy = busy_q;
    assign count_records = records_q;
    assign count_range_errors = range_errors_q;

`ifndef SYNTHESIS
`ifndef FUNCTIONAL
    // The ports' arbiter copies must pop exactly what the slices' taps
    // select, and no port may be selected by two slices. A pop in one cycle
    // shows as a select bit in the next. The check arms at the first reset.
    // It reaches into the slices' taps, so it is left out where the slices
    // are netlists, which are built with the kit's cell models (FUNCTIONAL).
    reg       xbar_check_armed;
    reg [3:0] pop_q;

    wire [3:0] select0 = u_slice0.u_tap.select_q;
    wire [3:0] select1 = u_slice1.u_tap.select_q;
    wire [3:0] select2 = u_slice2.u_tap.select_q;
    wire [3:0] select3 = u_slice3.u_tap.select_q;
    wire [3:0] selected = select0 | select1 | select2 | select3;
    wire [3:0] selected_twice = (select0 & select1) | (select0 & select2) | (select0 & select3)
                              | (select1 & select2) | (select1 & select3) | (select2 & select3);

    initial xbar_check_armed = 1'b0;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            xbar_check_armed <= 1'b1;
            pop_q <= 4'd0;
        end else begin
            pop_q <= port_pop;
        end
    end

    assert property (@(posedge clk) disable iff (!core_rst_n || !xbar_check_armed)
                     selected == pop_q)
        else $error("crossbar copies disagree: ports popped %b, taps selected %b", pop_q, selected);

    assert property (@(posedge clk) disable iff (!core_rst_n || !xbar_check_armed)
                     selected_twice == 4'd0)
        else $error("crossbar ports %b selected by two slices", selected_twice);
`endif
`endif

    // Scan chains are stitched by the flow, which ends each chain at a top
    // flop next to its pin.
    assign scan_out = 8'd0;

endmodule
