// Memory BIST controller, in the core domain.
// A start request comes from the TAP as a level. We take the TAP's macro number
// on its synchronized rising edge, check it a cycle later, and either refuse
// it or start one run: the top's own March C- engine for macros 0 to 12 (the
// launch queue and the descriptor table) or the engine of slice (n - 13) / 4
// for the others. The result is held for the TAP until the next accepted start.
module csched_mbist_ctrl (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        start_req,
    input  wire [4:0]  start_macro,
    output wire        start_ack,
    input  wire        ctrl_enable,
    input  wire        stat_busy,
    output wire        busy,
    output wire        done,
    output wire        fail,
    output wire        refused,
    output wire [7:0]  fail_addr,
    output wire [11:0] mbist_lq_active,
    output wire        mbist_desc_active,
    output wire        mbist_top_we,
    output wire        mbist_top_re,
    output wire        mbist_top_ce,
    output wire [6:0]  mbist_top_addr,
    output wire [63:0] mbist_top_wdata,
    input  wire [63:0] mbist_top_rdata,
    output wire [3:0]  mbist_slice_start,
    output wire [1:0]  mbist_slice_select,
    input  wire [3:0]  mbist_slice_busy,
    input  wire [3:0]  mbist_slice_done,
    input  wire [3:0]  mbist_slice_fail,
    input  wire [31:0] mbist_slice_fail_addr
);

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_LAUNCH = 2'd1;
    localparam PHASE_STARTED = 2'd2;
    localparam PHASE_RUNNING = 2'd3;

    // The acknowledge follows the synchronized request in reset too, so a
    // request that was pending across a core reset is never taken again.
    wire start_level;
    reg  start_seen;

    csched_sync #(
        .WIDTH (1)
    ) u_start_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (start_req),
        .q     (start_level)
    );

    always @(posedge clk) begin
        start_seen <= start_level;
    end

    wire start_event = core_rst_n & start_level & ~start_seen;

    // request check
    reg       check_q;
    reg [4:0] requested;

    always @(posedge clk) begin
        if (start_event)
            requested <= start_macro;
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            check_q <= 1'b0;
        else
            check_q <= start_event;
    end

    wire [3:0] slice_number = requested[3:0] - 4'd13;

    reg  [1:0] phase;
    wire       allowed = ~ctrl_enable & ~stat_busy & (phase == PHASE_IDLE) & (requested <= 5'd28);
    wire       accept = check_q & allowed;

    // run
    reg        top_q;
    reg [1:0]  slice_q;
    reg [1:0]  part_q;
    reg        busy_q;
    reg        done_q;
    reg        fail_q;
    reg        refused_q;
    reg [7:0]  fail_addr_q;
    reg [11:0] lq_active_q;
    reg        desc_active_q;
    reg        top_start_q;
    reg [3:0]  slice_start_q;

    wire       engine_busy;
    wire       engine_done;
    wire       engine_fail;
    wire [6:0] engine_fail_addr;

    // Slice status is registered here first, because it comes from the far
    // end of the strip and would otherwise run into the finish logic.
    reg [3:0]  slice_busy_q;
    reg [3:0]  slice_done_q;
    reg [3:0]  slice_fail_q;
    reg [31:0] slice_fail_addr_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            slice_busy_q <= 4'd0;
            slice_done_q <= 4'd0;
            slice_fail_q <= 4'd0;
            slice_fail_addr_q <= 32'd0;
        end else begin
            slice_busy_q <= mbist_slice_busy;
            slice_done_q <= mbist_slice_done;
            slice_fail_q <= mbist_slice_fail;
            slice_fail_addr_q <= mbist_slice_fail_addr;
        end
    end

    wire       unit_busy = top_q ? engine_busy : slice_busy_q[slice_q];
    wire       unit_done = top_q ? engine_done : slice_done_q[slice_q];
    wire       unit_fail = top_q ? engine_fail : slice_fail_q[slice_q];
    wire [7:0] unit_fail_addr = top_q ? {1'b0, engine_fail_addr} : slice_fail_addr_q[8 * slice_q +: 8];
    wire       finish = (phase == PHASE_RUNNING) & unit_done & ~unit_busy;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            phase <= PHASE_IDLE;
            top_q <= 1'b0;
            slice_q <= 2'd0;
            part_q <= 2'd0;
            lq_active_q <= 12'd0;
            desc_active_q <= 1'b0;
            top_start_q <= 1'b0;
            slice_start_q <= 4'd0;
        end else begin
            top_start_q <= 1'b0;
            slice_start_q <= 4'd0;
            case (phase)
                PHASE_IDLE: begin
                    if (accept) begin
                        phase <= PHASE_LAUNCH;
                        top_q <= (requested <= 5'd12);
                        slice_q <= slice_number[3:2];
                        part_q <= slice_number[1:0];
                        lq_active_q <= (requested <= 5'd11) ? (12'd1 << requested) : 12'd0;
                        desc_active_q <= (requested == 5'd12);
                    end
                end
                PHASE_LAUNCH: begin
                    phase <= PHASE_STARTED;
                    top_start_q <= top_q;
                    slice_start_q <= top_q ? 4'd0 : (4'd1 << slice_q);
                end
                PHASE_STARTED: begin
                    if (unit_busy)
                        phase <= PHASE_RUNNING;
                end
                default: begin
                    if (finish) begin
                        phase <= PHASE_IDLE;
                        lq_active_q <= 12'd0;
                        desc_active_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // status
    always @(posedge clk) begin
        if (!core_rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
            refused_q <= 1'b0;
            fail_addr_q <= 8'd0;
        end else if (accept) begin
            busy_q <= 1'b1;
            done_q <= 1'b0;
            fail_q <= 1'b0;
            refused_q <= 1'b0;
        end else begin
            if (check_q)
                refused_q <= 1'b1;
            if (finish) begin
                busy_q <= 1'b0;
                done_q <= 1'b1;
                fail_q <= unit_fail;
                fail_addr_q <= unit_fail ? unit_fail_addr : 8'd0;
            end
        end
    end

    // The TAP takes fail and the address as held data once it sees done, so
    // done goes out a cycle after them and falls with them.
    reg done_out_q;

    always @(posedge clk) begin
        if (!core_rst_n)
            done_out_q <= 1'b0;
        else
            done_out_q <= done_q & ~accept;
    end

    // Read data of the top's macros, registered before the compare. With the
    // copy of the operation at each macro that makes the engine compare a
    // read three cycles after it.
    reg [63:0] top_rdata_q;

    always @(posedge clk) begin
        if (desc_active_q || (|lq_active_q))
            top_rdata_q <= mbist_top_rdata;
    end

    // top engine
    csched_march #(
        .ADDR_BITS   (7),
        .DATA_BITS   (64),
        .CHECK_DELAY (3)
    ) u_march (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (top_start_q),
        .last_addr    (desc_active_q ? 7'd127 : 7'd63),
        .compare_mask ({64{1'b1}}),
        .mem_ce       (mbist_top_ce),
        .mem_we       (mbist_top_we),
        .mem_re       (mbist_top_re),
        .mem_addr     (mbist_top_addr),
        .mem_wdata    (mbist_top_wdata),
        .mem_rdata    (top_rdata_q),
        .busy         (engine_busy),
        .done         (engine_done),
        .fail         (engine_fail),
        .fail_addr    (engine_fail_addr)
    );

    assign start_ack = start_seen;
    assign busy = busy_q;
    assign done = done_out_q;
    assign fail = fail_q;
    assign refused = refused_q;
    assign fail_addr = fail_addr_q;
    assign mbist_lq_active = lq_active_q;
    assign mbist_desc_active = desc_active_q;
    assign mbist_slice_start = slice_start_q;
    assign mbist_slice_select = part_q;

endmodule
