// Wave arbiter, descriptor table access and launch reader.
// Complete buffers are taken round-robin across the slices, and each taken
// wave gets one of two descriptor slots, read from the table in the cycle
// after the take. Beats are read from the lane groups into the read word
// (the register files' output, which holds while not read) and pass through
// a two-entry output buffer to the port. Reads start from registers alone,
// when at most two of the three places hold a beat, so launch_ready only
// moves the buffer.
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

    // wave arbiter
    reg  [3:0]  read_buffer;
    reg  [3:0]  slice_pointer;
    reg         next_valid;
    wire [1:0]  slot_busy;
    reg         slot_pointer;

    wire [3:0] candidate;

    assign candidate[0] = buffer_ready[{2'd0, read_buffer[0]}];
    assign candidate[1] = buffer_ready[{2'd1, read_buffer[1]}];
    assign candidate[2] = buffer_ready[{2'd2, read_buffer[2]}];
    assign candidate[3] = buffer_ready[{2'd3, read_buffer[3]}];

    wire [3:0] pick = round_robin(candidate, slice_pointer);
    wire       select_open = ~next_valid & ~slot_busy[slot_pointer];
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
            slot_pointer <= 1'b0;
        end else if (select) begin
            read_buffer <= read_buffer ^ pick;
            slice_pointer <= {pick[2:0], pick[3]};
            slot_pointer <= ~slot_pointer;
        end
    end

    // next wave
    reg  [1:0] next_slice;
    reg        next_buffer;
    reg  [4:0] next_id;
    reg  [2:0] next_last;
    reg  [3:0] next_tail;
    reg        next_slot;

    // wave being read
    reg        wave_valid;
    reg  [1:0] wave_slice;
    reg        wave_buffer;
    reg  [4:0] wave_id;
    reg  [2:0] wave_last;
    reg  [3:0] wave_tail;
    reg        wave_slot;
    reg  [2:0] beat;
    reg        beat_last;

    // places: the read word, then two entries that take turns at the port
    reg        word_valid;
    reg  [1:0] entry_valid;

    wire places_full = word_valid & entry_valid[0] & entry_valid[1];
    wire read = wave_valid & ~places_full;
    wire wave_end = ~wave_valid | (read & beat_last);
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
            next_slot <= slot_pointer;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wave_valid <= 1'b0;
            beat <= 3'd0;
            beat_last <= 1'b0;
        end else if (wave_end) begin
            wave_valid <= next_valid;
            beat <= 3'd0;
            beat_last <= next_last == 3'd0;
        end else if (read) begin
            beat <= beat + 3'd1;
            beat_last <= beat + 3'd1 == wave_last;
        end
    end

    always @(posedge clk) begin
        if (promote) begin
            wave_slice <= next_slice;
            wave_buffer <= next_buffer;
            wave_id <= next_id;
            wave_last <= next_last;
            wave_tail <= next_tail;
            wave_slot <= next_slot;
        end
    end

    // Launch queue read. The register files' output is the read word place,
    // so a read is started only when that word is sure to move on.
    assign queue_re = read;
    assign queue_raddr = {wave_slice, wave_buffer, beat};

    // read word
    reg        word_first;
    reg        word_last;
    reg  [6:0] word_id;
    reg  [3:0] word_lane_valid;
    reg        word_buffer;
    reg        word_slot;

    // Buffer moves. The word moves into the entry named by the fill pointer
    // once that entry is empty, and the port shows the entry named by the
    // show pointer. Neither entry's clock gate sees launch_ready, which
    // arrives late; launch_ready only frees the shown entry.
    reg fill_pointer;
    reg show_pointer;

    wire head_valid = show_pointer ? entry_valid[1] : entry_valid[0];
    wire fire = head_valid & launch_ready & rst_n;
    wire fill_open = fill_pointer ? ~entry_valid[1] : ~entry_valid[0];
    wire word_move = word_valid & fill_open;
    wire [1:0] entry_fill = {2{word_move}} & {fill_pointer, ~fill_pointer};
    wire [1:0] entry_load = {2{word_valid}} & {fill_pointer & ~entry_valid[1], ~fill_pointer & ~entry_valid[0]};
    wire [1:0] entry_fire = {2{fire}} & {show_pointer, ~show_pointer};

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            entry_valid <= 2'b00;
            fill_pointer <= 1'b0;
            show_pointer <= 1'b0;
        end else begin
            word_valid <= read | (word_valid & ~word_move);
            entry_valid <= entry_fill | (entry_valid & ~entry_fire);
            fill_pointer <= fill_pointer ^ word_move;
            show_pointer <= show_pointer ^ fire;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            word_first <= beat == 3'd0;
            word_last <= beat_last;
            word_id <= {wave_id, wave_slice};
            word_lane_valid <= beat_last ? wave_tail : 4'b1111;
            word_buffer <= wave_buffer;
            word_slot <= wave_slot;
        end
    end

    // entries
    reg  [1:0] entry_first;
    reg  [1:0] entry_last;
    reg  [6:0] entry_id [0:1];
    reg  [3:0] entry_lane_valid [0:1];
    reg  [1:0] entry_buffer;
    reg  [1:0] entry_slot;

    // The port shows an entry's fields even while it is empty, so they take
    // the reset.
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_first[index] <= 1'b0;
                    entry_last[index] <= 1'b0;
                    entry_id[index] <= 7'd0;
                    entry_lane_valid[index] <= 4'd0;
                    entry_buffer[index] <= 1'b0;
                    entry_slot[index] <= 1'b0;
                end else if (entry_load[index]) begin
                    entry_first[index] <= word_first;
                    entry_last[index] <= word_last;
                    entry_id[index] <= word_id;
                    entry_lane_valid[index] <= word_lane_valid;
                    entry_buffer[index] <= word_buffer;
                    entry_slot[index] <= word_slot;
                end
            end
        end
    endgenerate

    wire       head_first = entry_first[show_pointer];
    wire       head_last = entry_last[show_pointer];
    wire [6:0] head_id = entry_id[show_pointer];
    wire [3:0] head_lane_valid = entry_lane_valid[show_pointer];
    wire       head_buffer = entry_buffer[show_pointer];
    wire       head_slot = entry_slot[show_pointer];

    // lanes, one clock gate per lane and entry to keep each gated tree small
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        entry0_clk;
            wire        entry1_clk;
            reg [143:0] entry0_q;
            reg [143:0] entry1_q;

            csched_clock_gate u_entry0_gate (
                .clk       (clk),
                .enable    (entry_load[0]),
                .scan_en   (scan_en),
                .gated_clk (entry0_clk)
            );

            csched_clock_gate u_entry1_gate (
                .clk       (clk),
                .enable    (entry_load[1]),
                .scan_en   (scan_en),
                .gated_clk (entry1_clk)
            );

            always @(posedge entry0_clk) begin
                entry0_q <= queue_rdata[144 * lane +: 144];
            end

            always @(posedge entry1_clk) begin
                entry1_q <= queue_rdata[144 * lane +: 144];
            end

            assign launch_lanes[144 * lane +: 144] = show_pointer ? entry1_q : entry0_q;
        end
    endgenerate

    // Descriptor table. The launcher reads the taken wave's entry in the
    // cycle after the take, from the next-wave registers, and the control
    // block's access waits behind that read.
    reg        table_read_q;
    reg        fill_q;
    reg        fill_slot;
    reg        done_q;

    wire control_go = desc_req & ~table_read_q & ~done_q;

    assign table_ce = table_read_q | control_go;
    assign table_we = control_go & desc_write;
    assign table_addr = control_go ? desc_index : {next_id, next_slice};
    assign table_wdata = desc_wdata;
    assign desc_done = done_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_read_q <= 1'b0;
            fill_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            table_read_q <= select;
            fill_q <= table_read_q;
            done_q <= control_go;
        end
    end

    always @(posedge clk) begin
        if (table_read_q)
            fill_slot <= next_slot;
    end

    // Descriptor slots. A slot is taken with its wave and freed when the
    // wave's last beat is accepted, and the beats carry its number. Until the
    // wave's first beat is shown at the port, a write to the slot's ID is
    // copied into it as well, so that a wave first shown after the write
    // carries the new value. The shown flag is set from the head entry a
    // cycle late, so the head entry itself also stops the copy, and
    // launch_ready does not reach the flag.
    wire       wave_out = fire & head_last;
    wire [1:0] slot_free = {2{wave_out}} & {head_slot, ~head_slot};
    wire [1:0] slot_shows = {2{head_valid & head_first}} & {head_slot, ~head_slot};
    wire [1:0] slot_takes = {2{select}} & {slot_pointer, ~slot_pointer};
    wire [127:0] slot_desc;

    genvar place;
    generate
        for (place = 0; place < 2; place = place + 1) begin : g_slot
            reg        busy;
            reg        shown;
            reg [6:0]  id;
            reg [63:0] descriptor;
            wire       descriptor_clk;

            wire snoop = control_go & desc_write & busy & ~shown & ~slot_shows[place] & (desc_index == id);
            wire fill = fill_q & (fill_slot == place);

            always @(posedge clk) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    shown <= 1'b0;
                end else begin
                    busy <= slot_takes[place] | (busy & ~slot_free[place]);
                    shown <= slot_shows[place] | (shown & ~slot_takes[place]);
                end
            end

            always @(posedge clk) begin
                if (slot_takes[place])
                    id <= {taken_id, taken_slice};
            end

            csched_clock_gate u_gate (
                .clk       (clk),
                .enable    (fill | snoop),
                .scan_en   (scan_en),
                .gated_clk (descriptor_clk)
            );

            always @(posedge descriptor_clk) begin
                descriptor <= snoop ? desc_wdata : table_rdata;
            end

            assign slot_busy[place] = busy;
            assign slot_desc[64 * place +: 64] = descriptor;
        end
    endgenerate

    // Buffer release and credit a cycle after the last beat is taken, so
    // that launch_ready stops at a register by the port.
    reg       wave_sent_q;
    reg [2:0] sent_index;
    reg [7:0] release_q;
    reg [3:0] credit_q;

    always @(posedge clk) begin
        if (wave_out)
            sent_index <= {head_id[1:0], head_buffer};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wave_sent_q <= 1'b0;
            release_q <= 8'd0;
            credit_q <= 4'd0;
        end else begin
            wave_sent_q <= wave_out;
            release_q <= {8{wave_sent_q}} & (8'd1 << sent_index);
            credit_q <= {4{wave_sent_q}} & (4'd1 << sent_index[2:1]);
        end
    end

    assign buffer_take = take;
    assign buffer_release = release_q;
    assign credit = credit_q;

    assign launch_valid = head_valid & rst_n;
    assign launch_first = head_first;
    assign launch_last = head_last;
    assign launch_id = head_id;
    assign launch_desc = head_slot ? slot_desc[127:64] : slot_desc[63:0];
    assign launch_lane_valid = head_lane_valid;

    assign wave_sent = wave_sent_q;
    assign busy = entry_valid[0] | entry_valid[1] | word_valid | wave_valid | next_valid;

endmodule
