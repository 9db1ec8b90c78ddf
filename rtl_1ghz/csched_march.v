// March C- engine for one macro at a time.
// We walk the six elements (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0)
// with one operation per cycle, and compare each read CHECK_DELAY cycles after
// it, when the macro's output has reached us. The first failing address is
// kept, and done waits until the last read has been compared.
module csched_march #(
    parameter ADDR_BITS = 8,
    parameter DATA_BITS = 128,
    parameter CHECK_DELAY = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    input  wire [ADDR_BITS-1:0] last_addr,
    input  wire [DATA_BITS-1:0] compare_mask,
    output wire                 mem_ce,
    output wire                 mem_we,
    output wire                 mem_re,
    output wire [ADDR_BITS-1:0] mem_addr,
    output wire [DATA_BITS-1:0] mem_wdata,
    input  wire [DATA_BITS-1:0] mem_rdata,
    output wire                 busy,
    output wire                 done,
    output wire                 fail,
    output wire [ADDR_BITS-1:0] fail_addr
);

    localparam CHECK_BITS = ADDR_BITS * CHECK_DELAY;

    reg                   running;
    reg [CHECK_DELAY-1:0] draining;
    reg [2:0]             element;
    reg                   phase;
    reg [ADDR_BITS-1:0]   address;
    reg [CHECK_DELAY-1:0] check_valid;
    reg [CHECK_DELAY-1:0] check_expect;
    reg [CHECK_BITS-1:0]  check_addr;
    reg                   done_q;
    reg                   fail_q;
    reg [ADDR_BITS-1:0]   fail_addr_q;

    // operation decode
    wire single_op = (element == 3'd0) || (element == 3'd5);
    wire op_write = (element == 3'd0) || phase;
    wire op_value = single_op ? 1'b0 : (element[0] ? phase : ~phase);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire next_descending = (element == 3'd2) || (element == 3'd3);
    wire element_op_done = single_op || phase;
    wire address_end = descending ? (address == {ADDR_BITS{1'b0}}) : (address == last_addr);

    // read check, CHECK_DELAY cycles after the read
    wire                 idle = !running && !(|draining);
    wire [DATA_BITS-1:0] difference = (mem_rdata ^ {DATA_BITS{check_expect[CHECK_DELAY-1]}}) & compare_mask;
    wire mismatch = check_valid[CHECK_DELAY-1] && (|difference);

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            draining <= {CHECK_DELAY{1'b0}};
            element <= 3'd0;
            phase <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
        end else if (start && idle) begin
            running <= 1'b1;
            element <= 3'd0;
            phase <= 1'b0;
            address <= {ADDR_BITS{1'b0}};
        end else if (running) begin
            if (!element_op_done) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!address_end) begin
                    address <= descending ? address - 1'b1 : address + 1'b1;
                end else if (element == 3'd5) begin
                    running <= 1'b0;
                    draining <= 1'b1;
                end else begin
                    element <= element + 1'b1;
                    address <= next_descending ? last_addr : {ADDR_BITS{1'b0}};
                end
            end
        end else begin
            draining <= draining << 1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= {CHECK_DELAY{1'b0}};
            check_expect <= {CHECK_DELAY{1'b0}};
            check_addr <= {CHECK_BITS{1'b0}};
        end else begin
            check_valid <= {check_valid, running && !op_write};
            check_expect <= {check_expect, op_value};
            check_addr <= {check_addr, address};
        end
    end

    // results
    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
            fail_addr_q <= {ADDR_BITS{1'b0}};
        end else if (start && idle) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
            fail_addr_q <= {ADDR_BITS{1'b0}};
        end else begin
            if (mismatch && !fail_q) begin
                fail_q <= 1'b1;
                fail_addr_q <= check_addr[CHECK_BITS-1 -: ADDR_BITS];
            end
            if (draining[CHECK_DELAY-1])
                done_q <= 1'b1;
        end
    end

    assign mem_ce = running;
    assign mem_we = running && op_write;
    assign mem_re = running && !op_write;
    assign mem_addr = address;
    assign mem_wdata = {DATA_BITS{op_value}};
    assign busy = running || (|draining);
    assign done = done_q;
    assign fail = fail_q;
    assign fail_addr = fail_addr_q;

endmodule
