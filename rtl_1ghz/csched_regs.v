// Register file and descriptor window, in the core domain.
// An access arrives from the bus slave as a held request. We take its address
// and data when the synchronized request rises, serve it (a register at once,
// the descriptor table when the launcher lets us in) and answer with a held
// acknowledge, error bit and read data until the request falls. During a core
// reset every new request is answered with an error and has no effect, while
// an answer already given is kept until the slave has seen it.
module csched_regs #(
    parameter IDS_PER_SLICE = 32
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        access_req,
    input  wire [9:0]  access_addr,
    input  wire        access_write,
    input  wire [31:0] access_wdata,
    output wire        access_ack,
    output wire        access_error,
    output wire [31:0] access_rdata,
    output wire        cfg_enable,
    output wire        cfg_flush,
    output wire [14:0] cfg_age_limit,
    output wire        ctrl_enable,
    input  wire        stat_busy,
    input  wire [2:0]  count_records,
    input  wire [2:0]  count_range_errors,
    input  wire        count_wave,
    input  wire        mbist_busy,
    output wire        desc_req,
    output wire        desc_write,
    output wire [6:0]  desc_index,
    output wire [63:0] desc_wdata,
    input  wire        desc_done,
    input  wire [63:0] desc_rdata
);

    localparam INDEX_INFO = 3'd0;
    localparam INDEX_CTRL = 3'd1;
    localparam INDEX_AGE_LIMIT = 3'd2;
    localparam INDEX_STATUS = 3'd3;
    localparam INDEX_RANGE_ERRORS = 3'd4;
    localparam INDEX_RECORDS = 3'd5;
    localparam INDEX_WAVES = 3'd6;

    // The request is synchronized without a reset, so that a core reset sees
    // the slave's real request and answers it.
    wire req_level;

    csched_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (access_req),
        .q     (req_level)
    );

    reg        serving;
    reg        withdrawn;
    reg        ack_q;
    reg        error_q;
    reg [31:0] rdata_q;
    reg [9:0]  addr_q;
    reg        write_q;
    reg [31:0] wdata_q;
    reg        table_req_q;

    wire take = core_rst_n & req_level & ~ack_q & ~serving;

    // request decode
    wire take_table = (access_addr[9:8] == 2'b01) & (~access_write | access_addr[0]);
    wire is_descriptor = (addr_q[9:8] == 2'b01);
    wire is_high = addr_q[0];
    wire [2:0] index = addr_q[2:0];
    wire needs_table = is_descriptor & (~write_q | is_high);
    wire finish = serving & (~needs_table | desc_done);
    wire reg_write = finish & core_rst_n & write_q & ~is_descriptor;
    wire answer = finish & req_level & ~withdrawn;

    always @(posedge clk) begin
        if (take) begin
            addr_q <= access_addr;
            write_q <= access_write;
            wdata_q <= access_wdata;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            serving <= 1'b0;
            withdrawn <= 1'b0;
            table_req_q <= 1'b0;
        end else if (take) begin
            serving <= 1'b1;
            withdrawn <= 1'b0;
            table_req_q <= take_table;
        end else if (serving) begin
            if (finish)
                serving <= 1'b0;
            if (!req_level)
                withdrawn <= 1'b1;
            if (desc_done)
                table_req_q <= 1'b0;
        end
    end

    // registers
    reg        enable_q;
    reg        flush_q;
    reg [14:0] age_limit_q;
    reg        range_flag_q;
    reg [31:0] range_errors_q;
    reg [31:0] records_q;
    reg [31:0] waves_q;
    reg [31:0] staging_q;

    wire write_ctrl = reg_write & (index == INDEX_CTRL);
    wire write_age_limit = reg_write & (index == INDEX_AGE_LIMIT);
    wire write_status = reg_write & (index == INDEX_STATUS);
    wire write_range_errors = reg_write & (index == INDEX_RANGE_ERRORS);
    wire write_staging = finish & core_rst_n & write_q & is_descriptor & ~is_high;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            enable_q <= 1'b0;
            flush_q <= 1'b0;
            age_limit_q <= 15'h0400;
        end else begin
            flush_q <= write_ctrl & wdata_q[1];
            if (write_ctrl)
                enable_q <= wdata_q[0];
            if (write_age_limit)
                age_limit_q <= wdata_q[14:0];
        end
    end

    // counter events, registered here because they come from across the top
    reg [2:0] records_event_q;
    reg [2:0] range_event_q;
    reg       wave_event_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            records_event_q <= 3'd0;
            range_event_q <= 3'd0;
            wave_event_q <= 1'b0;
        end else begin
            records_event_q <= count_records;
            range_event_q <= count_range_errors;
            wave_event_q <= count_wave;
        end
    end

    // Counters. Each is one 32-bit register, written whole in every cycle,
    // so a read never sees half an update. Only the low six bits add the
    // event in the cycle. The upper 26 bits take their increment from two
    // 13-bit registers that add one to them in the cycle before. An event
    // adds at most 4, so the low bits carry at most once in 15 cycles, and
    // the increment is always up to date when it is taken.
    reg [13:0] range_errors_step_low;
    reg [13:0] range_errors_step_high;
    reg [13:0] records_step_low;
    reg [13:0] records_step_high;
    reg [13:0] waves_step_low;
    reg [13:0] waves_step_high;

    always @(posedge clk) begin
        range_errors_step_low <= {1'b0, range_errors_q[18:6]} + 14'd1;
        range_errors_step_high <= {1'b0, range_errors_q[31:19]} + 14'd1;
        records_step_low <= {1'b0, records_q[18:6]} + 14'd1;
        records_step_high <= {1'b0, records_q[31:19]} + 14'd1;
        waves_step_low <= {1'b0, waves_q[18:6]} + 14'd1;
        waves_step_high <= {1'b0, waves_q[31:19]} + 14'd1;
    end

    wire [25:0] range_errors_step = {range_errors_step_low[13] ? range_errors_step_high[12:0] : range_errors_q[31:19],
                                     range_errors_step_low[12:0]};
    wire [25:0] records_step = {records_step_low[13] ? records_step_high[12:0] : records_q[31:19],
                                records_step_low[12:0]};
    wire [25:0] waves_step = {waves_step_low[13] ? waves_step_high[12:0] : waves_q[31:19], waves_step_low[12:0]};

    wire [6:0]  range_errors_low = {1'b0, range_errors_q[5:0]} + {4'd0, range_event_q};
    wire [6:0]  records_low = {1'b0, records_q[5:0]} + {4'd0, records_event_q};
    wire [6:0]  waves_low = {1'b0, waves_q[5:0]} + {6'd0, wave_event_q};

    // saturation, when the upper bits are all ones and the low bits carry
    wire        range_errors_full = range_errors_low[6] & range_errors_step_low[13] & range_errors_step_high[13];
    wire [31:0] range_errors_next = range_errors_full ? 32'hFFFF_FFFF
                                  : {range_errors_low[6] ? range_errors_step : range_errors_q[31:6],
                                     range_errors_low[5:0]};
    wire [31:0] records_next = {records_low[6] ? records_step : records_q[31:6], records_low[5:0]};
    wire [31:0] waves_next = {waves_low[6] ? waves_step : waves_q[31:6], waves_low[5:0]};

    // A clear and new events in one cycle: the events are counted after the
    // clear, so none is lost.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            range_flag_q <= 1'b0;
            range_errors_q <= 32'd0;
            records_q <= 32'd0;
            waves_q <= 32'd0;
        end else begin
            if (range_event_q != 3'd0)
                range_flag_q <= 1'b1;
            else if (write_status && wdata_q[1])
                range_flag_q <= 1'b0;
            if (write_range_errors)
                range_errors_q <= {29'd0, range_event_q};
            else
                range_errors_q <= range_errors_next;
            records_q <= records_next;
            waves_q <= waves_next;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n)
            staging_q <= 32'd0;
        else if (write_staging)
            staging_q <= wdata_q;
    end

    // read data
    wire [7:0] ids_per_slice = IDS_PER_SLICE;
    reg  [31:0] register_value;

    always @(*) begin
        case (index)
            INDEX_INFO:         register_value = {8'd0, 8'd4, ids_per_slice, 8'h01};
            INDEX_CTRL:         register_value = {31'd0, enable_q};
            INDEX_AGE_LIMIT:    register_value = {17'd0, age_limit_q};
            INDEX_STATUS:       register_value = {29'd0, mbist_busy, range_flag_q, stat_busy};
            INDEX_RANGE_ERRORS: register_value = range_errors_q;
            INDEX_RECORDS:      register_value = records_q;
            INDEX_WAVES:        register_value = waves_q;
            default:            register_value = 32'd0;
        endcase
    end

    wire [31:0] table_value = is_high ? desc_rdata[63:32] : desc_rdata[31:0];
    wire [31:0] read_value = is_descriptor ? table_value : register_value;

    // Answer. The error bit and read data are held with the acknowledge and
    // change only when it rises, because the slave samples them on its
    // synchronized copy of it.
    always @(posedge clk) begin
        if (!core_rst_n)
            ack_q <= req_level;
        else if (ack_q)
            ack_q <= req_level;
        else
            ack_q <= answer;
    end

    always @(posedge clk) begin
        if (!ack_q && req_level) begin
            error_q <= ~(answer & (core_rst_n | needs_table));
            rdata_q <= read_value;
        end
    end

    assign access_ack = ack_q;
    assign access_error = error_q;
    assign access_rdata = rdata_q;

    // A table request is withdrawn as soon as the core enters reset, so that
    // the launcher starts no access that the reset would leave unanswered.
    assign desc_req = table_req_q & core_rst_n;
    assign desc_write = write_q;
    assign desc_index = addr_q[7:1];
    assign desc_wdata = {wdata_q, staging_q};

    assign cfg_enable = enable_q & ~mbist_busy;
    assign cfg_flush = flush_q;
    assign cfg_age_limit = age_limit_q;
    assign ctrl_enable = enable_q;

endmodule
