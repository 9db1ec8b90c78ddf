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

    // Sums and comparisons on the scan's path are written as prefix trees,
    // because ripple forms put 16 carry stages into one cycle.
    function [15:0] sum16;
        input [15:0] a;
        input [15:0] b;
        input        carry_in;
        reg   [15:0] generate_bits;
        reg   [15:0] propagate_bits;
        reg   [15:0] half;
        integer      span;
        integer      position;
        begin
            half = a ^ b;
            generate_bits = a & b;
            propagate_bits = half;
            generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 16; span = span * 2) begin
                for (position = 15; position >= span; position = position - 1) begin
                    generate_bits[position] = generate_bits[position] |
                                              (propagate_bits[position] & generate_bits[position - span]);
                    propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
                end
            end
            sum16 = half ^ {generate_bits[14:0], carry_in};
        end
    endfunction

    function greater16;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] above;
        reg   [15:0] equal;
        integer      span;
        integer      position;
        begin
            above = a & ~b;
            equal = ~(a ^ b);
            for (span = 1; span < 16; span = span * 2) begin
                for (position = 15; position >= span; position = position - 1) begin
                    above[position] = above[position] | (equal[position] & above[position - span]);
                    equal[position] = equal[position] & equal[position - span];
                end
            end
            greater16 = above[15];
        end
    endfunction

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

    assign close_valid = commit_valid & commit_full & ~commit_taken;

    // over-age scan, read stage
    // The scanned ID's count, over-age flag, wait and full-list probe are
    // registered here and compared in the next cycle. A take or close of the ID
    // in either cycle cancels the find and the write of the over-age flag.
    reg        check_live;
    reg        check_old;
    reg        check_full;
    reg        check_cancel;
    reg [4:0]  check_id;
    reg [15:0] check_wait;

    assign probe_id = scan_id;

    wire scan_reset = (take_valid & (take_id == scan_id)) | (close_valid & (commit_id == scan_id));

    // The scan also keeps its ID one-hot, so that the start times are read by
    // an AND-OR instead of a decoded mux ahead of the subtraction.
    reg [IDS-1:0] scan_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan_id <= 5'd0;
            scan_select <= {{(IDS - 1){1'b0}}, 1'b1};
        end else begin
            scan_id <= (scan_id == LAST_ID) ? 5'd0 : scan_id + 5'd1;
            scan_select <= {scan_select[IDS-2:0], scan_select[IDS-1]};
        end
    end

    reg [15:0] scan_start;
    reg        scan_live;
    integer    entry;

    always @(*) begin
        scan_start = 16'd0;
        scan_live = 1'b0;
        for (entry = 0; entry < IDS; entry = entry + 1) begin
            scan_start = scan_start | (starts[16 * entry +: 16] & {16{scan_select[entry]}});
            scan_live = scan_live | (scan_select[entry] & (counts[5 * entry +: 5] != 5'd0));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            check_live <= 1'b0;
            check_old <= 1'b0;
            check_full <= 1'b0;
            check_cancel <= 1'b0;
            check_id <= 5'd0;
        end else begin
            check_live <= scan_live;
            check_old <= old[scan_id];
            check_full <= probe_hit;
            check_cancel <= scan_reset;
            check_id <= scan_id;
        end
    end

    always @(posedge clk) begin
        check_wait <= sum16(now, ~scan_start, 1'b1);
    end

    // over-age scan, compare stage
    // Waits of 2^15 cycles or more are kept in a flag, because the 16-bit
    // difference would wrap after 2^16. The scan visits every ID well inside that.
    wire        check_reset = (take_valid & (take_id == check_id)) | (close_valid & (commit_id == check_id));
    wire        check_ready = check_live & ~check_cancel;
    wire        check_aged = check_old | check_wait[15] | greater16(check_wait, {1'b0, cfg_age_limit});
    wire [15:0] check_age = (check_old | check_wait[15]) ? 16'h8000 : check_wait;
    wire        scan_old = check_ready & check_wait[15];

    // entries
    genvar id;
    generate
        for (id = 0; id < IDS; id = id + 1) begin : g_entry
            reg [8:0]  head;
            reg [4:0]  count;
            reg [15:0] start;
            reg        over;
            reg        flush;

            // The entry's own count stands in for the muxed commit count, so the
            // shared close and start terms stay off the entry's update.
            wire commit_hit = commit_valid & (commit_id == id);
            wire take_hit = take_valid & (take_id == id);
            wire close_hit = commit_hit & (count == 5'd31) & ~take_hit;
            wire start_hit = commit_hit & (take_hit | (count == 5'd0));
            wire scan_hit = scan_old & (check_id == id);

            always @(posedge clk) begin
                if (commit_hit)
                    head <= commit_record;
                if (start_hit)
                    start <= now;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 5'd0;
                else if (close_hit)
                    count <= 5'd0;
                else if (commit_hit)
                    count <= take_hit ? 5'd1 : count + 5'd1;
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
    // Ages are counted as the scan reads them, one cycle behind, and stop at
    // 2^15 as old lists all rank equal.
    localparam SLOTS = 3;
    localparam [5:0] ROUND = IDS + 2;

    reg  [SLOTS-1:0]    slot_valid;
    reg  [5*SLOTS-1:0]  slot_id;
    reg  [16*SLOTS-1:0] slot_age;
    reg  [SLOTS-1:0]    slot_over;
    reg  [SLOTS-1:0]    slot_gone;
    reg  [SLOTS-1:0]    slot_ahead;
    reg  [16*SLOTS-1:0] slot_age_next;
    reg  [SLOTS-1:0]    slot_over_next;
    reg                 check_listed;
    integer             slot;

    always @(*) begin
        check_listed = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            slot_gone[slot] = slot_valid[slot] &
                              ((take_valid & (take_id == slot_id[5 * slot +: 5])) |
                               (close_valid & (commit_id == slot_id[5 * slot +: 5])));
            slot_ahead[slot] = ~greater16(check_age, slot_age[16 * slot +: 16]);
            slot_age_next[16 * slot +: 16] = slot_age[16 * slot + 15] ? slot_age[16 * slot +: 16] :
                                             sum16(slot_age[16 * slot +: 16], 16'd0, 1'b1);
            slot_over_next[slot] = slot_age_next[16 * slot + 15] |
                                   greater16(slot_age_next[16 * slot +: 16], {1'b0, cfg_age_limit});
            check_listed = check_listed | (slot_valid[slot] & (slot_id[5 * slot +: 5] == check_id));
        end
    end

    wire        check_insert = check_ready & ~check_reset & check_aged & ~check_full & ~check_listed;
    wire [15:0] check_age_next = check_age[15] ? check_age : sum16(check_age, 16'd0, 1'b1);

    // Kept slots older than the checked list, then the checked list, then the
    // rest. Each goes to the place given by the kept slots ahead of it, and
    // what lands past the last slot drops out.
    wire [SLOTS-1:0] slot_kept = slot_valid & ~slot_gone;
    wire [SLOTS-1:0] slot_behind = slot_kept & ~slot_ahead & {SLOTS{check_insert}};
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
            wire from_new = check_insert & (place_new == place);

            assign merge_valid[place] = from_0 | from_1 | from_2 | from_new;
            assign merge_id[5 * place +: 5] = ({5{from_0}} & slot_id[4:0]) | ({5{from_1}} & slot_id[9:5]) |
                                              ({5{from_2}} & slot_id[14:10]) | ({5{from_new}} & check_id);
            assign merge_age[16 * place +: 16] = ({16{from_0}} & slot_age_next[15:0]) |
                                                 ({16{from_1}} & slot_age_next[31:16]) |
                                                 ({16{from_2}} & slot_age_next[47:32]) |
                                                 ({16{from_new}} & check_age_next);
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

    // fullest list, first stage
    // Eight groups of four IDs pick their fullest, lowest ID on a tie, and the
    // winners are registered.
    reg  [39:0] winner_count;
    reg  [15:0] winner_member;
    wire [39:0] winner_id;
    reg         taken_valid_q;
    reg  [4:0]  taken_id_q;
    reg         closed_valid_q;
    reg  [4:0]  closed_id_q;

    wire [5*32-1:0] leaf_count;

    genvar leaf;
    generate
        for (leaf = 0; leaf < 32; leaf = leaf + 1) begin : g_leaf
            if (leaf < IDS) begin : g_used
                assign leaf_count[5 * leaf +: 5] = counts[5 * leaf +: 5];
            end else begin : g_unused
                assign leaf_count[5 * leaf +: 5] = 5'd0;
            end
        end
    endgenerate

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            localparam [2:0] GROUP = group;

            wire [19:0] group_count = leaf_count[20 * group +: 20];
            reg  [4:0]  best_count;
            reg  [4:0]  best_id;
            integer     member;
            integer     other;
            reg         wins;

            always @(*) begin
                best_count = 5'd0;
                best_id = 5'd0;
                for (member = 0; member < 4; member = member + 1) begin
                    wins = 1'b1;
                    for (other = 0; other < 4; other = other + 1) begin
                        if (other < member && !(group_count[5 * member +: 5] > group_count[5 * other +: 5]))
                            wins = 1'b0;
                        if (other > member && group_count[5 * member +: 5] < group_count[5 * other +: 5])
                            wins = 1'b0;
                    end
                    if (wins) begin
                        best_count = best_count | group_count[5 * member +: 5];
                        best_id = best_id | {GROUP, member[1:0]};
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    winner_count[5 * group +: 5] <= 5'd0;
                else
                    winner_count[5 * group +: 5] <= best_count;
            end

            // Only the member is registered, since a group's own number is a
            // constant that would tie a register's input.
            always @(posedge clk) begin
                winner_member[2 * group +: 2] <= best_id[1:0];
            end

            assign winner_id[5 * group +: 5] = {GROUP, winner_member[2 * group +: 2]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_valid_q <= 1'b0;
            taken_id_q <= 5'd0;
            closed_valid_q <= 1'b0;
            closed_id_q <= 5'd0;
        end else begin
            taken_valid_q <= take_valid;
            taken_id_q <= take_id;
            closed_valid_q <= close_valid;
            closed_id_q <= commit_id;
        end
    end

    // fullest list, second stage
    // A winner whose ID was taken or closed in the cycle its count was read is
    // dropped, so a list just taken does not come back as a one-record wave.
    // The final pick is cancelled if its ID is taken or closed while it is
    // found. A group whose winner was dropped sits out for that one cycle.
    reg [7:0] final_wins;
    reg [7:0] final_any;
    integer   winner;
    integer   rival;

    wire [7:0] winner_live;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_winner
            wire [4:0] id = winner_id[5 * group +: 5];
            assign winner_live[group] = (winner_count[5 * group +: 5] != 5'd0) &
                                        ~(taken_valid_q & (taken_id_q == id)) &
                                        ~(closed_valid_q & (closed_id_q == id));
        end
    endgenerate

    always @(*) begin
        for (winner = 0; winner < 8; winner = winner + 1) begin
            final_wins[winner] = winner_live[winner];
            for (rival = 0; rival < 8; rival = rival + 1) begin
                if (rival < winner && winner_live[rival] &&
                    !(winner_count[5 * winner +: 5] > winner_count[5 * rival +: 5]))
                    final_wins[winner] = 1'b0;
                if (rival > winner && winner_live[rival] &&
                    winner_count[5 * winner +: 5] < winner_count[5 * rival +: 5])
                    final_wins[winner] = 1'b0;
            end
        end
    end

    reg [4:0] final_id;
    reg       final_taken;

    always @(*) begin
        final_id = 5'd0;
        final_taken = 1'b0;
        for (winner = 0; winner < 8; winner = winner + 1) begin
            if (final_wins[winner]) begin
                final_id = final_id | winner_id[5 * winner +: 5];
                final_taken = final_taken |
                              (take_valid & (take_id == winner_id[5 * winner +: 5])) |
                              (close_valid & (commit_id == winner_id[5 * winner +: 5]));
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fullest_valid_q <= 1'b0;
            fullest_id_q <= 5'd0;
        end else begin
            fullest_valid_q <= (|final_wins) & ~final_taken;
            fullest_id_q <= final_id;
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

    // The mark of the lowest ID is cleared at this edge if its list is taken or
    // closed, so the candidate is dropped here instead of read back in the mux.
    wire flush_reset = (take_valid & (take_id == flush_lowest)) | (close_valid & (commit_id == flush_lowest));

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_any_q <= 1'b0;
            flush_id_q <= 5'd0;
        end else begin
            flush_any_q <= (|flush_mask) & ~flush_reset;
            flush_id_q <= flush_lowest;
        end
    end

    assign flush_valid = flush_any_q;
    assign flush_id = flush_id_q;

endmodule
