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
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 4'd1;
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

            wire write_hit = write_valid & (write_pointer == entry);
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

    assign out_valid = used[read_pointer];
    assign out_id = ids[5 * read_pointer +: 5];
    assign out_head = heads[9 * read_pointer +: 9];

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

endmodule
