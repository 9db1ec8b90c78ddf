// Wave arbiter, descriptor table access and launch reader.
// Complete buffers are taken round-robin across the slices. The next wave's
// descriptor is read into a register while the current wave is still being
// read, and one entry of every lane group is read per beat into the launch
// output register, so waves leave back to back. The lane-group register files
// give read data for one cycle only, so a beat is read again in every cycle
// in which the output register cannot take it.
module csched_launch_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // buffers, index 2 * slice + buffer
    input  wire [7:0]   buffer_ready,
    input  wire [39:0]  buffer_id,
    input  wire [23:0]  buffer_last,
    input  wire [31:0]  buffer_tail,
    output wire [7:0]   buffer_take,
    output wire [7:0]   buffer_release,
    output wire [3:0]   credit,

    // launch queue read port, lane j in field j
    output wire         queue_re,
    output wire [5:0]   queue_raddr,
    input  wire [575:0] queue_rdata,

    // descriptor table
    output wire         table_ce,
    output wire         table_we,
    output wire [6:0]   table_addr,
    output wire [63:0]  table_wdata,
    input  wire [63:0]  table_rdata,

    // descriptor access of the control block
    input  wire         desc_req,
    input  wire         desc_write,
    input  wire [6:0]   desc_index,
    input  wire [63:0]  desc_wdata,
    output wire         desc_done,

    // launch port
    output wire         launch_valid,
    input  wire         launch_ready,
    output wire         launch_first,
    output wire         launch_last,
    output wire [6:0]   launch_id,
    output wire [63:0]  launch_desc,
    output wire [3:0]   launch_lane_valid,
    output wire [575:0] launch_lanes,

    output wire         wave_sent,
    output wire         busy
);

    function [3:0] round_robin;
        input [3:0] request;
        input [3:0] pointer;
        reg   [3:0] upper;
        reg   [3:0] pick;
        begin
            upper = request & ~(pointer - 4'd1);
            pick = (|upper) ? upper : request;
            round_robin = pick & (~pick + 4'd1);
        end
    endfunction

    reg         out_valid;
    reg         desc_full;
    reg         desc_pending;
    reg         done_q;

    // wave being read
    reg         wave_valid;
    reg  [1:0]  wave_slice;
    reg         wave_buffer;
    reg  [4:0]  wave_id;
    reg  [2:0]  wave_last;
    reg  [3:0]  wave_tail;
    reg  [2:0]  beat;
    reg         data_valid;

    // A beat moves to the output register when the register is free or is
    // being taken. The first beat also waits for the wave's descriptor.
    // launch_ready arrives late, so it only picks between terms that are
    // ready from flops.
    wire fire = out_valid & launch_ready & rst_n;
    wire beat_first = beat == 3'd0;
    wire beat_last = beat == wave_last;
    wire beat_open = data_valid & (~beat_first | desc_full);
    wire consume = (beat_open & ~out_valid) | (beat_open & out_valid & rst_n & launch_ready);
    wire consume_first = consume & beat_first;
    wire wave_end = ~wave_valid | (consume & beat_last);

    // wave arbiter
    reg  [3:0]  read_buffer;
    reg  [3:0]  slice_pointer;
    reg         next_valid;

    wire [3:0] candidate;

    assign candidate[0] = buffer_ready[{2'd0, read_buffer[0]}];
    assign candidate[1] = buffer_ready[{2'd1, read_buffer[1]}];
    assign candidate[2] = buffer_ready[{2'd2, read_buffer[2]}];
    assign candidate[3] = buffer_ready[{2'd3, read_buffer[3]}];

    wire [3:0] pick = round_robin(candidate, slice_pointer);
    wire       select_open = ~next_valid & ~desc_pending & ~desc_full;
    wire       select = select_open & (|candidate);

    wire [7:0] take = {8{select_open}} & {pick[3] & read_buffer[3], pick[3] & ~read_buffer[3],
                                          pick[2] & read_buffer[2], pick[2] & ~read_buffer[2],
                                          pick[1] & read_buffer[1], pick[1] & ~read_buffer[1],
                                          pick[0] & read_buffer[0], pick[0] & ~read_buffer[0]};

    // Fields of the taken buffer. Each slice's candidate is chosen from
    // flops first, so the arbiter's pick only drives a 4:1 AND-OR.
    reg  [4:0] taken_id;
    reg  [2:0] taken_last;
    reg  [3:0] taken_tail;
    integer slice;

    always @(*) begin
        taken_id = 5'd0;
        taken_last = 3'd0;
        taken_tail = 4'd0;
        for (slice = 0; slice < 4; slice = slice + 1) begin
            if (read_buffer[slice]) begin
                taken_id = taken_id | ({5{pick[slice]}} & buffer_id[10 * slice + 5 +: 5]);
                taken_last = taken_last | ({3{pick[slice]}} & buffer_last[6 * slice + 3 +: 3]);
                taken_tail = taken_tail | ({4{pick[slice]}} & buffer_tail[8 * slice + 4 +: 4]);
            end else begin
                taken_id = taken_id | ({5{pick[slice]}} & buffer_id[10 * slice +: 5]);
                taken_last = taken_last | ({3{pick[slice]}} & buffer_last[6 * slice +: 3]);
                taken_tail = taken_tail | ({4{pick[slice]}} & buffer_tail[8 * slice +: 4]);
            end
        end
    end

    wire [1:0] taken_slice = {pick[3] | pick[2], pick[3] | pick[1]};
    wire       taken_buffer = |(pick & read_buffer);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_buffer <= 4'd0;
            slice_pointer <= 4'b0001;
        end else if (select) begin
            read_buffer <= read_buffer ^ pick;
            slice_pointer <= {pick[2:0], pick[3]};
        end
    end

    // next wave
    reg  [1:0] next_slice;
    reg        next_buffer;
    reg  [4:0] next_id;
    reg  [2:0] next_last;
    reg  [3:0] next_tail;

    wire promote = wave_end & next_valid;

    always @(posedge clk) begin
        if (!rst_n)
            next_valid <= 1'b0;
        else if (select)
            next_valid <= 1'b1;
        else if (promote)
            next_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (select) begin
            next_slice <= taken_slice;
            next_buffer <= taken_buffer;
            next_id <= taken_id;
            next_last <= taken_last;
            next_tail <= taken_tail;
        end
    end

    // wave being read
    always @(posedge clk) begin
        if (!rst_n) begin
            wave_valid <= 1'b0;
            beat <= 3'd0;
        end else if (wave_end) begin
            wave_valid <= next_valid;
            beat <= 3'd0;
        end else if (consume) begin
            beat <= beat + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (promote) begin
            wave_slice <= next_slice;
            wave_buffer <= next_buffer;
            wave_id <= next_id;
            wave_last <= next_last;
            wave_tail <= next_tail;
        end
    end

    // Launch queue read, repeated until the beat is taken. Both the entry
    // after a taken beat and the entry for a held beat come from flops, and
    // consume picks one of them.
    wire [5:0] start_addr = {next_slice, next_buffer, 3'd0};
    wire [5:0] hold_addr = wave_valid ? {wave_slice, wave_buffer, beat} : start_addr;
    wire [5:0] step_addr = beat_last ? start_addr : {wave_slice, wave_buffer, beat + 3'd1};
    wire       hold_valid = wave_valid | next_valid;
    wire       step_valid = ~beat_last | next_valid;
    wire       read_valid = consume ? step_valid : hold_valid;

    assign queue_re = read_valid;
    assign queue_raddr = consume ? step_addr : hold_addr;

    always @(posedge clk) begin
        if (!rst_n)
            data_valid <= 1'b0;
        else
            data_valid <= read_valid;
    end

    // Descriptor table. The launcher's read goes first, and the control
    // block's access waits behind it.
    reg [6:0]  desc_id;
    reg [63:0] descriptor;

    wire [6:0] taken_desc_id = {taken_id, taken_slice};
    wire       control_go = desc_req & ~select & ~done_q;

    assign table_ce = select | control_go;
    assign table_we = control_go & desc_write;
    assign table_addr = control_go ? desc_index : taken_desc_id;
    assign table_wdata = desc_wdata;
    assign desc_done = done_q;

    // A write to the ID whose descriptor waits in the register is copied into
    // it, so that a wave whose first beat appears after the write carries
    // the new value. No wave is taken while a descriptor waits, so the write
    // is sure to go ahead in this cycle.
    wire snoop = desc_req & desc_write & ~done_q & (desc_index == desc_id) & (desc_pending | desc_full);

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            desc_pending <= 1'b0;
            desc_full <= 1'b0;
        end else begin
            done_q <= control_go;
            desc_pending <= select;
            desc_full <= desc_pending | (desc_full & ~consume_first);
        end
    end

    always @(posedge clk) begin
        if (select)
            desc_id <= taken_desc_id;
    end

    wire descriptor_clk;

    csched_clock_gate u_descriptor_gate (
        .clk       (clk),
        .enable    (desc_pending | snoop),
        .scan_en   (scan_en),
        .gated_clk (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor <= snoop ? desc_wdata : table_rdata;
    end

    // launch output register
    reg        out_first;
    reg        out_last;
    reg [6:0]  out_id;
    reg [3:0]  out_lane_valid;
    reg [1:0]  out_slice;
    reg        out_buffer;
    reg [63:0] out_desc;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_id <= 7'd0;
            out_lane_valid <= 4'd0;
            out_slice <= 2'd0;
            out_buffer <= 1'b0;
        end else if (consume) begin
            out_valid <= 1'b1;
            out_first <= beat_first;
            out_last <= beat_last;
            out_id <= {wave_id, wave_slice};
            out_lane_valid <= beat_last ? wave_tail : 4'b1111;
            out_slice <= wave_slice;
            out_buffer <= wave_buffer;
        end else if (fire) begin
            out_valid <= 1'b0;
        end
    end

    wire out_desc_clk;

    csched_clock_gate u_out_desc_gate (
        .clk       (clk),
        .enable    (consume_first),
        .scan_en   (scan_en),
        .gated_clk (out_desc_clk)
    );

    // one clock gate per lane, to keep each gated tree small
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        lane_clk;
            reg [143:0] lane_q;

            csched_clock_gate u_gate (
                .clk       (clk),
                .enable    (consume),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_q <= queue_rdata[144 * lane +: 144];
            end

            assign launch_lanes[144 * lane +: 144] = lane_q;
        end
    endgenerate

    always @(posedge out_desc_clk) begin
        out_desc <= descriptor;
    end

    // buffer release and credit once the last beat is taken
    reg [7:0] release_q;
    reg [3:0] credit_q;
    reg       wave_sent_q;

    wire wave_out = fire & out_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_q <= 8'd0;
            credit_q <= 4'd0;
            wave_sent_q <= 1'b0;
        end else begin
            release_q <= {8{wave_out}} & (8'd1 << {out_slice, out_buffer});
            credit_q <= {4{wave_out}} & (4'd1 << out_slice);
            wave_sent_q <= wave_out;
        end
    end

    assign buffer_take = take;
    assign buffer_release = release_q;
    assign credit = credit_q;

    assign launch_valid = out_valid & rst_n;
    assign launch_first = out_first;
    assign launch_last = out_last;
    assign launch_id = out_id;
    assign launch_desc = out_desc;
    assign launch_lane_valid = out_lane_valid;

    assign wave_sent = wave_sent_q;
    assign busy = out_valid | wave_valid | next_valid;

endmodule
