// Suspend port: a two-entry skid buffer at the pins.
// The head's target drives the crossbar straight from its register, and the
// second entry takes the record that arrives while the head waits, so ready
// comes from a flop. The two records stay in place and a read pointer names
// the head, so that neither entry's clock gate waits for the pop or for
// susp_valid. The port runs its own copy of the crossbar arbitration and pops
// its head on that copy's grant. In the cycle after the grant the popped
// entry drives the data bus to the slices. A record whose ID is out of range
// is accepted and dropped here, and it never reaches a slice.
module csched_suspend_port #(
    parameter IDS_PER_SLICE = 32,
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_enable,
    input  wire         scan_en,

    // pins
    input  wire         susp_valid,
    output wire         susp_ready,
    input  wire [150:0] susp_data,

    // head target, one-hot slice (all zero when empty)
    output wire [3:0]   head_target,

    // arbitration inputs, port k in bits [4k+3:4k], slice s in bit s
    input  wire [15:0]  all_targets,
    input  wire [3:0]   hold,
    output wire         pop,

    // record granted in the previous cycle
    output wire [4:0]   send_id,
    output wire [143:0] send_data,

    // events and status
    output wire         accepted,
    output wire         dropped,
    output wire         busy
);

    localparam [5:0] ID_LIMIT = IDS_PER_SLICE;

    reg [3:0]   head_target_q;
    reg [3:0]   spare_target_q;
    reg [148:0] entry0_q;
    reg [148:0] entry1_q;
    reg         read_q;
    reg         write_q;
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

    // Arbiter copy. The head pops when the slice that it targets is open
    // to this port, which keeps the head's own target, a local register, off
    // the arbiter's path.
    wire [15:0] open;

    csched_xbar_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .head_target (all_targets),
        .hold        (hold),
        .grant       (),
        .open        (open)
    );

    wire [3:0] port_open = {open[12 + PORT], open[8 + PORT], open[4 + PORT], open[PORT]};

    assign pop = |(head_target_q & port_open);

    // range check at the pins
    wire         accept = susp_valid & susp_ready;
    wire         in_range = {1'b0, susp_data[150:146]} < ID_LIMIT;
    wire         store = accept & in_range;
    wire [3:0]   in_target = 4'b0001 << susp_data[145:144];
    wire [148:0] in_record = {susp_data[150:146], susp_data[143:0]};

    // Entry moves. Each next value is formed for both outcomes of the pop,
    // which arrives last, so that the pop only selects between them.
    wire       head_full = |head_target_q;
    wire       spare_full = |spare_target_q;
    wire       refill = spare_full | store;
    wire [3:0] refill_target = spare_full ? spare_target_q : (store ? in_target : 4'd0);
    wire [3:0] head_stay = head_full ? head_target_q : refill_target;
    wire [3:0] spare_stay = head_full ? (store ? in_target : spare_target_q) : 4'd0;
    wire       room_stay = ~head_full | ~refill;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_target_q <= 4'd0;
            spare_target_q <= 4'd0;
            room_q <= 1'b1;
            read_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            head_target_q <= pop ? refill_target : head_stay;
            spare_target_q <= pop ? 4'd0 : spare_stay;
            room_q <= pop | room_stay;
            read_q <= read_q ^ pop;
            write_q <= write_q ^ store;
        end
    end

    // Record entries. The entry at the write pointer is free whenever ready
    // is up, so it takes the pins in every such cycle whether a record
    // arrives or not; only the targets say which entries hold records.
    // Gating on the transfer itself would put susp_valid, which arrives
    // late, on the clock gate's enable.
    wire entry0_clk;
    wire entry1_clk;

    csched_clock_gate u_entry0_gate (
        .clk       (clk),
        .enable    (room_q & enable_q & ~write_q),
        .scan_en   (scan_en),
        .gated_clk (entry0_clk)
    );

    csched_clock_gate u_entry1_gate (
        .clk       (clk),
        .enable    (room_q & enable_q & write_q),
        .scan_en   (scan_en),
        .gated_clk (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0_q <= in_record;
    end

    always @(posedge entry1_clk) begin
        entry1_q <= in_record;
    end

    // A popped record stays in its entry for the cycle after the pop, since
    // that entry is written again at the earliest on the next edge, so the
    // entry itself drives the data bus then. A register of its own there was
    // drawn to the middle of the strip, away from the entries.
    // The entry select is kept in eight copies, one for each group of
    // 19 bits, so that its fanout adds no buffer tree ahead of the buses'
    // long wires (run W16: 180 ps of tree on a path 112 ps short).
    reg         sent_q;
    reg  [7:0]  sent_entry_q;
    wire [148:0] sent_record;

    always @(posedge clk) begin
        sent_entry_q <= {8{read_q}};
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 149; bit_index = bit_index + 1) begin : g_sent
            assign sent_record[bit_index] = sent_entry_q[bit_index / 19] ? entry1_q[bit_index] : entry0_q[bit_index];
        end
    endgenerate

    // events, registered next to the pins
    reg accepted_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_q <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            sent_q <= pop;
            accepted_q <= store;
        end
    end

    // With all 32 local IDs in use no ID is out of range, and a drop register
    // would hold a constant.
    generate
        if (IDS_PER_SLICE < 32) begin : g_drops
            reg dropped_q;

            always @(posedge clk) begin
                if (!rst_n)
                    dropped_q <= 1'b0;
                else
                    dropped_q <= accept & ~in_range;
            end

            assign dropped = dropped_q;
        end else begin : g_no_drops
            assign dropped = 1'b0;
        end
    endgenerate

    assign head_target = head_target_q;
    assign send_id = sent_record[148:144];
    assign send_data = sent_record[143:0];
    assign accepted = accepted_q;

    // A record on the data bus is covered until the slice's busy is.
    assign busy = head_full | sent_q;

endmodule
