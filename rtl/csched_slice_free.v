// Free records of one bank.
// A 256-bit bitmap marks the free records, and one more free record is held
// ready in a register, so a push can take it without searching. A slot handed
// out in one cycle is replaced in the next from the lowest free bit, and a
// record read by the walker comes back to the bitmap one cycle after its read.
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
    reg [7:0]   slot_q;
    reg         slot_valid_q;
    reg [8:0]   free_count_q;

    // lowest set bit of sixteen
    function [3:0] lowest16;
        input [15:0] bits;
        reg   [7:0]  half;
        reg   [2:0]  quarter;
        reg          low;
        begin
            lowest16[3] = ~|bits[7:0];
            half = lowest16[3] ? bits[15:8] : bits[7:0];
            lowest16[2] = ~|half[3:0];
            quarter = lowest16[2] ? half[6:4] : half[2:0];
            lowest16[1] = ~|quarter[1:0];
            low = lowest16[1] ? quarter[2] : quarter[0];
            lowest16[0] = ~low;
        end
    endfunction

    // search by groups of sixteen
    wire [15:0] group_any;
    wire [63:0] group_low;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            assign group_any[group] = |bitmap[16 * group +: 16];
            assign group_low[4 * group +: 4] = lowest16(bitmap[16 * group +: 16]);
        end
    endgenerate

    wire [3:0] first_group = lowest16(group_any);
    wire [7:0] search_slot = {first_group, group_low[4 * first_group +: 4]};
    wire       search_valid = |group_any;

    // ready slot
    wire refill = taken | ~slot_valid_q;

    wire slot_valid = refill ? search_valid : slot_valid_q;

    assign slot = refill ? search_slot : slot_q;
    assign taken_slot = slot_q;
    assign free_count = free_count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_q <= 8'd0;
            slot_valid_q <= 1'b0;
        end else begin
            slot_q <= slot;
            slot_valid_q <= slot_valid;
        end
    end

    // bitmap update
    wire clear_valid = refill & search_valid;

    genvar record;
    generate
        for (record = 0; record < 256; record = record + 1) begin : g_record
            wire clear = clear_valid & (search_slot == record);
            wire set = release_valid & (release_slot == record);
            always @(posedge clk) begin
                if (!rst_n)
                    bitmap[record] <= 1'b1;
                else if (clear | set)
                    bitmap[record] <= set;
            end
        end
    endgenerate

    // free records, the ready slot included
    always @(posedge clk) begin
        if (!rst_n)
            free_count_q <= 9'd256;
        else if (taken != release_valid)
            free_count_q <= taken ? free_count_q - 9'd1 : free_count_q + 9'd1;
    end

endmodule
