// Suspend port: a two-entry skid buffer at the pins.
// The head entry drives the port's crossbar bus straight from its register,
// and the spare entry takes the record that arrives while the head waits, so
// ready comes from a flop. A record whose ID is out of range is accepted and
// dropped here, and it never reaches a slice.
module csched_suspend_port #(
    parameter IDS_PER_SLICE = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_enable,
    input  wire         scan_en,

    // pins
    input  wire         susp_valid,
    output wire         susp_ready,
    input  wire [150:0] susp_data,

    // head record, one-hot target slice (all zero when empty)
    output wire [3:0]   head_target,
    output wire [4:0]   head_id,
    output wire [143:0] head_data,
    input  wire         pop,

    // events and status
    output wire         accepted,
    output wire         dropped,
    output wire         busy
);

    localparam [5:0] ID_LIMIT = IDS_PER_SLICE;

    reg [3:0]   head_target_q;
    reg [148:0] head_q;
    reg [3:0]   spare_target_q;
    reg [148:0] spare_q;
    reg         room_q;
    reg         enable_q;

    // The enable is copied next to the pins, because the register that holds
    // it sits at the far end of the strip.
    always @(posedge clk) begin
        if (!rst_n)
            enable_q <= 1'b0;
        else
            enable_q <= cfg_enable;
    end

    // Ready is also low while the core is in reset, so that no transfer
    // completes in the cycle before the reset reaches the registers.
    assign susp_ready = room_q & rst_n & enable_q;

    // range check at the pins
    wire         accept = susp_valid & susp_ready;
    wire         in_range = {1'b0, susp_data[150:146]} < ID_LIMIT;
    wire         store = accept & in_range;
    wire [3:0]   in_target = 4'b0001 << susp_data[145:144];
    wire [148:0] in_record = {susp_data[150:146], susp_data[143:0]};

    // entry moves
    wire head_full = |head_target_q;
    wire spare_full = |spare_target_q;
    wire head_free = ~head_full | pop;
    wire head_load = head_free & (spare_full | store);
    wire spare_load = store & head_full & ~pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_target_q <= 4'd0;
            spare_target_q <= 4'd0;
            room_q <= 1'b1;
        end else begin
            if (head_free) begin
                head_target_q <= spare_full ? spare_target_q : (store ? in_target : 4'd0);
                spare_target_q <= 4'd0;
            end else if (store) begin
                spare_target_q <= in_target;
            end
            room_q <= head_free | ~(spare_full | store);
        end
    end

    // record registers
    wire head_clk;
    wire spare_clk;

    csched_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    csched_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always @(posedge head_clk) begin
        head_q <= spare_full ? spare_q : in_record;
    end

    always @(posedge spare_clk) begin
        spare_q <= in_record;
    end

    assign head_target = head_target_q;
    assign head_id = head_q[148:144];
    assign head_data = head_q[143:0];
    assign accepted = store;
    assign dropped = accept & ~in_range;
    assign busy = head_full;

endmodule
