// Simulation model of fakeram_256x128, written from its Liberty pins
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [127:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    // +macro_idle gives its window in ns
    timeunit 1ns;
    timeprecision 1ps;

    reg [127:0] mem [0:255];

    // Faults for memory BIST runs, given as +mbist_fault=PATH:ADDRESS:BIT:VALUE[:AGGRESSOR]
    // (several separated by commas). PATH is matched against the end of the
    // wrapper's instance name. Without an aggressor the bit is stuck at VALUE.
    // With one, every write of 1 to that bit of the aggressor word sets the
    // bit to VALUE. Nothing is injected without the plusarg.
    integer fault_count;
    integer fault_address [0:7];
    integer fault_bit [0:7];
    reg     fault_value [0:7];
    integer fault_aggressor [0:7];
    integer fault;
    string  instance_name = $sformatf("%m");

    // Activity watch for the checks that hold the macro idle. +macro_watch[=SEED]
    // loads every word at time 0 with a pattern of the seed, the address and
    // the wrapper's name, and counts over the whole run. +macro_idle=FROM:TO
    // counts from FROM to TO ns against the words held at FROM, and fails the
    // run if the macro was enabled or a word changed. Either prints one
    // MACRO line when its count ends. Without them nothing changes.
    string  watch_name;
    bit     watching = 0;
    bit     idle_check = 0;
    integer watch_seed;
    real    idle_from;
    real    idle_to;
    integer changed;
    integer edges = 0;
    integer enabled = 0;
    integer written = 0;
    reg [127:0] kept [0:255];

    initial begin
        string list;
        string path;
        string part [0:4];
        integer parts;
        integer cut;
        string window;

        // a netlist's escaped names lose their backslash and closing space
        path = "";
        for (int i = 0; i < instance_name.len(); i++)
            if (instance_name[i] != "\\" && instance_name[i] != " ")
                path = {path, instance_name.substr(i, i)};

        // The sign-off flattener writes u_ before each flattened name, so a
        // ".u_u_" is read as ".u_" to keep the wrapper names of the RTL.
        for (int i = 0; i + 5 <= path.len(); i++)
            if (path.substr(i, i + 4) == ".u_u_")
                path = {path.substr(0, i), path.substr(i + 3, path.len() - 1)};

        // the wrapper's name
        cut = 0;
        for (int i = 0; i < path.len(); i++)
            if (path[i] == ".")
                cut = i;
        path = path.substr(0, cut - 1);

        // the same name below the bench's dut, as the RTL writes it
        watch_name = path;
        for (int i = 0; i + 5 <= path.len(); i++)
            if (path.substr(i, i + 4) == ".dut.")
                watch_name = path.substr(i + 5, path.len() - 1);

        fault_count = 0;
        if ($value$plusargs("mbist_fault=%s", list)) begin
            list = {list, ","};
            parts = 0;
            part[0] = "";
            for (int i = 0; i < list.len(); i++) begin
                if (list[i] == ",") begin
                    if ((parts != 3 && parts != 4) || part[0].len() == 0)
                        $fatal(1, "%s: cannot read +mbist_fault=%s", instance_name, list);
                    if (part[0].len() <= path.len() &&
                        path.substr(path.len() - part[0].len(), path.len() - 1) == part[0] &&
                        (path.len() == part[0].len() || path[path.len() - part[0].len() - 1] == ".")) begin
                        if (fault_count == 8)
                            $fatal(1, "%s: more than eight faults", instance_name);
                        fault_address[fault_count] = part[1].atoi();
                        fault_bit[fault_count] = part[2].atoi();
                        fault_value[fault_count] = part[3].atoi();
                        fault_aggressor[fault_count] = parts == 4 ? part[4].atoi() : -1;
                        if (fault_address[fault_count] >= 256 || fault_bit[fault_count] >= 128 ||
                            part[3].atoi() > 1 || fault_aggressor[fault_count] >= 256 ||
                            fault_aggressor[fault_count] == fault_address[fault_count])
                            $fatal(1, "%s: fault out of range in +mbist_fault=%s", instance_name, list);
                        fault_count = fault_count + 1;
                    end
                    parts = 0;
                    part[0] = "";
                end else if (list[i] == ":" && parts < 4) begin
                    parts = parts + 1;
                    part[parts] = "";
                end else begin
                    part[parts] = {part[parts], list.substr(i, i)};
                end
            end
        end

        if ($value$plusargs("macro_idle=%s", window)) begin
            if ($sscanf(window, "%f:%f", idle_from, idle_to) != 2 || idle_from < 0.0 || idle_to <= idle_from)
                $fatal(1, "%s: cannot read +macro_idle=%s", instance_name, window);
            idle_check = 1;
            #(idle_from);
            for (int i = 0; i < 256; i++)
                kept[i] = mem[i];
            watching = 1;
            #(idle_to - idle_from);
            watching = 0;
            watch_report();

            // Judged a picosecond later, so that every instance has printed its
            // line before the first error stops the run.
            #0.001;
            watch_judge();
        end else if ($test$plusargs("macro_watch")) begin
            if (!$value$plusargs("macro_watch=%d", watch_seed))
                watch_seed = 1;
            for (int i = 0; i < 256; i++) begin
                mem[i] <= known_word(i);
                kept[i] = known_word(i);
            end
            watching = 1;
        end
    end

    function [127:0] with_faults(input [127:0] word, input [7:0] address);
        integer index;
        begin
            with_faults = word;
            for (index = 0; index < fault_count; index = index + 1)
                if (fault_aggressor[index] < 0 && fault_address[index] == address)
                    with_faults[fault_bit[index]] = fault_value[index];
        end
    endfunction

    // read data is undefined after a cycle without a read
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                for (fault = 0; fault < fault_count; fault = fault + 1)
                    if (fault_aggressor[fault] == addr_in && wd_in[fault_bit[fault]] === 1'b1)
                        mem[fault_address[fault]][fault_bit[fault]] <= fault_value[fault];
            end
            rd_out <= with_faults(mem[addr_in], addr_in);
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

    function [127:0] known_word(input integer address);
        reg [31:0] hash;
        begin
            hash = watch_seed;
            for (int i = 0; i < watch_name.len(); i++)
                hash = hash * 33 + watch_name[i];
            for (int piece = 0; piece < 4; piece++) begin
                hash = (hash ^ address) * 32'h9E3779B1 + piece;
                known_word[32 * piece +: 32] = hash ^ (hash >> 15);
            end
        end
    endfunction

    function void watch_report();
        changed = 0;
        for (int i = 0; i < 256; i++)
            if (mem[i] !== kept[i])
                changed = changed + 1;
        $display("MACRO %s fakeram_256x128 edges %0d enabled %0d written %0d changed %0d words 256",
                 watch_name, edges, enabled, written, changed);
    endfunction

    function void watch_judge();
        if (enabled != 0 || changed != 0)
            $error("%s was enabled in %0d cycles and %0d words changed from %0.3f to %0.3f ns, where it must stay idle",
                   watch_name, enabled, changed, idle_from, idle_to);
    endfunction

    always @(posedge clk)
        if (watching) begin
            edges = edges + 1;
            if (ce_in !== 1'b0)
                enabled = enabled + 1;
            if (ce_in !== 1'b0 && we_in !== 1'b0)
                written = written + 1;
        end

    final
        if (watching) begin
            watch_report();
            if (idle_check)
                $error("%s: the run ended inside the idle window", watch_name);
        end

endmodule
