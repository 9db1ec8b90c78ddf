// Launch writer: lane-group rotation and the state of the eight wave buffers.
// The record that arrives from slice s in cycle t goes to lane group
// (t + s) mod 4, so no two slices write one group in the same cycle, and
// record k of a wave lands in beat k / 4 of its buffer. Each slice fills its
// two buffers in turn, and a buffer is ready for the reader once its last
// record is written. It stays occupied until the reader releases it.
module csched_launch_writer (
    input  wire         clk,
    input  wire         rst_n,

    // records from the launch buses, slice s in field s
    input  wire [3:0]   arrive_valid,
    input  wire [3:0]   arrive_first,
    input  wire [3:0]   arrive_last,
    input  wire [19:0]  arrive_id,
    input  wire [23:0]  arrive_size,
    input  wire [575:0] arrive_data,

    // write ports of the lane groups, group g in field g
    output wire [3:0]   group_we,
    output wire [23:0]  group_addr,
    output wire [575:0] group_data,

    // buffers, index 2 * slice + buffer
    output wire [7:0]   buffer_ready,
    output wire [39:0]  buffer_id,
    output wire [23:0]  buffer_last,
    output wire [31:0]  buffer_tail,
    input  wire [7:0]   buffer_take,
    input  wire [7:0]   buffer_release,
    output wire         busy
);

    // lanes of the last beat, from the wave size and the group of record 0
    function [3:0] tail_lanes;
        input [1:0] size;
        input [1:0] rotation;
        reg   [3:0] mask;
        begin
            case (size)
                2'd1: mask = 4'b0001;
                2'd2: mask = 4'b0011;
                2'd3: mask = 4'b0111;
                default: mask = 4'b1111;
            endcase
            case (rotation)
                2'd0: tail_lanes = mask;
                2'd1: tail_lanes = {mask[2:0], mask[3]};
                2'd2: tail_lanes = {mask[1:0], mask[3:2]};
                default: tail_lanes = {mask[0], mask[3:1]};
            endcase
        end
    endfunction

    reg [1:0] phase;

    always @(posedge clk) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // per slice: buffer being filled and record number
    wire [23:0] entry_addr;
    wire [7:0]  buffer_ready_q;
    wire [7:0]  buffer_occupied_q;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            localparam [1:0] SLICE_NUMBER = slice;

            reg       write_buffer;
            reg [4:0] count;

            wire [4:0] record = arrive_first[slice] ? 5'd0 : count;
            wire [4:0] final_record = arrive_size[6 * slice +: 5] - 5'd1;
            wire [1:0] rotation = phase + SLICE_NUMBER;
            wire [3:0] tail = tail_lanes(arrive_size[6 * slice +: 2], rotation);

            assign entry_addr[6 * slice +: 6] = {SLICE_NUMBER, write_buffer, record[4:2]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_buffer <= 1'b0;
                    count <= 5'd0;
                end else if (arrive_valid[slice]) begin
                    count <= record + 5'd1;
                    if (arrive_last[slice])
                        write_buffer <= ~write_buffer;
                end
            end

            // buffer state
            genvar buffer;
            for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
                localparam INDEX = 2 * slice + buffer;

                reg       ready;
                reg       occupied;
                reg [4:0] id;
                reg [2:0] last;
                reg [3:0] lanes;

                wire here = arrive_valid[slice] & (write_buffer == buffer);
                wire start = here & arrive_first[slice];
                wire finish = here & arrive_last[slice];

                always @(posedge clk) begin
                    if (!rst_n) begin
                        ready <= 1'b0;
                        occupied <= 1'b0;
                    end else begin
                        ready <= finish | (ready & ~buffer_take[INDEX]);
                        occupied <= start | (occupied & ~buffer_release[INDEX]);
                    end
                end

                always @(posedge clk) begin
                    if (start) begin
                        id <= arrive_id[5 * slice +: 5];
                        last <= final_record[4:2];
                        lanes <= tail;
                    end
                end

                assign buffer_ready_q[INDEX] = ready;
                assign buffer_occupied_q[INDEX] = occupied;
                assign buffer_id[5 * INDEX +: 5] = id;
                assign buffer_last[3 * INDEX +: 3] = last;
                assign buffer_tail[4 * INDEX +: 4] = lanes;
            end
        end
    endgenerate

    // group g takes the slice s for which (phase + s) mod 4 = g
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            localparam [1:0] GROUP_NUMBER = group;

            wire [3:0] select;

            assign select[0] = phase == GROUP_NUMBER;
            assign select[1] = phase == GROUP_NUMBER - 2'd1;
            assign select[2] = phase == GROUP_NUMBER - 2'd2;
            assign select[3] = phase == GROUP_NUMBER - 2'd3;

            assign group_we[group] = |(select & arrive_valid);
            assign group_addr[6 * group +: 6] = ({6{select[0]}} & entry_addr[5:0])
                                              | ({6{select[1]}} & entry_addr[11:6])
                                              | ({6{select[2]}} & entry_addr[17:12])
                                              | ({6{select[3]}} & entry_addr[23:18]);
            assign group_data[144 * group +: 144] = ({144{select[0]}} & arrive_data[143:0])
                                                  | ({144{select[1]}} & arrive_data[287:144])
                                                  | ({144{select[2]}} & arrive_data[431:288])
                                                  | ({144{select[3]}} & arrive_data[575:432]);
        end
    endgenerate

    assign buffer_ready = buffer_ready_q;
    assign busy = |buffer_occupied_q;

endmodule
