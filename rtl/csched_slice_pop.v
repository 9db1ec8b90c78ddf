// Pop output register; the tag waits one cycle for the state SRAM's values
module csched_slice_pop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // link read stage
    input  wire         read_valid,
    input  wire         read_first,
    input  wire         read_last,
    input  wire [4:0]   read_id,
    input  wire [5:0]   read_size,
    input  wire         read_bank,
    input  wire [15:0]  read_tag,

    // state SRAMs
    input  wire [127:0] state0_rdata,
    input  wire [127:0] state1_rdata,

    output wire         pop_valid,
    output wire         pop_first,
    output wire         pop_last,
    output wire [4:0]   pop_id,
    output wire [5:0]   pop_size,
    output wire [143:0] pop_data,
    output wire         busy
);

    reg         value_valid;
    reg         value_first;
    reg         value_last;
    reg [4:0]   value_id;
    reg [5:0]   value_size;
    reg         value_bank;
    reg [15:0]  value_tag;
    reg         pop_valid_q;
    reg         pop_first_q;
    reg         pop_last_q;
    reg [4:0]   pop_id_q;
    reg [5:0]   pop_size_q;
    reg [143:0] pop_data_q;

    // state read stage
    always @(posedge clk) begin
        if (!rst_n) begin
            value_valid <= 1'b0;
            value_first <= 1'b0;
            value_last <= 1'b0;
            value_id <= 5'd0;
            value_size <= 6'd0;
        end else begin
            value_valid <= read_valid;
            value_first <= read_first;
            value_last <= read_last;
            value_id <= read_id;
            value_size <= read_size;
        end
    end

    always @(posedge clk) begin
        value_bank <= read_bank;
        value_tag <= read_tag;
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            pop_valid_q <= 1'b0;
            pop_first_q <= 1'b0;
            pop_last_q <= 1'b0;
            pop_id_q <= 5'd0;
            pop_size_q <= 6'd0;
        end else begin
            pop_valid_q <= value_valid;
            pop_first_q <= value_valid & value_first;
            pop_last_q <= value_valid & value_last;
            pop_id_q <= value_id;
            pop_size_q <= value_size;
        end
    end

    wire data_clk;

    csched_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (value_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        pop_data_q <= {value_tag, value_bank ? state1_rdata : state0_rdata};
    end

    assign pop_valid = pop_valid_q;
    assign pop_first = pop_first_q;
    assign pop_last = pop_last_q;
    assign pop_id = pop_id_q;
    assign pop_size = pop_size_q;
    assign pop_data = pop_data_q;
    assign busy = value_valid | pop_valid_q;

endmodule
