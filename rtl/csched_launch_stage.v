// One pipeline stage of a slice's launch bus, placed in a channel
module csched_launch_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [4:0]   in_id,
    input  wire [5:0]   in_size,
    input  wire [143:0] in_data,

    output wire         out_valid,
    output wire         out_first,
    output wire         out_last,
    output wire [4:0]   out_id,
    output wire [5:0]   out_size,
    output wire [143:0] out_data
);

    reg         valid_q;
    reg [156:0] record_q;

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= in_valid;
    end

    wire record_clk;

    csched_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        record_q <= {in_first, in_last, in_id, in_size, in_data};
    end

    assign out_valid = valid_q;
    assign out_first = record_q[156];
    assign out_last = record_q[155];
    assign out_id = record_q[154:150];
    assign out_size = record_q[149:144];
    assign out_data = record_q[143:0];

endmodule
