// Scan shift through the slice's routed netlist. Every chain gets its own
// pseudo-random bit stream, and both ends are written to a trace, one line
// a cycle, for scripts/check_scan.py to align.
`timescale 1ns/1ps
module csched_slice_scan_tb;

    localparam int CHAINS = 8;

    int cycles = 2048;
    string trace_file = "scan_trace.txt";

    // Activity dump for the shift power check, from cycle activity_from to
    // the end of the run
    string activity_file = "";
    int activity_from = 0;

    // 100 MHz shift clock
    logic clk = 1'b0;
    always #5.0 clk = ~clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    csched_slice dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .push_target     (16'd0),
        .push_id         (20'd0),
        .push_data       (576'd0),
        .push_hold       (4'd0),
        .hold            (),
        .pop_valid       (),
        .pop_first       (),
        .pop_last        (),
        .pop_id          (),
        .pop_size        (),
        .pop_data        (),
        .credit          (1'b0),
        .cfg_slice       (2'd0),
        .cfg_flush       (1'b0),
        .cfg_age_limit   (15'd0),
        .stat_busy       (),
        .mbist_start     (1'b0),
        .mbist_select    (2'd0),
        .mbist_busy      (),
        .mbist_done      (),
        .mbist_fail      (),
        .mbist_fail_addr (),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .scan_en         (1'b1),
        .test_mode       (1'b1)
    );

    // one 16-bit LFSR a chain, each from its own seed
    logic [15:0] lfsr [CHAINS];

    initial begin
        int trace;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("trace=%s", trace_file));
        void'($value$plusargs("activity=%s", activity_file));
        void'($value$plusargs("activity_from=%d", activity_from));
        trace = $fopen(trace_file, "w");
        if (trace == 0) $fatal(1, "SCAN cannot write %s", trace_file);

        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 16'hace1 ^ (16'(chain + 1) * 16'h1357);

        // The lockup latch at each chain's end is open while clk is low, so
        // the ends are read just after the falling edge, when the last flop's
        // new value has reached the pin. A bit driven here is taken at the
        // next rising edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            logic [CHAINS-1:0] ends;

            @(negedge clk);
            #1;
            if (activity_file != "" && cycle == activity_from) begin
                $dumpfile(activity_file);
                $dumpvars(0, dut);
                $display("SCAN ACTIVITY from %0t", $realtime);
            end
            ends = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                               lfsr[chain][15:1]};
            end
            $fwrite(trace, "%0d %02x %02x\n", cycle, scan_in, ends);
        end

        $fclose(trace);
        $display("SCAN TRACE %0d cycles", cycles);
        $finish;
    end

endmodule
