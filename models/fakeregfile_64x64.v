// Simulation model of fakeregfile_64x64, written from its Liberty pins
module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [5:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [5:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wclk
);

    reg [63:0] mem [0:63];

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

    initial begin
        string list;
        string path;
        string part [0:4];
        integer parts;
        integer cut;
        fault_count = 0;
        if ($value$plusargs("mbist_fault=%s", list)) begin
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
                        if (fault_address[fault_count] >= 64 || fault_bit[fault_count] >= 64 ||
                            part[3].atoi() > 1 || fault_aggressor[fault_count] >= 64 ||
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
    end

    function [63:0] with_faults(input [63:0] word, input [5:0] address);
        integer index;
        begin
            with_faults = word;
            for (index = 0; index < fault_count; index = index + 1)
                if (fault_aggressor[index] < 0 && fault_address[index] == address)
                    with_faults[fault_bit[index]] = fault_value[index];
        end
    endfunction

    // write port
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
            for (fault = 0; fault < fault_count; fault = fault + 1)
                if (fault_aggressor[fault] == waddr_in && (wdata_in[fault_bit[fault]] & wmask_in[fault_bit[fault]]) === 1'b1)
                    mem[fault_address[fault]][fault_bit[fault]] <= fault_value[fault];
        end
    end

    // read port; data is undefined after a cycle without a read
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= with_faults(mem[raddr_in], raddr_in);
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
