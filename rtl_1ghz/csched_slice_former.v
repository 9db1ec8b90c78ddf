// Wave former: picks the next list while the current wave pops.
// Full lists go first in the order they closed, and after each of them an
// over-age open list may cut in. With no full list waiting, an over-age list
// goes first, then the fullest list under storage pressure, then the lists
// marked by a flush. The pick waits until the current wave is nearly done, so
// that open lists grow as long as they can and the next wave follows back to back.
module csched_slice_former #(
    parameter PICK_LEAD = 2
) (
    input  wire       clk,
    input  wire       rst_n,

    // walker
    input  wire       read_valid,
    input  wire [5:0] read_count,
    input  wire       wave_start,
    input  wire       drain,

    // full lists
    input  wire       full_valid,
    input  wire [4:0] full_id,
    input  wire [8:0] full_head,
    output wire       full_take,

    // open lists
    input  wire       aged_valid,
    input  wire [4:0] aged_id,
    input  wire       fullest_valid,
    input  wire [4:0] fullest_id,
    input  wire       flush_valid,
    input  wire [4:0] flush_id,
    output wire [4:0] take_id,
    input  wire [8:0] take_head,
    input  wire [4:0] take_count,
    output wire       take_valid,

    // next wave
    output wire       next_valid,
    output wire [4:0] next_id,
    output wire [8:0] next_head,
    output wire [5:0] next_size
);

    reg       next_valid_q;
    reg [4:0] next_id_q;
    reg [8:0] next_head_q;
    reg [5:0] next_size_q;
    reg       after_full;

    wire window = ~next_valid_q & ~(read_valid & (read_count > PICK_LEAD));

    // priority
    wire       full_turn = full_valid & ~(after_full & aged_valid);
    wire       use_aged = aged_valid & ~full_turn;
    wire       use_fullest = ~full_valid & ~aged_valid & drain & fullest_valid;
    wire       use_flush = ~full_valid & ~aged_valid & ~(drain & fullest_valid) & flush_valid;
    wire       open_turn = use_aged | use_fullest | use_flush;
    wire [4:0] open_id = use_aged ? aged_id : (use_fullest ? fullest_id : flush_id);

    // The open list is chosen a cycle ahead, so the table's count and head
    // muxes are driven from a register. It is taken only while the rules
    // still choose the same ID, and only if its count read at the take is
    // not zero.
    reg       choice_valid_q;
    reg [4:0] choice_id_q;

    always @(posedge clk) begin
        if (!rst_n)
            choice_valid_q <= 1'b0;
        else
            choice_valid_q <= open_turn;
    end

    always @(posedge clk) begin
        choice_id_q <= open_id;
    end

    // Candidate IDs are compared with the choice before the rules, so that
    // drain, the one late input, only selects among the matches.
    wire aged_match = aged_valid & ~full_turn & (aged_id == choice_id_q);
    wire open_first = ~full_valid & ~aged_valid;
    wire fullest_match = open_first & fullest_valid & (fullest_id == choice_id_q);
    wire flush_match = open_first & flush_valid & (flush_id == choice_id_q);
    wire choice_held = choice_valid_q &
                       (aged_match | (drain ? fullest_match | (flush_match & ~fullest_valid) : flush_match));

    assign take_id = choice_id_q;
    assign take_valid = window & choice_held & (take_count != 5'd0);
    assign full_take = window & full_turn;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid_q <= 1'b0;
            after_full <= 1'b0;
        end else if (full_take) begin
            next_valid_q <= 1'b1;
            after_full <= 1'b1;
        end else if (take_valid) begin
            next_valid_q <= 1'b1;
            after_full <= 1'b0;
        end else if (wave_start) begin
            next_valid_q <= 1'b0;
        end
    end

    // The wave's ID, head and size take no reset, as the walker reads them
    // only with next_valid, and a reset term would sit behind the head mux.
    always @(posedge clk) begin
        if (full_take) begin
            next_id_q <= full_id;
            next_head_q <= full_head;
            next_size_q <= 6'd32;
        end else if (take_valid) begin
            next_id_q <= take_id;
            next_head_q <= take_head;
            next_size_q <= {1'b0, take_count};
        end
    end

    assign next_valid = next_valid_q;
    assign next_id = next_id_q;
    assign next_head = next_head_q;
    assign next_size = next_size_q;

`ifndef SYNTHESIS
    // The table cancels an over-age or fullest candidate as soon as its list
    // is taken or closed, so the count check at the take never has to refuse one.
    reg check_armed;

    initial check_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            check_armed <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     window && choice_held && (use_aged || use_fullest) |-> take_count != 5'd0)
        else $error("%s candidate ID %0d offered with an empty list", use_aged ? "over-age" : "fullest",
                    choice_id_q);
`endif

endmodule
