// Push pipeline: pin register, link stage and state stage.
// A record is registered at the pins, writes its link word (tag and the link to
// the list's previous head) in the next cycle and its values one cycle after
// that. The list table is updated in the state stage, so the link stage takes
// the previous head from that stage when both records belong to one ID.
module csched_slice_push (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // pins
    input  wire         push_valid,
    input  wire [4:0]   push_id,
    input  wire [143:0] push_data,

    // link stage
    output wire         stage_valid,
    output wire [4:0]   stage_id,
    input  wire [8:0]   list_head,
    output wire [31:0]  link_word,
    input  wire         push_bank,

    // state stage
    output wire         commit_valid,
    output wire [4:0]   commit_id,
    output wire         commit_bank,
    output wire [127:0] commit_value,
    input  wire [8:0]   commit_record
);

    reg         stage_valid_q;
    reg [4:0]   stage_id_q;
    reg [143:0] stage_data;
    reg         commit_valid_q;
    reg [4:0]   commit_id_q;
    reg         commit_bank_q;
    reg [127:0] commit_value_q;

    // pin register
    wire pin_clk;

    csched_clock_gate u_pin_gate (
        .clk       (clk),
        .enable    (push_valid),
        .scan_en   (scan_en),
        .gated_clk (pin_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= push_valid;
    end

    always @(posedge pin_clk) begin
        stage_id_q <= push_id;
        stage_data <= push_data;
    end

    // link word
    wire       same_list = commit_valid_q & (commit_id_q == stage_id_q);
    wire [8:0] previous = same_list ? commit_record : list_head;

    assign link_word = {7'd0, stage_data[143:128], previous};

    // state stage
    wire commit_clk;

    csched_clock_gate u_commit_gate (
        .clk       (clk),
        .enable    (stage_valid_q),
        .scan_en   (scan_en),
        .gated_clk (commit_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_valid_q <= 1'b0;
            commit_id_q <= 5'd0;
            commit_bank_q <= 1'b0;
        end else begin
            commit_valid_q <= stage_valid_q;
            commit_id_q <= stage_id_q;
            commit_bank_q <= push_bank;
        end
    end

    always @(posedge commit_clk) begin
        commit_value_q <= stage_data[127:0];
    end

    assign stage_valid = stage_valid_q;
    assign stage_id = stage_id_q;
    assign commit_valid = commit_valid_q;
    assign commit_id = commit_id_q;
    assign commit_bank = commit_bank_q;
    assign commit_value = commit_value_q;

endmodule
