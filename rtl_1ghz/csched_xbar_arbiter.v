// One copy of the crossbar's arbitration, in every tap and every port.
// All eight copies see the same head targets and hold bits straight from
// their registers and reset together, so they grant the same ports in every
// cycle.
module csched_xbar_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] head_target,
    input  wire [3:0]  hold,

    // grant of slice t to port k in bit 4t + k, and in the same bit whether
    // that grant would be given if port k asked for slice t
    output wire [15:0] grant,
    output wire [15:0] open
);

    // Round robin from a one-hot pointer: port k would win when no port from
    // the pointer's up to k asks. The pointer comes from a register, so the
    // requests pass two levels of logic.
    function [3:0] round_robin;
        input [3:0] request;
        input [3:0] pointer;
        integer     k;
        begin
            for (k = 0; k < 4; k = k + 1)
                round_robin[k] = (pointer[k]
                                  | (pointer[(k + 3) % 4] & ~request[(k + 3) % 4])
                                  | (pointer[(k + 2) % 4] & ~request[(k + 2) % 4] & ~request[(k + 3) % 4])
                                  | (pointer[(k + 1) % 4] & ~request[(k + 1) % 4] & ~request[(k + 2) % 4]
                                     & ~request[(k + 3) % 4]));
        end
    endfunction

    genvar target;
    generate
        for (target = 0; target < 4; target = target + 1) begin : g_arbiter
            reg  [3:0] pointer;
            wire [3:0] request;

            assign request = {head_target[12 + target], head_target[8 + target],
                              head_target[4 + target], head_target[target]};

            // Hold is common to the arbiter's requests, so it gates the
            // grant last and keeps off the round robin's path.
            assign open[4 * target +: 4] = round_robin(request, pointer) & {4{~hold[target]}};
            assign grant[4 * target +: 4] = open[4 * target +: 4] & request;

            // the port after the granted one goes first next time
            always @(posedge clk) begin
                if (!rst_n)
                    pointer <= 4'b0001;
                else if ((|request) & ~hold[target])
                    pointer <= {grant[4 * target +: 3], grant[4 * target + 3]};
            end
        end
    endgenerate

endmodule
