// Per-ID list table with the candidates for the wave former.
// Each open list keeps its head (the newest record), its count and the arrival
// time of its oldest record. A list closes into the full-list FIFO when its
// 32nd record commits, and a take by the former empties the entry. The table
// also offers three candidates: an over-age list found by a scan of one ID per
// cycle, the fullest list, and the next list marked by a flush.
module csched_slice_table #(
    parameter IDS = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [14:0] cfg_age_limit,
    input  wire        cfg_flush,

    // head for the link stage
    input  wire [4:0]  push_id,
    output wire [8:0]  push_head,

    // commit of a record
    input  wire        commit_valid,
    input  wire [4:0]  commit_id,
    input  wire [8:0]  commit_record,
    output wire        close_valid,

    // take of an open list
    input  wire [4:0]  take_id,
    output wire [8:0]  take_head,
    output wire [4:0]  take_count,
    input  wire        take_valid,

    // candidates
    output wire        aged_valid,
    output wire [4:0]  aged_id,
    output wire        fullest_valid,
    output wire [4:0]  fullest_id,
    output wire        flush_valid,
    output wire [4:0]  flush_id,

    // full lists waiting, by ID
    output wire [4:0]  probe_id,
    input  wire        probe_hit
);

    localparam [4:0] LAST_ID = IDS[4:0] - 5'd1;

    reg  [15:0]       now;
    wire [9*IDS-1:0]  heads;
    wire [5*IDS-1:0]  counts;
    wire [16*IDS-1:0] starts;
    wire [IDS-1:0]    old;
    wire [IDS-1:0]    flush_mask;
    reg  [4:0]        scan_id;
    reg               fullest_valid_q;
    reg  [4:0]        fullest_id_q;
    reg               flush_any_q;
    reg  [4:0]        flush_id_q;

    // time base
    always @(posedge clk) begin
        if (!rst_n)
            now <= 16'd0;
        else
            now <= now + 16'd1;
    end

    // read ports
    assign push_head = heads[9 * push_id +: 9];
    assign take_head = heads[9 * take_id +: 9];
    assign take_count = counts[5 * take_id +: 5];

    // commit and close
    wire [4:0] commit_count = counts[5 * commit_id +: 5];
    wire       commit_taken = take_valid & (take_id == commit_id);
    wire       commit_full = commit_count == 5'd31;
    wire       commit_start = commit_taken | (commit_count == 5'd0);

    assign close_valid = commit_valid & commit_full & ~commit_taken;

    wire [4:0] commit_next = commit_taken ? 5'd1 : commit_count + 5'd1;

    // over-age scan
    wire [4:0]  scan_count = counts[5 * scan_id +: 5];
    wire [15:0] scan_wait = now - starts[16 * scan_id +: 16];
    wire        scan_reset = (take_valid & (take_id == scan_id)) | (close_valid & (commit_id == scan_id));
    wire        scan_live = (scan_count != 5'd0) & ~scan_reset;
    wire        scan_aged = old[scan_id] | (scan_wait > {1'b0, cfg_age_limit});
    wire [15:0] scan_age = old[scan_id] ? 16'hffff : scan_wait;

    // Waits of 2^15 cycles or more are kept in a flag, because the 16-bit
    // difference would wrap after 2^16. The scan visits every ID well inside that.
    wire scan_old = scan_live & scan_wait[15];

    assign probe_id = scan_id;

    always @(posedge clk) begin
        if (!rst_n)
            scan_id <= 5'd0;
        else if (scan_id == LAST_ID)
            scan_id <= 5'd0;
        else
            scan_id <= scan_id + 5'd1;
    end

    // entries
    genvar id;
    generate
        for (id = 0; id < IDS; id = id + 1) begin : g_entry
            reg [8:0]  head;
            reg [4:0]  count;
            reg [15:0] start;
            reg        over;
            reg        flush;

            wire commit_hit = commit_valid & (commit_id == id);
            wire take_hit = take_valid & (take_id == id);
            wire close_hit = close_valid & (commit_id == id);
            wire scan_hit = scan_old & (scan_id == id);

            always @(posedge clk) begin
                if (commit_hit)
                    head <= commit_record;
                if (commit_hit & commit_start)
                    start <= now;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 5'd0;
                else if (commit_hit)
                    count <= close_valid ? 5'd0 : commit_next;
                else if (take_hit)
                    count <= 5'd0;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    over <= 1'b0;
                else if (take_hit | close_hit)
                    over <= 1'b0;
                else if (scan_hit)
                    over <= 1'b1;
            end

            // flush marks
            always @(posedge clk) begin
                if (!rst_n)
                    flush <= 1'b0;
                else if (take_hit | close_hit)
                    flush <= 1'b0;
                else if (cfg_flush & (count != 5'd0))
                    flush <= 1'b1;
            end

            assign heads[9 * id +: 9] = head;
            assign counts[5 * id +: 5] = count;
            assign starts[16 * id +: 16] = start;
            assign old[id] = over;
            assign flush_mask[id] = flush;
        end
    endgenerate

    // Over-age candidates. Three slots hold the oldest lists that the scan has
    // found over age, oldest first, and the first is offered while it is over
    // the limit in force. A list found by the scan goes in behind the slots
    // that are older, and the youngest drops out when the slots are full.
    localparam SLOTS = 3;
    localparam [5:0] ROUND = IDS + 1;

    reg  [SLOTS-1:0]    slot_valid;
    reg  [5*SLOTS-1:0]  slot_id;
    reg  [16*SLOTS-1:0] slot_age;
    reg  [SLOTS-1:0]    slot_over;
    reg  [SLOTS-1:0]    slot_gone;
    reg  [SLOTS-1:0]    slot_ahead;
    reg  [16*SLOTS-1:0] slot_age_next;
    reg  [SLOTS-1:0]    slot_over_next;
    reg                 scan_listed;
    integer             slot;

    always @(*) begin
        scan_listed = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            slot_gone[slot] = slot_valid[slot] &
                              ((take_valid & (take_id == slot_id[5 * slot +: 5])) |
                               (close_valid & (commit_id == slot_id[5 * slot +: 5])));
            slot_ahead[slot] = slot_age[16 * slot +: 16] >= scan_age;
            slot_age_next[16 * slot +: 16] = slot_age[16 * slot + 15] ? slot_age[16 * slot +: 16] :
                                             slot_age[16 * slot +: 16] + 16'd1;
            slot_over_next[slot] = slot_age[16 * slot + 15] | (slot_age[16 * slot +: 16] >= {1'b0, cfg_age_limit});
            scan_listed = scan_listed | (slot_valid[slot] & (slot_id[5 * slot +: 5] == scan_id));
        end
    end

    // Ages count from the next cycle on, as the slots' own ages do.
    wire        scan_insert = scan_live & scan_aged & ~probe_hit & ~scan_listed;
    wire [15:0] scan_age_next = scan_age[15] ? scan_age : scan_age + 16'd1;

    // Kept slots older than the scanned list, then the scanned list, then the
    // rest. Each goes to the place given by the kept slots ahead of it, and
    // what lands past the last slot drops out.
    wire [SLOTS-1:0] slot_kept = slot_valid & ~slot_gone;
    wire [SLOTS-1:0] slot_behind = slot_kept & ~slot_ahead & {SLOTS{scan_insert}};
    wire [1:0]       place_0 = {1'b0, slot_behind[0]};
    wire [1:0]       place_1 = {1'b0, slot_kept[0]} + {1'b0, slot_behind[1]};
    wire [1:0]       place_2 = {1'b0, slot_kept[0]} + {1'b0, slot_kept[1]} + {1'b0, slot_behind[2]};
    wire [1:0]       place_new = {1'b0, slot_kept[0] & slot_ahead[0]} + {1'b0, slot_kept[1] & slot_ahead[1]} +
                                 {1'b0, slot_kept[2] & slot_ahead[2]};

    wire [SLOTS-1:0]    merge_valid;
    wire [5*SLOTS-1:0]  merge_id;
    wire [16*SLOTS-1:0] merge_age;
    wire [SLOTS-1:0]    merge_over;

    genvar place;
    generate
        for (place = 0; place < SLOTS; place = place + 1) begin : g_merge
            wire from_0 = slot_kept[0] & (place_0 == place);
            wire from_1 = slot_kept[1] & (place_1 == place);
            wire from_2 = slot_kept[2] & (place_2 == place);
            wire from_new = scan_insert & (place_new == place);

            assign merge_valid[place] = from_0 | from_1 | from_2 | from_new;
            assign merge_id[5 * place +: 5] = ({5{from_0}} & slot_id[4:0]) | ({5{from_1}} & slot_id[9:5]) |
                                              ({5{from_2}} & slot_id[14:10]) | ({5{from_new}} & scan_id);
            assign merge_age[16 * place +: 16] = ({16{from_0}} & slot_age_next[15:0]) |
                                                 ({16{from_1}} & slot_age_next[31:16]) |
                                                 ({16{from_2}} & slot_age_next[47:32]) |
                                                 ({16{from_new}} & scan_age_next);
            assign merge_over[place] = (from_0 & slot_over_next[0]) | (from_1 & slot_over_next[1]) |
                                       (from_2 & slot_over_next[2]) | from_new;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= {SLOTS{1'b0}};
            slot_id <= {5 * SLOTS{1'b0}};
            slot_over <= {SLOTS{1'b0}};
        end else begin
            slot_valid <= merge_valid;
            slot_id <= merge_id;
            slot_over <= merge_over;
        end
    end

    always @(posedge clk) begin
        slot_age <= merge_age;
    end

    // When a slot empties, lists that the scan passed over while the slots
    // were full may be older than those that fill it, until a whole round has
    // compared every ID. One timer runs for each removal of the last round,
    // in order of expiry, and the first slot is offered while one is idle.
    reg  [6*SLOTS-1:0] round_timer;
    reg  [6*SLOTS-1:0] round_left;
    wire [1:0]         removals = {1'b0, slot_gone[0]} + {1'b0, slot_gone[1]} + {1'b0, slot_gone[2]};

    integer timer;

    always @(*) begin
        for (timer = 0; timer < SLOTS; timer = timer + 1)
            round_left[6 * timer +: 6] = (round_timer[6 * timer +: 6] == 6'd0) ? 6'd0 : round_timer[6 * timer +: 6] - 6'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            round_timer <= {6 * SLOTS{1'b0}};
        else if (removals == 2'd0)
            round_timer <= round_left;
        else if (removals == 2'd1)
            round_timer <= {ROUND, round_left[17:6]};
        else
            round_timer <= {ROUND, ROUND, round_left[17:12]};
    end

    assign aged_valid = slot_valid[0] & slot_over[0] & (round_timer[5:0] == 6'd0);
    assign aged_id = slot_id[4:0];

    // fullest list, by a tree of 63 nodes with the IDs at the leaves
    wire [5*63-1:0] node_count;
    wire [5*63-1:0] node_id;

    genvar node;
    generate
        for (node = 0; node < 32; node = node + 1) begin : g_leaf
            if (node < IDS) begin : g_used
                assign node_count[5 * (node + 31) +: 5] = counts[5 * node +: 5];
            end else begin : g_unused
                assign node_count[5 * (node + 31) +: 5] = 5'd0;
            end
            assign node_id[5 * (node + 31) +: 5] = node;
        end
        for (node = 0; node < 31; node = node + 1) begin : g_node
            wire [4:0] left_count = node_count[5 * (2 * node + 1) +: 5];
            wire [4:0] right_count = node_count[5 * (2 * node + 2) +: 5];
            wire       right_wins = right_count > left_count;
            assign node_count[5 * node +: 5] = right_wins ? right_count : left_count;
            assign node_id[5 * node +: 5] = right_wins ? node_id[5 * (2 * node + 2) +: 5] : node_id[5 * (2 * node + 1) +: 5];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fullest_valid_q <= 1'b0;
            fullest_id_q <= 5'd0;
        end else begin
            fullest_valid_q <= node_count[4:0] != 5'd0;
            fullest_id_q <= node_id[4:0];
        end
    end

    assign fullest_valid = fullest_valid_q;
    assign fullest_id = fullest_id_q;

    // next flushed list, lowest ID first
    reg [4:0] flush_lowest;
    integer   index;

    always @(*) begin
        flush_lowest = 5'd0;
        for (index = IDS - 1; index >= 0; index = index - 1) begin
            if (flush_mask[index])
                flush_lowest = index[4:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_any_q <= 1'b0;
            flush_id_q <= 5'd0;
        end else begin
            flush_any_q <= |flush_mask;
            flush_id_q <= flush_lowest;
        end
    end

    assign flush_valid = flush_any_q & flush_mask[flush_id_q];
    assign flush_id = flush_id_q;

endmodule
