// Pop walker and bank steering of the slice SRAMs.
// Every cycle the walker reads the link word of the current record, and the
// link field returns to the link SRAM address pins through the bank select, the
// head mux and the steering mux by the next edge, with no register in the loop.
// The push writes the bank that the pop leaves free, and the state SRAMs repeat
// both accesses one cycle later from registered addresses.
module csched_slice_walker (
    input  wire         clk,
    input  wire         rst_n,

    // next wave from the former
    input  wire         next_valid,
    input  wire [4:0]   next_id,
    input  wire [8:0]   next_head,
    input  wire [5:0]   next_size,
    output wire         wave_start,
    input  wire         credit,

    // push, link stage
    input  wire         push_valid,
    input  wire [31:0]  push_word,
    input  wire         balance_bank,
    input  wire [7:0]   free_slot0,
    input  wire [7:0]   free_slot1,
    output wire         push_bank,

    // push, state stage
    input  wire         commit_valid,
    input  wire         commit_bank,
    input  wire [7:0]   commit_slot,
    input  wire [127:0] commit_value,

    // link SRAMs
    output wire         link0_ce,
    output wire         link0_we,
    output wire [7:0]   link0_addr,
    output wire         link1_ce,
    output wire         link1_we,
    output wire [7:0]   link1_addr,
    output wire [31:0]  link_wdata,
    input  wire [31:0]  link0_rdata,
    input  wire [31:0]  link1_rdata,

    // state SRAMs
    output wire         state0_ce,
    output wire         state0_we,
    output wire [7:0]   state0_addr,
    output wire         state1_ce,
    output wire         state1_we,
    output wire [7:0]   state1_addr,
    output wire [127:0] state_wdata,

    // record whose link word is read in this cycle
    output wire         read_valid,
    output wire         read_first,
    output wire         read_last,
    output wire [4:0]   read_id,
    output wire [5:0]   read_size,
    output wire [5:0]   read_count,
    output wire [8:0]   read_addr,
    output wire [15:0]  read_tag
);

    reg       read_valid_q;
    reg       read_first_q;
    reg       read_last_q;
    reg [4:0] read_id_q;
    reg [5:0] read_size_q;
    reg [5:0] read_count_q;
    reg [8:0] read_addr_q;
    reg [1:0] credits;

    // bank select
    wire [31:0] read_word = read_addr_q[8] ? link1_rdata : link0_rdata;
    wire [8:0]  read_link = read_word[8:0];

    // head mux
    wire       walk_on = read_valid_q & ~read_last_q;
    wire [8:0] fetch_addr = walk_on ? read_link : next_head;
    wire       fetch = walk_on | wave_start;

    assign wave_start = next_valid & (credits != 2'd0) & ~walk_on;

    // bank steering
    wire link0_fetch = fetch & ~fetch_addr[8];
    wire link1_fetch = fetch & fetch_addr[8];

    assign push_bank = fetch ? ~fetch_addr[8] : balance_bank;

    wire link0_store = push_valid & ~push_bank;
    wire link1_store = push_valid & push_bank;

    assign link0_ce = link0_fetch | link0_store;
    assign link0_we = link0_store;
    assign link0_addr = link0_fetch ? fetch_addr[7:0] : free_slot0;
    assign link1_ce = link1_fetch | link1_store;
    assign link1_we = link1_store;
    assign link1_addr = link1_fetch ? fetch_addr[7:0] : free_slot1;
    assign link_wdata = push_word;

    // state SRAMs, one cycle behind
    wire state0_fetch = read_valid_q & ~read_addr_q[8];
    wire state1_fetch = read_valid_q & read_addr_q[8];
    wire state0_store = commit_valid & ~commit_bank;
    wire state1_store = commit_valid & commit_bank;

    assign state0_ce = state0_fetch | state0_store;
    assign state0_we = state0_store;
    assign state0_addr = state0_fetch ? read_addr_q[7:0] : commit_slot;
    assign state1_ce = state1_fetch | state1_store;
    assign state1_we = state1_store;
    assign state1_addr = state1_fetch ? read_addr_q[7:0] : commit_slot;
    assign state_wdata = commit_value;

    // read stage
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_first_q <= 1'b0;
            read_last_q <= 1'b0;
            read_id_q <= 5'd0;
            read_size_q <= 6'd0;
            read_count_q <= 6'd0;
        end else if (wave_start) begin
            read_valid_q <= 1'b1;
            read_first_q <= 1'b1;
            read_last_q <= (next_size == 6'd1);
            read_id_q <= next_id;
            read_size_q <= next_size;
            read_count_q <= next_size - 6'd1;
        end else if (walk_on) begin
            read_first_q <= 1'b0;
            read_last_q <= (read_count_q == 6'd1);
            read_count_q <= read_count_q - 6'd1;
        end else begin
            read_valid_q <= 1'b0;
            read_first_q <= 1'b0;
            read_last_q <= 1'b0;
        end
    end

    // also the state SRAM address
    always @(posedge clk) begin
        read_addr_q <= fetch_addr;
    end

    // launch buffer credits
    always @(posedge clk) begin
        if (!rst_n)
            credits <= 2'd2;
        else if (credit != wave_start)
            credits <= credit ? credits + 2'd1 : credits - 2'd1;
    end

    assign read_valid = read_valid_q;
    assign read_first = read_first_q;
    assign read_last = read_last_q;
    assign read_id = read_id_q;
    assign read_size = read_size_q;
    assign read_count = read_count_q;
    assign read_addr = read_addr_q;
    assign read_tag = read_word[24:9];

endmodule
