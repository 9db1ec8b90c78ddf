// Crossbar tap at the input of one slice.
// The tap holds one copy of the crossbar's 4x4 round-robin arbitration, as
// does every suspend port, and registers the one-hot port select of its own
// slice. In the next cycle it muxes the selected port's send register into
// the slice input register, so neither the arbiter nor the data path has to
// share a cycle with the other. The slice number is an input, because all
// four slices are one layout.
module csched_xbar_tap (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   slice,

    // port head targets and send registers, port k in bits [4k+3:4k],
    // [5k+4:5k] and [144k+143:144k]
    input  wire [15:0]  head_target,
    input  wire [19:0]  send_id,
    input  wire [575:0] send_data,
    input  wire [3:0]   hold,

    // to the slice input register
    output wire         push_valid,
    output wire [4:0]   push_id,
    output wire [143:0] push_data
);

    wire [15:0] grant;

    csched_xbar_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .head_target (head_target),
        .hold        (hold),
        .grant       (grant),
        .open        ()
    );

    // select register
    reg [3:0] select_q;

    always @(posedge clk) begin
        if (!rst_n)
            select_q <= 4'd0;
        else
            case (slice)
                2'd0: select_q <= grant[3:0];
                2'd1: select_q <= grant[7:4];
                2'd2: select_q <= grant[11:8];
                default: select_q <= grant[15:12];
            endcase
    end

    // data mux
    assign push_valid = |select_q;
    assign push_id = ({5{select_q[0]}} & send_id[4:0])
                   | ({5{select_q[1]}} & send_id[9:5])
                   | ({5{select_q[2]}} & send_id[14:10])
                   | ({5{select_q[3]}} & send_id[19:15]);
    assign push_data = ({144{select_q[0]}} & send_data[143:0])
                     | ({144{select_q[1]}} & send_data[287:144])
                     | ({144{select_q[2]}} & send_data[431:288])
                     | ({144{select_q[3]}} & send_data[575:432]);

endmodule
