// Four-state reset check of the top: no control output is unknown once its
// domain's reset has acted.
`timescale 1ns/1ps
module csched_reset_tb;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    always #0.588 clk = ~clk;
    always #1.0 hclk = ~hclk;
    always #10.0 tck = ~tck;

    // The resets start high and fall at 1 ns. An initial value of 0 makes no
    // edge, so the asynchronous clears of the TAP would never see one.
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n = 1'b1;

    // inputs, every one known from time 0
    logic [3:0]   susp_valid = '0;
    logic [150:0] susp_data = '0;
    logic         launch_ready = 1'b1;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = '0;
    logic         tap_tdi = 1'b0;
    logic         tap_tms = 1'b1;
    logic [7:0]   scan_in = '0;

    wire  [3:0]   susp_ready;
    wire          launch_valid;
    wire          launch_first;
    wire          launch_last;
    wire  [6:0]   launch_id;
    wire  [63:0]  launch_desc;
    wire  [3:0]   launch_lane_valid;
    wire  [575:0] launch_lanes;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          tap_tdo;
    wire  [7:0]   scan_out;

    // The bus's hready follows the slave, but stays known even if the slave
    // output is not, so that an X is reported and never fed back.
    wire ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

    csched dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .susp0_valid       (susp_valid[0]),
        .susp0_ready       (susp_ready[0]),
        .susp0_data        (susp_data),
        .susp1_valid       (susp_valid[1]),
        .susp1_ready       (susp_ready[1]),
        .susp1_data        (susp_data),
        .susp2_valid       (susp_valid[2]),
        .susp2_ready       (susp_ready[2]),
        .susp2_data        (susp_data),
        .susp3_valid       (susp_valid[3]),
        .susp3_ready       (susp_ready[3]),
        .susp3_data        (susp_data),
        .launch_valid      (launch_valid),
        .launch_ready      (launch_ready),
        .launch_first      (launch_first),
        .launch_last       (launch_last),
        .launch_id         (launch_id),
        .launch_desc       (launch_desc),
        .launch_lane_valid (launch_lane_valid),
        .launch_lanes      (launch_lanes),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (3'd2),
        .ahb_hburst        (3'd0),
        .ahb_hprot         (4'd0),
        .ahb_hmastlock     (1'b0),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .tck               (tck),
        .trst_n            (trst_n),
        .tap_tdi           (tap_tdi),
        .tap_tms           (tap_tms),
        .tap_tdo           (tap_tdo),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .scan_en           (1'b0),
        .test_mode         (1'b0)
    );

    // control outputs
    int  errors = 0;
    int  samples = 0;
    bit  checking = 1'b0;

    task automatic expect_known(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20)
                $error("%s is %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    task automatic check_outputs();
        samples++;
        expect_known("suspK_ready", 8'(susp_ready));
        expect_known("launch_valid", 8'(launch_valid));
        expect_known("launch_first", 8'(launch_first));
        expect_known("launch_last", 8'(launch_last));
        expect_known("launch_lane_valid", 8'(launch_lane_valid));
        expect_known("ahb_hreadyout", 8'(ahb_hreadyout));
        expect_known("ahb_hresp", 8'(ahb_hresp));
        expect_known("tap_tdo", 8'(tap_tdo));
        expect_known("scan_out", scan_out);
    endtask

    always @(negedge clk) if (checking) check_outputs();
    always @(negedge hclk) if (checking) check_outputs();
    always @(posedge tck) if (checking) check_outputs();

    // bus and TAP accesses
    task automatic ahb_read(logic [11:0] address);
        @(posedge hclk);
        ahb_hsel <= 1'b1;
        ahb_haddr <= address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b0;
        do @(posedge hclk); while (ahb_hready !== 1'b1);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
            @(posedge hclk);
            if (ahb_hreadyout === 1'b1) return;
        end
        $error("read of 0x%03x never completed", address);
    endtask

    task automatic tap_step(logic tms, logic tdi);
        @(negedge tck);
        tap_tms <= tms;
        tap_tdi <= tdi;
    endtask

    task automatic tap_read_idcode();
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 32; bit_index++)
            tap_step(bit_index == 31, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        #20us;
        $fatal(1, "RESET FAIL time-out");
    end

    initial begin
        // Power-up with every reset asserted. rst_n acts at the third clk
        // edge, hresetn at the first hclk edge and trst_n at once.
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        idle(12);
        checking = 1'b1;
        idle(40);

        // release in each domain's own way
        rst_n = 1'b1;
        @(posedge hclk);
        hresetn <= 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        idle(60);

        // idle traffic after release
        ahb_read(12'h000);
        tap_read_idcode();
        idle(40);

        // each reset alone, with the others running
        rst_n = 1'b0;
        idle(20);
        rst_n = 1'b1;
        idle(20);
        ahb_read(12'h004);
        @(posedge hclk);
        hresetn <= 1'b0;
        repeat (10) @(posedge hclk);
        hresetn <= 1'b1;
        ahb_read(12'h000);
        @(negedge tck);
        trst_n = 1'b0;
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
        tap_read_idcode();
        idle(40);

        if (samples == 0) $fatal(1, "RESET FAIL no samples taken");
        if (errors != 0) $fatal(1, "RESET FAIL %0d unknown samples of control outputs", errors);
        $display("RESET PASS %0d samples of nine control outputs, none unknown", samples);
        $finish;
    end

endmodule
