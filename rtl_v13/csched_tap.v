// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST instructions.
// Every register here is cleared by trst_n asynchronously, so the TAP resets
// with tck stopped. The macro number and the start request are held levels
// for the core, and the core's status comes back through synchronizers, with
// fail and the failing address taken as held data when the synchronized done
// rises.
module csched_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tap_tdi,
    input  wire       tap_tms,
    output wire       tap_tdo,
    output wire [4:0] mbist_macro,
    output wire       mbist_start_req,
    input  wire       mbist_start_ack,
    input  wire       mbist_busy,
    input  wire       mbist_done,
    input  wire       mbist_fail,
    input  wire       mbist_refused,
    input  wire [7:0] mbist_fail_addr
);

    // controller states, in the standard's encoding
    localparam STATE_EXIT2_DR = 4'h0;
    localparam STATE_EXIT1_DR = 4'h1;
    localparam STATE_SHIFT_DR = 4'h2;
    localparam STATE_PAUSE_DR = 4'h3;
    localparam STATE_SELECT_IR = 4'h4;
    localparam STATE_UPDATE_DR = 4'h5;
    localparam STATE_CAPTURE_DR = 4'h6;
    localparam STATE_SELECT_DR = 4'h7;
    localparam STATE_EXIT2_IR = 4'h8;
    localparam STATE_EXIT1_IR = 4'h9;
    localparam STATE_SHIFT_IR = 4'hA;
    localparam STATE_PAUSE_IR = 4'hB;
    localparam STATE_IDLE = 4'hC;
    localparam STATE_UPDATE_IR = 4'hD;
    localparam STATE_CAPTURE_IR = 4'hE;
    localparam STATE_RESET = 4'hF;

    // instructions
    localparam INSTR_IDCODE = 4'b0001;
    localparam INSTR_SELECT = 4'b0010;
    localparam INSTR_START = 4'b0011;
    localparam INSTR_STATUS = 4'b0100;
    localparam IDCODE_VALUE = 32'h1C5C0001;

    reg [3:0] state;
    reg [3:0] next_state;
    reg [4:0] macro_q;
    reg       start_pending;
    reg       start_req_q;

    always @(*) begin
        case (state)
            STATE_RESET:      next_state = tap_tms ? STATE_RESET : STATE_IDLE;
            STATE_IDLE:       next_state = tap_tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_DR:  next_state = tap_tms ? STATE_SELECT_IR : STATE_CAPTURE_DR;
            STATE_CAPTURE_DR: next_state = tap_tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_SHIFT_DR:   next_state = tap_tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
            STATE_EXIT1_DR:   next_state = tap_tms ? STATE_UPDATE_DR : STATE_PAUSE_DR;
            STATE_PAUSE_DR:   next_state = tap_tms ? STATE_EXIT2_DR : STATE_PAUSE_DR;
            STATE_EXIT2_DR:   next_state = tap_tms ? STATE_UPDATE_DR : STATE_SHIFT_DR;
            STATE_UPDATE_DR:  next_state = tap_tms ? STATE_SELECT_DR : STATE_IDLE;
            STATE_SELECT_IR:  next_state = tap_tms ? STATE_RESET : STATE_CAPTURE_IR;
            STATE_CAPTURE_IR: next_state = tap_tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_SHIFT_IR:   next_state = tap_tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
            STATE_EXIT1_IR:   next_state = tap_tms ? STATE_UPDATE_IR : STATE_PAUSE_IR;
            STATE_PAUSE_IR:   next_state = tap_tms ? STATE_EXIT2_IR : STATE_PAUSE_IR;
            STATE_EXIT2_IR:   next_state = tap_tms ? STATE_UPDATE_IR : STATE_SHIFT_IR;
            default:          next_state = tap_tms ? STATE_SELECT_DR : STATE_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= STATE_RESET;
        else
            state <= next_state;
    end

    // core status
    // Fail and the failing address are held data under done. They are taken
    // at the first edge that sees the synchronized done, and done is shown
    // from the next edge on, so a capture never pairs done with an old result.
    // Busy is shown until then, and for an edge after it falls, because the
    // controller drops busy a cycle before done goes out, and a capture
    // between the two would show neither.
    wire       ack_level;
    wire       busy_level;
    wire       done_level;
    wire       refused_level;
    reg        done_seen;
    reg        busy_seen;
    reg        fail_q;
    reg  [7:0] fail_addr_q;

    csched_sync #(
        .WIDTH (4)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (1'b1),
        .d     ({mbist_start_ack, mbist_busy, mbist_done, mbist_refused}),
        .q     ({ack_level, busy_level, done_level, refused_level})
    );

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            busy_seen <= 1'b0;
            fail_q <= 1'b0;
            fail_addr_q <= 8'd0;
        end else begin
            done_seen <= done_level;
            busy_seen <= busy_level;
            if (done_level & ~done_seen) begin
                fail_q <= mbist_fail;
                fail_addr_q <= mbist_fail_addr;
            end
        end
    end

    wire        done_shown = done_level & done_seen;
    wire        busy_shown = busy_level | busy_seen | (done_level & ~done_seen);
    wire        shown_fail = done_shown & fail_q;
    wire [7:0]  shown_fail_addr = done_shown ? fail_addr_q : 8'd0;
    wire [15:0] status_value = {4'd0, shown_fail_addr, refused_level, shown_fail, done_shown, busy_shown};

    // instruction register
    reg [3:0] instruction;
    reg [3:0] ir_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= INSTR_IDCODE;
            ir_shift <= 4'd0;
        end else begin
            if (state == STATE_CAPTURE_IR)
                ir_shift <= 4'b0101;
            else if (state == STATE_SHIFT_IR)
                ir_shift <= {tap_tdi, ir_shift[3:1]};
            if (state == STATE_RESET)
                instruction <= INSTR_IDCODE;
            else if (state == STATE_UPDATE_IR)
                instruction <= ir_shift;
        end
    end

    // Data registers share one shift register, whose length follows the
    // instruction. BYPASS and MBIST_START use bit 0 only.
    reg [31:0] dr_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == STATE_CAPTURE_DR) begin
            case (instruction)
                INSTR_IDCODE: dr_shift <= IDCODE_VALUE;
                INSTR_SELECT: dr_shift <= {27'd0, macro_q};
                INSTR_STATUS: dr_shift <= {16'd0, status_value};
                default:      dr_shift <= 32'd0;
            endcase
        end else if (state == STATE_SHIFT_DR) begin
            case (instruction)
                INSTR_IDCODE: dr_shift <= {tap_tdi, dr_shift[31:1]};
                INSTR_SELECT: dr_shift <= {27'd0, tap_tdi, dr_shift[4:1]};
                INSTR_STATUS: dr_shift <= {16'd0, tap_tdi, dr_shift[15:1]};
                default:      dr_shift <= {31'd0, tap_tdi};
            endcase
        end
    end

    // MBIST select and start
    wire update_select = (state == STATE_UPDATE_DR) & (instruction == INSTR_SELECT);
    wire update_start = (state == STATE_UPDATE_DR) & (instruction == INSTR_START) & dr_shift[0];
    wire raise = start_pending & ~start_req_q & ~ack_level;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            macro_q <= 5'd0;
        else if (update_select)
            macro_q <= dr_shift[4:0];
    end

    // A start written while the last request is still being acknowledged
    // waits here, so that the core sees a fresh rising edge for it. A reset
    // through TMS also drops the request, so a TAP that never saw trst_n
    // leaves no unknown request after five tck cycles with TMS high.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_pending <= 1'b0;
            start_req_q <= 1'b0;
        end else if (state == STATE_RESET) begin
            start_pending <= 1'b0;
            start_req_q <= 1'b0;
        end else begin
            start_pending <= update_start | (start_pending & ~raise);
            if (raise)
                start_req_q <= 1'b1;
            else if (ack_level)
                start_req_q <= 1'b0;
        end
    end

    // test data out, on the falling edge
    reg tdo_q;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo_q <= 1'b0;
        else if (state == STATE_SHIFT_IR)
            tdo_q <= ir_shift[0];
        else if (state == STATE_SHIFT_DR)
            tdo_q <= dr_shift[0];
        else
            tdo_q <= 1'b0;
    end

    assign tap_tdo = tdo_q;
    assign mbist_macro = macro_q;
    assign mbist_start_req = start_req_q;

endmodule
