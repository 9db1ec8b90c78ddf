// AHB-Lite slave of the register file, in the hclk domain.
// It checks each transfer against the bus rules and answers a bad one at once
// with a two-cycle ERROR. A legal access is handed to the core domain by a
// four-phase request and acknowledge, with its address and data held until the
// core answers, so no register of the block lives on this side.
module csched_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    input  wire        core_rst_n,
    output wire        access_req,
    output wire [9:0]  access_addr,
    output wire        access_write,
    output wire [31:0] access_wdata,
    input  wire        access_ack,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_WAIT = 2'd1;
    localparam STATE_ERROR = 2'd2;

    // core levels
    wire ack_level;
    wire core_running;

    csched_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     ({access_ack, core_rst_n}),
        .q     ({ack_level, core_running})
    );

    // address phase
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire register_address = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] != 3'd7);
    wire descriptor_address = (ahb_haddr[11:10] == 2'b01);
    wire legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (register_address | descriptor_address);

    reg [1:0]  state;
    reg        ready_q;
    reg        resp_q;
    reg [31:0] rdata_q;
    reg [9:0]  bus_addr;
    reg        bus_write;
    reg        req_q;
    reg [9:0]  hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;
    reg [3:0]  settle;

    // After hresetn the core may still be finishing the request that the
    // reset withdrew. We hold off the next request for eight cycles without an
    // acknowledge, which covers the round trip through both synchronizers.
    wire settled = (settle == 4'd0);
    wire launch = (state == STATE_WAIT) & ~req_q & ~ack_level & settled;
    wire answer = (state == STATE_WAIT) & req_q & ack_level;

    always @(posedge hclk) begin
        if (!hresetn)
            settle <= 4'd8;
        else if (!settled)
            settle <= ack_level ? 4'd8 : settle - 4'd1;
    end

    // bus response
    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
            resp_q <= 1'b0;
            req_q <= 1'b0;
        end else if (ready_q) begin
            resp_q <= 1'b0;
            if (transfer && legal) begin
                state <= STATE_WAIT;
                ready_q <= 1'b0;
            end else if (transfer) begin
                state <= STATE_ERROR;
                ready_q <= 1'b0;
                resp_q <= 1'b1;
            end else begin
                state <= STATE_IDLE;
            end
        end else if (state == STATE_ERROR) begin
            ready_q <= 1'b1;
        end else if (launch && !core_running) begin
            state <= STATE_ERROR;
            resp_q <= 1'b1;
        end else if (launch) begin
            req_q <= 1'b1;
        end else if (answer) begin
            req_q <= 1'b0;
            if (access_error) begin
                state <= STATE_ERROR;
                resp_q <= 1'b1;
            end else begin
                state <= STATE_IDLE;
                ready_q <= 1'b1;
            end
        end
    end

    always @(posedge hclk) begin
        if (ready_q && transfer) begin
            bus_addr <= ahb_haddr[11:2];
            bus_write <= ahb_hwrite;
        end
    end

    // Held for the core. These registers have no reset, because the core may
    // still be capturing them in the cycles after hresetn.
    always @(posedge hclk) begin
        if (launch) begin
            hold_addr <= bus_addr;
            hold_write <= bus_write;
            hold_wdata <= ahb_hwdata;
        end
    end

    always @(posedge hclk) begin
        if (!hresetn)
            rdata_q <= 32'd0;
        else if (answer && !hold_write)
            rdata_q <= access_rdata;
    end

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp = resp_q;
    assign ahb_hrdata = rdata_q;
    assign access_req = req_q;
    assign access_addr = hold_addr;
    assign access_write = hold_write;
    assign access_wdata = hold_wdata;

endmodule
