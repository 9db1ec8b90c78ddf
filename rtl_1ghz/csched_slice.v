// Slice queue manager: 512 records in per-ID lists, popped as waves.
// Each list is linked from its newest record back to older ones, so a push
// writes only the new record's own link and state words. Records sit in two
// banks of single-port SRAMs, and a push always takes the bank that the pop
// walker does not read, so one record can enter and one leave in every cycle.
module csched_slice #(
    parameter IDS_PER_SLICE = 32
) (
    input  wire         clk,
    input  wire         rst_n,

    // port head targets, send registers and hold bits of all slices, port k
    // in field k
    input  wire [15:0]  push_target,
    input  wire [19:0]  push_id,
    input  wire [575:0] push_data,
    input  wire [3:0]   push_hold,
    output wire         hold,

    // waves out
    output wire         pop_valid,
    output wire         pop_first,
    output wire         pop_last,
    output wire [4:0]   pop_id,
    output wire [5:0]   pop_size,
    output wire [143:0] pop_data,
    input  wire         credit,

    // control and status
    input  wire [1:0]   cfg_slice,
    input  wire         cfg_flush,
    input  wire [14:0]  cfg_age_limit,
    output wire         stat_busy,

    // memory BIST
    input  wire         mbist_start,
    input  wire [1:0]   mbist_select,
    output wire         mbist_busy,
    output wire         mbist_done,
    output wire         mbist_fail,
    output wire [7:0]   mbist_fail_addr,

    // scan
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         scan_en,
    input  wire         test_mode
);

    // The free count falls at the take. When it is read, up to five records
    // that it does not show can still arrive: one in the state stage, one in
    // the slice input register (the link stage), one in a send register, one
    // granted in this cycle and one in the next, before the arbiters see hold.
    // Two more are kept, one for the lag of a slot handed back to the free
    // search and one in hand, so hold rises below seven.
    localparam HOLD_RESERVE = 7;

    // Storage pressure starts the fullest list below 48 free records in either
    // bank. Lower levels give longer waves but let hold rise at full push rate.
    localparam DRAIN_LEVEL = 48;

    // The configuration comes from the far end of the strip, so it is
    // registered at the pins and acts one cycle later.
    reg         flush_q;
    reg  [14:0] age_limit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_q <= 1'b0;
            age_limit_q <= 15'd0;
        end else begin
            flush_q <= cfg_flush;
            age_limit_q <= cfg_age_limit;
        end
    end

    // crossbar tap
    wire         push_valid;
    wire [4:0]   record_id;
    wire [143:0] record_data;

    csched_xbar_tap u_tap (
        .clk         (clk),
        .rst_n       (rst_n),
        .slice       (cfg_slice),
        .head_target (push_target),
        .send_id     (push_id),
        .send_data   (push_data),
        .hold        (push_hold),
        .push_valid  (push_valid),
        .push_id     (record_id),
        .push_data   (record_data)
    );

    // push pipeline
    wire         stage_valid;
    wire [4:0]   stage_id;
    wire [8:0]   list_head;
    wire [31:0]  link_word;
    wire         push_bank;
    wire         commit_valid;
    wire [4:0]   commit_id;
    wire         commit_bank;
    wire [127:0] commit_value;
    wire [8:0]   commit_record;

    csched_slice_push u_push (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push_valid    (push_valid),
        .push_id       (record_id),
        .push_data     (record_data),
        .stage_valid   (stage_valid),
        .stage_id      (stage_id),
        .list_head     (list_head),
        .link_word     (link_word),
        .push_bank     (push_bank),
        .commit_valid  (commit_valid),
        .commit_id     (commit_id),
        .commit_bank   (commit_bank),
        .commit_value  (commit_value),
        .commit_record (commit_record)
    );

    // free records
    wire       read_valid;
    wire [8:0] read_addr;
    wire [7:0] free_slot0;
    wire [7:0] free_slot1;
    wire [7:0] taken_slot0;
    wire [7:0] taken_slot1;
    wire [8:0] free_count0;
    wire [8:0] free_count1;

    csched_slice_free u_free0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .taken         (commit_valid & ~commit_bank),
        .release_valid (read_valid & ~read_addr[8]),
        .release_slot  (read_addr[7:0]),
        .slot          (free_slot0),
        .taken_slot    (taken_slot0),
        .free_count    (free_count0)
    );

    csched_slice_free u_free1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .taken         (commit_valid & commit_bank),
        .release_valid (read_valid & read_addr[8]),
        .release_slot  (read_addr[7:0]),
        .slot          (free_slot1),
        .taken_slot    (taken_slot1),
        .free_count    (free_count1)
    );

    wire [7:0] commit_slot = commit_bank ? taken_slot1 : taken_slot0;

    assign commit_record = {commit_bank, commit_slot};

    wire balance_bank = free_count1 > free_count0;

    // list table
    wire       close_valid;
    wire [4:0] take_id;
    wire [8:0] take_head;
    wire [4:0] take_count;
    wire       take_valid;
    wire       aged_valid;
    wire [4:0] aged_id;
    wire       fullest_valid;
    wire [4:0] fullest_id;
    wire       flush_valid;
    wire [4:0] flush_id;
    wire [4:0] probe_id;
    wire       probe_hit;

    csched_slice_table #(
        .IDS (IDS_PER_SLICE)
    ) u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_age_limit (age_limit_q),
        .cfg_flush     (flush_q),
        .push_id       (stage_id),
        .push_head     (list_head),
        .commit_valid  (commit_valid),
        .commit_id     (commit_id),
        .commit_record (commit_record),
        .close_valid   (close_valid),
        .take_id       (take_id),
        .take_head     (take_head),
        .take_count    (take_count),
        .take_valid    (take_valid),
        .aged_valid    (aged_valid),
        .aged_id       (aged_id),
        .fullest_valid (fullest_valid),
        .fullest_id    (fullest_id),
        .flush_valid   (flush_valid),
        .flush_id      (flush_id),
        .probe_id      (probe_id),
        .probe_hit     (probe_hit)
    );

    // full lists
    wire       full_valid;
    wire [4:0] full_id;
    wire [8:0] full_head;
    wire       full_take;

    csched_slice_list_fifo u_full (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (close_valid),
        .write_id    (commit_id),
        .write_head  (commit_record),
        .read_valid  (full_take),
        .out_valid   (full_valid),
        .out_id      (full_id),
        .out_head    (full_head),
        .probe_id    (probe_id),
        .probe_hit   (probe_hit)
    );

    // wave former
    reg        hold_q;
    wire [5:0] read_count;
    wire       wave_start;
    wire       next_valid;
    wire [4:0] next_id;
    wire [8:0] next_head;
    wire [5:0] next_size;

    wire drain = (free_count0 < DRAIN_LEVEL) | (free_count1 < DRAIN_LEVEL) | (hold_q & ~read_valid);

    csched_slice_former u_former (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_valid    (read_valid),
        .read_count    (read_count),
        .wave_start    (wave_start),
        .drain         (drain),
        .full_valid    (full_valid),
        .full_id       (full_id),
        .full_head     (full_head),
        .full_take     (full_take),
        .aged_valid    (aged_valid),
        .aged_id       (aged_id),
        .fullest_valid (fullest_valid),
        .fullest_id    (fullest_id),
        .flush_valid   (flush_valid),
        .flush_id      (flush_id),
        .take_id       (take_id),
        .take_head     (take_head),
        .take_count    (take_count),
        .take_valid    (take_valid),
        .next_valid    (next_valid),
        .next_id       (next_id),
        .next_head     (next_head),
        .next_size     (next_size)
    );

    // walker and bank steering
    wire         link0_ce;
    wire         link0_we;
    wire [7:0]   link0_addr;
    wire         link1_ce;
    wire         link1_we;
    wire [7:0]   link1_addr;
    wire [31:0]  link_wdata;
    wire [31:0]  link0_rdata;
    wire [31:0]  link1_rdata;
    wire         state0_ce;
    wire         state0_we;
    wire [7:0]   state0_addr;
    wire         state1_ce;
    wire         state1_we;
    wire [7:0]   state1_addr;
    wire [127:0] state_wdata;
    wire [127:0] state0_rdata;
    wire [127:0] state1_rdata;
    wire         read_first;
    wire         read_last;
    wire [4:0]   read_id;
    wire [5:0]   read_size;
    wire [15:0]  read_tag;

    csched_slice_walker u_walker (
        .clk          (clk),
        .rst_n        (rst_n),
        .next_valid   (next_valid),
        .next_id      (next_id),
        .next_head    (next_head),
        .next_size    (next_size),
        .wave_start   (wave_start),
        .credit       (credit),
        .push_valid   (stage_valid),
        .push_word    (link_word),
        .balance_bank (balance_bank),
        .free_slot0   (free_slot0),
        .free_slot1   (free_slot1),
        .push_bank    (push_bank),
        .commit_valid (commit_valid),
        .commit_bank  (commit_bank),
        .commit_slot  (commit_slot),
        .commit_value (commit_value),
        .link0_ce     (link0_ce),
        .link0_we     (link0_we),
        .link0_addr   (link0_addr),
        .link1_ce     (link1_ce),
        .link1_we     (link1_we),
        .link1_addr   (link1_addr),
        .link_wdata   (link_wdata),
        .link0_rdata  (link0_rdata),
        .link1_rdata  (link1_rdata),
        .state0_ce    (state0_ce),
        .state0_we    (state0_we),
        .state0_addr  (state0_addr),
        .state1_ce    (state1_ce),
        .state1_we    (state1_we),
        .state1_addr  (state1_addr),
        .state_wdata  (state_wdata),
        .read_valid   (read_valid),
        .read_first   (read_first),
        .read_last    (read_last),
        .read_id      (read_id),
        .read_size    (read_size),
        .read_count   (read_count),
        .read_addr    (read_addr),
        .read_tag     (read_tag)
    );

    // memory BIST
    // The select is registered, as it is held through a run and may change with
    // the start pulse at the latest, so the collars' select does not come from a pin.
    reg  [1:0]   bist_select;

    always @(posedge clk) begin
        if (!rst_n)
            bist_select <= 2'd0;
        else
            bist_select <= mbist_select;
    end

    wire         march_ce;
    wire         march_we;
    wire [7:0]   march_addr;
    wire [127:0] march_wdata;
    wire         march_busy;
    reg  [127:0] march_rdata;

    wire [127:0] march_mask = bist_select[1] ? {96'd0, {32{1'b1}}} : {128{1'b1}};

    always @(*) begin
        case (bist_select)
            2'd0: march_rdata = state0_rdata;
            2'd1: march_rdata = state1_rdata;
            2'd2: march_rdata = {96'd0, link0_rdata};
            default: march_rdata = {96'd0, link1_rdata};
        endcase
    end

    csched_march #(
        .ADDR_BITS (8),
        .DATA_BITS (128)
    ) u_march (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mbist_start),
        .last_addr    (8'd255),
        .compare_mask (march_mask),
        .mem_ce       (march_ce),
        .mem_we       (march_we),
        .mem_re       (),
        .mem_addr     (march_addr),
        .mem_wdata    (march_wdata),
        .mem_rdata    (march_rdata),
        .busy         (march_busy),
        .done         (mbist_done),
        .fail         (mbist_fail),
        .fail_addr    (mbist_fail_addr)
    );

    assign mbist_busy = march_busy;

    // SRAMs
    csched_sram_state u_state0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .ce          (state0_ce),
        .we          (state0_we),
        .addr        (state0_addr),
        .wdata       (state_wdata),
        .rdata       (state0_rdata),
        .bist_active (march_busy & (bist_select == 2'd0)),
        .bist_ce     (march_ce),
        .bist_we     (march_we),
        .bist_addr   (march_addr),
        .bist_wdata  (march_wdata)
    );

    csched_sram_state u_state1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .ce          (state1_ce),
        .we          (state1_we),
        .addr        (state1_addr),
        .wdata       (state_wdata),
        .rdata       (state1_rdata),
        .bist_active (march_busy & (bist_select == 2'd1)),
        .bist_ce     (march_ce),
        .bist_we     (march_we),
        .bist_addr   (march_addr),
        .bist_wdata  (march_wdata)
    );

    csched_sram_link u_link0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .ce          (link0_ce),
        .we          (link0_we),
        .addr        (link0_addr),
        .wdata       (link_wdata),
        .rdata       (link0_rdata),
        .bist_active (march_busy & (bist_select == 2'd2)),
        .bist_ce     (march_ce),
        .bist_we     (march_we),
        .bist_addr   (march_addr),
        .bist_wdata  (march_wdata[31:0])
    );

    csched_sram_link u_link1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .ce          (link1_ce),
        .we          (link1_we),
        .addr        (link1_addr),
        .wdata       (link_wdata),
        .rdata       (link1_rdata),
        .bist_active (march_busy & (bist_select == 2'd3)),
        .bist_ce     (march_ce),
        .bist_we     (march_we),
        .bist_addr   (march_addr),
        .bist_wdata  (march_wdata[31:0])
    );

    // pop output
    wire pop_busy;

    csched_slice_pop u_pop (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_valid   (read_valid),
        .read_first   (read_first),
        .read_last    (read_last),
        .read_id      (read_id),
        .read_size    (read_size),
        .read_bank    (read_addr[8]),
        .read_tag     (read_tag),
        .state0_rdata (state0_rdata),
        .state1_rdata (state1_rdata),
        .pop_valid    (pop_valid),
        .pop_first    (pop_first),
        .pop_last     (pop_last),
        .pop_id       (pop_id),
        .pop_size     (pop_size),
        .pop_data     (pop_data),
        .busy         (pop_busy)
    );

    // hold
    always @(posedge clk) begin
        if (!rst_n)
            hold_q <= 1'b1;
        else
            hold_q <= (free_count0 < HOLD_RESERVE) | (free_count1 < HOLD_RESERVE);
    end

    assign hold = hold_q;

`ifndef SYNTHESIS
    // With hold up, while the walker neither pops a wave nor holds one picked,
    // the former must pick a list, or a slice held by one short bank stops for
    // good. Its pick is registered and its fullest-list candidate trails the
    // table by a cycle, so the stall lasts two cycles at most. The check arms
    // at the first reset, because gate-level runs start from random state.
    localparam PICK_LATENCY = 2;

    wire      pick_stalled = hold_q & ~read_valid & ~next_valid;
    reg       pick_check_armed;
    reg [1:0] pick_stall_cycles;

    initial pick_check_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_check_armed <= 1'b1;
            pick_stall_cycles <= 2'd0;
        end else if (pick_stalled) begin
            if (pick_stall_cycles != 2'd3)
                pick_stall_cycles <= pick_stall_cycles + 2'd1;
        end else begin
            pick_stall_cycles <= 2'd0;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !pick_check_armed)
                     pick_stall_cycles <= PICK_LATENCY)
        else $error("hold is up with the walker idle and no list picked for more than %0d cycles",
                    PICK_LATENCY);
`endif

    // busy
    reg busy_q;

    wire holds_records = (free_count0 != 9'd256) | (free_count1 != 9'd256);
    wire moving = push_valid | stage_valid | commit_valid | next_valid | read_valid | pop_busy;

    always @(posedge clk) begin
        if (!rst_n)
            busy_q <= 1'b0;
        else
            busy_q <= holds_records | moving;
    end

    assign stat_busy = busy_q;

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
