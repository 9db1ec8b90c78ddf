// Full lists in the order they closed; 16 entries hold all 512 records
module csched_slice_list_fifo (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       write_valid,
    input  wire [4:0] write_id,
    input  wire [8:0] write_head,
    input  wire       read_valid,
    output wire       out_valid,
    output wire [4:0] out_id,
    output wire [8:0] out_head,
    input  wire [4:0] probe_id,
    output wire       probe_hit
);

    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    wire [15:0]  used;
    wire [79:0]  ids;
    wire [143:0] heads;

    // pointers
    // The write pointer is also kept one-hot, so that a close, which arrives
    // late in the cycle, meets only an AND at each entry.
    reg [15:0] write_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            write_select <= 16'd1;
            read_pointer <= 4'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 4'd1;
                write_select <= {write_select[14:0], write_select[15]};
            end
            if (read_valid)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    // entries
    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            reg       full;
            reg [4:0] id;
            reg [8:0] head;

            wire write_hit = write_valid & write_select[entry];
            wire read_hit = read_valid & (read_pointer == entry);

            always @(posedge clk) begin
                if (!rst_n)
                    full <= 1'b0;
                else if (write_hit)
                    full <= 1'b1;
                else if (read_hit)
                    full <= 1'b0;
            end

            always @(posedge clk) begin
                if (write_hit) begin
                    id <= write_id;
                    head <= write_head;
                end
            end

            assign used[entry] = full;
            assign ids[5 * entry +: 5] = id;
            assign heads[9 * entry +: 9] = head;
        end
    endgenerate

    // oldest list, registered
    // The outputs show the entry at the read pointer from a register, so the
    // former reads no pointer mux. A list written to an empty place at the
    // pointer is taken straight from the write port, so that it shows in the
    // next cycle as it would from the entry.
    reg       out_valid_q;
    reg [4:0] out_id_q;
    reg [8:0] out_head_q;

    wire [3:0] read_next = read_pointer + 4'd1;
    wire       write_next = write_valid & (write_pointer == read_next);
    wire       write_here = write_valid & (write_pointer == read_pointer);
    wire       next_valid = used[read_next] | write_next;
    wire [4:0] next_id = used[read_next] ? ids[5 * read_next +: 5] : write_id;
    wire [8:0] next_head = used[read_next] ? heads[9 * read_next +: 9] : write_head;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (read_valid) begin
            out_valid_q <= next_valid;
        end else if (~out_valid_q) begin
            out_valid_q <= write_here;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            out_id_q <= next_id;
            out_head_q <= next_head;
        end else if (~out_valid_q) begin
            out_id_q <= write_id;
            out_head_q <= write_head;
        end
    end

    assign out_valid = out_valid_q;
    assign out_id = out_id_q;
    assign out_head = out_head_q;

    // IDs with a full list waiting
    reg     hit;
    integer index;

    always @(*) begin
        hit = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            if (used[index] & (ids[5 * index +: 5] == probe_id))
                hit = 1'b1;
        end
    end

    assign probe_hit = hit;

`ifndef SYNTHESIS
    reg check_armed;

    initial check_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            check_armed <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     out_valid_q == used[read_pointer] &&
                     (!out_valid_q || (out_id_q == ids[5 * read_pointer +: 5] &&
                                       out_head_q == heads[9 * read_pointer +: 9])))
        else $error("the registered oldest list differs from the entry at the read pointer");

    assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                     !(write_valid && used[write_pointer]))
        else $error("a full list was written over a waiting one");
`endif

endmodule
