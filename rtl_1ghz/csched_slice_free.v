// Free records of one bank.
// A 256-bit bitmap marks the free records, and two more are held ready in
// registers, so a push takes its slot from a register and never waits for the
// search. One search per cycle moves the lowest free bit into an empty ready
// register, and a record read by the walker comes back to the bitmap one cycle
// after its read.
module csched_slice_free (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       taken,
    input  wire       release_valid,
    input  wire [7:0] release_slot,
    output wire [7:0] slot,
    output wire [7:0] taken_slot,
    output wire [8:0] free_count
);

    reg [255:0] bitmap;
    reg [7:0]   ready0;
    reg [7:0]   ready1;
    reg         ready0_valid;
    reg         ready1_valid;
    reg [8:0]   free_count_q;

    // lowest set bit, one-hot
    // Sixteen bits are searched as four groups of four, so that the lowest bit
    // is found in about four gates and no chain runs across the word.
    function [3:0] first4;
        input [3:0] bits;
        begin
            first4 = {bits[3] & ~|bits[2:0], bits[2] & ~|bits[1:0], bits[1] & ~bits[0], bits[0]};
        end
    endfunction

    function [15:0] first16;
        input [15:0] bits;
        reg   [3:0]  quad_any;
        reg   [3:0]  quad_first;
        integer      quad;
        begin
            for (quad = 0; quad < 4; quad = quad + 1)
                quad_any[quad] = |bits[4 * quad +: 4];
            quad_first = first4(quad_any);
            for (quad = 0; quad < 4; quad = quad + 1)
                first16[4 * quad +: 4] = first4(bits[4 * quad +: 4]) & {4{quad_first[quad]}};
        end
    endfunction

    // index of a one-hot word of sixteen
    function [3:0] index16;
        input [15:0] onehot;
        integer      position;
        begin
            index16 = 4'd0;
            for (position = 0; position < 16; position = position + 1) begin
                if (onehot[position])
                    index16 = index16 | position[3:0];
            end
        end
    endfunction

    // search by groups of sixteen
    wire [15:0]  group_any;
    wire [255:0] group_first;
    wire [63:0]  group_low;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            assign group_any[group] = |bitmap[16 * group +: 16];
            assign group_first[16 * group +: 16] = first16(bitmap[16 * group +: 16]);
            assign group_low[4 * group +: 4] = index16(group_first[16 * group +: 16]);
        end
    endgenerate

    wire [15:0] first_group = first16(group_any);
    wire        search_valid = |group_any;

    reg [3:0] search_low;
    integer   index;

    always @(*) begin
        search_low = 4'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (first_group[index])
                search_low = search_low | group_low[4 * index +: 4];
        end
    end

    wire [7:0] search_slot = {index16(first_group), search_low};

    // ready slots
    // The slot shown in one cycle is taken in the next, so with a take under
    // way the second register is shown. Register 1 is only ever valid while
    // register 0 is.
    assign slot = taken ? ready1 : ready0;
    assign taken_slot = ready0;
    assign free_count = free_count_q;

    wire       kept0_valid = taken ? ready1_valid : ready0_valid;
    wire       kept1_valid = ~taken & ready1_valid;
    wire [7:0] kept0 = taken ? ready1 : ready0;
    wire       fill = search_valid & ~kept1_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready0_valid <= 1'b0;
            ready1_valid <= 1'b0;
        end else begin
            ready0_valid <= kept0_valid | search_valid;
            ready1_valid <= kept1_valid | (kept0_valid & search_valid);
        end
    end

    always @(posedge clk) begin
        ready0 <= kept0_valid ? kept0 : search_slot;
        if (~kept1_valid)
            ready1 <= search_slot;
    end

    // bitmap update
    genvar record;
    generate
        for (record = 0; record < 256; record = record + 1) begin : g_record
            wire clear = fill & first_group[record / 16] & group_first[record];
            wire set = release_valid & (release_slot == record);
            always @(posedge clk) begin
                if (!rst_n)
                    bitmap[record] <= 1'b1;
                else if (clear | set)
                    bitmap[record] <= set;
            end
        end
    endgenerate

    // free records, the ready slots included
    always @(posedge clk) begin
        if (!rst_n)
            free_count_q <= 9'd256;
        else if (taken != release_valid)
            free_count_q <= taken ? free_count_q - 9'd1 : free_count_q + 9'd1;
    end

`ifndef SYNTHESIS
    // The slot shown in a cycle must be the one taken in the next. Checks arm
    // at the first reset, because gate-level runs start from random state.
    reg       check_armed;
    reg       shown_valid;
    reg [7:0] shown_slot;

    initial check_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_armed <= 1'b1;
            shown_valid <= 1'b0;
        end else begin
            shown_valid <= taken ? ready1_valid : ready0_valid;
        end
        shown_slot <= slot;
    end

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     taken |-> shown_valid && ready0_valid && ready0 == shown_slot)
        else $error("a push took slot %0d, but no ready slot was shown to it", shown_slot);

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     (!ready0_valid || !bitmap[ready0]) && (!ready1_valid || !bitmap[ready1]) &&
                     (!ready1_valid || ready0_valid) && (!ready1_valid || ready0 != ready1))
        else $error("a ready slot is also free in the bitmap or held twice");

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     !(release_valid && ((ready0_valid && release_slot == ready0) ||
                                         (ready1_valid && release_slot == ready1))))
        else $error("slot %0d released while it is held ready", release_slot);
`endif

endmodule
