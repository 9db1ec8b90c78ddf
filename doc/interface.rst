Interface specification
=======================

The continuation scheduler ``csched`` takes suspended shader lanes on four
suspend ports, queues them by continuation ID, and launches them again as waves
of up to 32 lanes of one ID on a single launch port. This document gives what is
seen at the ports and registers, fully enough to verify the block from outside.
How the design does it is in :doc:`plan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk``
     - 1.176 ns (850 MHz)
     - ``rst_n``, asynchronous input, active low
     - every queue, the launch path, every register, the memory BIST
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - ``hresetn``, synchronous to ``hclk``, active low
     - the AHB-Lite bus interface only
   * - ``tck``
     - 20 ns (50 MHz)
     - ``trst_n``, asynchronous, active low
     - the TAP controller and its instruction and data registers

The three clocks are asynchronous to each other. Each reset acts on its own
domain alone, and the other domains keep running.

Ports
-----

All ports are sampled and driven on the rising edge of their clock. A
valid/ready transfer happens on every edge at which both are high. Once valid
is high it stays high, with its data unchanged, until the transfer happens.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``suspK_valid``
     - in
     - 1
     - clk
     - a record on suspend port K (K = 0 to 3)
   * - ``suspK_ready``
     - out
     - 1
     - clk
     - port K accepts a record
   * - ``suspK_data``
     - in
     - 151
     - clk
     - the record (see below)
   * - ``launch_valid``
     - out
     - 1
     - clk
     - a beat of a wave
   * - ``launch_ready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``launch_first``, ``launch_last``
     - out
     - 1
     - clk
     - first and last beat of a wave (both on a one-beat wave)
   * - ``launch_id``
     - out
     - 7
     - clk
     - continuation ID of the wave
   * - ``launch_desc``
     - out
     - 64
     - clk
     - the ID's descriptor, the same on every beat of a wave
   * - ``launch_lane_valid``
     - out
     - 4
     - clk
     - lanes of this beat that carry a record
   * - ``launch_lanes``
     - out
     - 576
     - clk
     - four lanes of 144 bits; lane j is ``launch_lanes[144*j+143:144*j]``
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - bus clock and reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs (``hburst``, ``hprot`` and ``hmastlock`` are
       ignored)
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tap_tdi``, ``tap_tms``
     - in
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - ``tap_tdo``
     - out
     - 1
     - tck
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     -
     - clk
     - scan chain inputs, shift enable and test mode (0 in normal operation)
   * - ``scan_out[7:0]``
     - out
     - 8
     - clk
     - scan chain outputs

Records and lanes
-----------------

A suspend record has 151 bits. A launch lane has the same layout without the ID.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``, ``[63:32]``, ``[95:64]``, ``[127:96]``
     - live values 0 to 3
   * - ``[143:128]``
     - wave and lane tag
   * - ``[150:144]``
     - continuation ID (0 to 127), in the record only

Each ID is owned by the slice whose number equals the ID's two low bits, so IDs
0, 4, 8 and so on go to slice 0. The block is built with ``IDS_PER_SLICE`` IDs
in each slice (see the INFO register). An ID at or above
``4 * IDS_PER_SLICE`` is out of range.

Suspend ports
-------------

Each port accepts one record per cycle. ``suspK_ready`` is low while the
control register's enable bit is 0, while the core is in reset, and while the
port's two-entry input buffer is full. A record is accepted whatever its ID. An
out-of-range record is dropped, counted in RANGE_ERRORS and flagged in STATUS,
so the port never stalls on it.

Each port holds at most two records, and only the oldest record of each port
competes in a cycle. A slice takes at most one record per cycle. When the
oldest records of several ports belong to one slice, a round-robin arbiter of
that slice takes one of them and the others wait, so the order between ports
is free. The records of one port are taken in the order they were accepted.
With the oldest records of the four ports aimed at four different slices, the
block takes four records per cycle. With uniformly random IDs it saturates near
2.6 records per cycle, because a port whose oldest record waits blocks the
records behind it.

A slice stops taking records while its storage is nearly full, that is, while
one of its two banks of 256 records has fewer than 6 free records. While no
wave is leaving a slice, its new records go to the bank with more free records,
so a slice takes at least 500 records before it stops. Records then wait at the
ports, and ``suspK_ready`` falls once a port's buffer is full.

An accepted record is counted in its ID's queue within five cycles, if no other
record is ahead of it at the port.

Waves
-----

Each slice keeps the records of each of its IDs in a list, in arrival order.
A list is closed and becomes a wave when:

1. it reaches 32 records (a full wave),
2. its oldest record has waited longer than AGE_LIMIT cycles,
3. its slice runs short of storage (fewer than 48 free records in either
   bank), in which case the slice's fullest list is taken, or
4. a flush is written to CTRL. A flush marks the lists that hold records when
   the write reaches the core, which is after its address phase, so every
   record counted in its queue before the address phase leaves in a marked
   list or earlier. The marked lists are launched one after another, and a
   record that joins a marked list before it leaves goes with it.

A full list goes first, except that after each full list a slice launches an
over-age list next, if it has one whose ID has no full list waiting. Over-age
lists leave oldest first, except that lists whose oldest records arrived less
than one scan round apart (32 cycles, 34 in release 2.0) may leave in the order
in which the scan finds them. An over-age list is launched within
AGE_LIMIT + 64 cycles of its oldest record's arrival, plus 16 cycles for each
wave that its slice launches first. Cycles in which ``launch_valid`` is high do
not count. A record that arrives in the cycle its list is closed starts the
next list. The waves of one ID leave in the order their lists were closed, so
the records of one ID from one port leave in waves whose order is that of
acceptance. Records of one ID accepted later at the same port never leave in an
earlier wave.

Each slice holds 512 records. When the records of one slice are spread over N
active IDs that fill at equal rates and close in turn, the slice needs about
32 + 16 (N - 1) records to close only full waves. The pressure level keeps a
slice near 416 records, which the formula reaches at N = 25, so only full waves
close for N up to 23, and the block keeps four records a cycle up to N = 25.
With all 32 IDs of each slice active, lists close at about 25 records and the
launch port carries about 2.7 lanes per cycle. The testbench's ``all_ids`` run,
with random IDs over all 128, reports both figures (2.66 lanes a cycle in run
M1 on release 1.3's RTL).

Launch port
-----------

A wave of N records (1 to 32) leaves as ceil(N / 4) beats on the launch port,
with no beat of another wave between them. ``launch_valid`` stays high from a
wave's first beat to its last. Every beat but the last
carries four lanes. The last carries the remaining one to four lanes, in lane
positions that are free, and ``launch_lane_valid`` marks them. The order of the
records over the lanes and beats of a wave is free, because every lane carries
its tag. ``launch_first`` is high on the first beat, ``launch_last`` on the last,
and ``launch_id`` and ``launch_desc`` are the same on every beat. A full wave
takes exactly eight beats.

``launch_valid`` does not wait for ``launch_ready``, and a receiver may wait for
``launch_valid`` before it raises ``launch_ready``. Under back-pressure every
launch output holds its value. ``launch_valid`` is low while the core is in
reset.

Waves from the four slices are launched round-robin among the slices that have a
complete wave waiting. Each slice can have two complete waves waiting. While
both are waiting it takes at most one more open list, by age, storage pressure
or a flush, and lists still close at 32 records.

``launch_desc`` is the descriptor table's entry for ``launch_id``, read just
before the wave's first beat is presented. A wave whose first beat appears after
a descriptor write has completed on the bus carries the new value. A wave whose
first beat appeared before the write's address phase carries the old value. In
between, either value may appear, but the same one on every beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Oldest records of several ports aimed at one slice in one cycle
     - a round-robin arbiter of that slice takes one; the order between ports
       is free, and each port keeps its own order
   * - A record for an ID in the cycle its list is closed or taken
     - the record starts the ID's next list
   * - A push and a pop in one slice in one cycle
     - both proceed; the push always finds a free record in the bank that the
       pop does not read, so neither waits
   * - Records of several slices arriving at the launch queue in one cycle
     - each goes to its own lane group; no slice ever waits for another
   * - An AHB descriptor access and a launcher read of the table
     - the launcher's read goes first and the AHB access waits; the value
       carried by a wave follows the rule in Launch port
   * - A memory BIST start and traffic
     - the start is refused unless CTRL.enable is 0 and STATUS.busy is 0
   * - A flush and records arriving for a marked list
     - the records leave with the marked list, as in Waves

Registers
---------

The registers are 32 bits wide and are reached through the AHB-Lite port at
word-aligned addresses. Every register lives in the core clock domain, and each
access crosses into it and back, so every access has wait states. Every
access ends within 16 ``hclk`` cycles of its address phase, a descriptor
access included, and the first access after ``hresetn`` rises within 24. Only
32-bit accesses (``hsize`` = 2) to the
addresses below are allowed. Any other size, an unaligned address or an address
not listed ends with a two-cycle ERROR response and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - INFO
     - RO
     - see fields
     - [7:0] version (0x01), [15:8] IDS_PER_SLICE, [23:16] slices (4),
       [31:24] zero
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable, [1] flush (write 1 to close every open list; reads 0)
   * - 0x008
     - AGE_LIMIT
     - RW
     - 0x0400
     - [14:0] age limit in ``clk`` cycles
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0
     - [0] busy (a record is held anywhere in the block), [1] range error
       (sticky, write 1 to clear), [2] MBIST running
   * - 0x010
     - RANGE_ERRORS
     - RO, write clears
     - 0
     - out-of-range records dropped, saturating at 0xFFFFFFFF; a write of any
       value clears it
   * - 0x014
     - RECORDS
     - RO
     - 0
     - records accepted in range, wrapping
   * - 0x018
     - WAVES
     - RO
     - 0
     - waves launched (last beats accepted), wrapping
   * - 0x400 + 8 x ID
     - DESC_LO
     - RW
     - undefined
     - bits [31:0] of the ID's descriptor
   * - 0x404 + 8 x ID
     - DESC_HI
     - RW
     - undefined
     - bits [63:32] of the ID's descriptor

Bits not listed read 0, and writes to them are ignored.

The descriptor table holds 128 descriptors and has no write mask. A write to a
DESC_LO address only stores the word in a staging register, which is shared by
all IDs. A write to a DESC_HI address writes the whole 64-bit entry of its ID,
with the staging register as the low word. Software must therefore write
DESC_LO and then DESC_HI of the same ID. Reads return the table's entry, not
the staging register. The table's contents after power-up, and after a memory
BIST run on it, are undefined. A core reset leaves the table's contents as they
were but clears the staging register.

CTRL.enable opens the suspend ports. While it is 0 the ports accept nothing,
and queued records still leave through the age limit, storage pressure or a
flush. Counters change once per event, and a write to a read-only register or
field is ignored.

Test access port
----------------

The TAP follows IEEE 1149.1. It has a 4-bit instruction register, which loads
0b0101 in Capture-IR and IDCODE in Test-Logic-Reset. There is no boundary-scan
register, because the block's pins face other logic inside the GPU.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE
     - 32 bits, 0x1C5C0001 (version 1, part 0xC5C0, manufacturer field zero,
       to be assigned at integration)
   * - 0b0010
     - MBIST_SELECT
     - 5 bits, the macro number for the next run (captures the current one)
   * - 0b0011
     - MBIST_START
     - 1 bit, captures 0; Update-DR with 1 requests a run on the selected
       macro
   * - 0b0100
     - MBIST_STATUS
     - 16 bits, captured: [0] busy, [1] done, [2] fail, [3] refused,
       [11:4] first failing address, [15:12] zero
   * - 0b1111 and every other code
     - BYPASS
     - 1 bit

Data registers shift in at ``tap_tdi`` least significant bit first.

Memory BIST
-----------

The MBIST controller runs March C- at the core clock rate on one macro at a
time: w0, then up r0 w1, up r1 w0, down r0 w1, down r1 w0, and r0, on
every address. Macro numbers are given below.

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
     - Words x bits
   * - 0 to 11
     - launch queue, lane group g, part p: number 3g + p
     - 64 x 64
   * - 12
     - descriptor table
     - 128 x 64
   * - 13 + 4s to 16 + 4s
     - slice s (s = 0 to 3): state 0, state 1, link 0, link 1
     - 256 x 128, 256 x 128, 256 x 32, 256 x 32

A start request is accepted only while CTRL.enable is 0 and STATUS.busy is 0.
Otherwise it is refused and STATUS.refused is set, and nothing else changes.
A start while a run is in progress is refused.
An accepted start clears done, fail, the failing address and refused, and sets
busy. A run takes about ten cycles per word, so 2,600 cycles for a slice's
macro. At its end busy falls and done rises, with fail and the first failing
address. A macro number above 28 is refused. The status seen through the TAP
follows the core within four ``tck`` cycles. A run leaves the contents of the
macro undefined, so a core reset must follow it before traffic, and the
descriptors must be written again after a run on macro 12. While a run is in
progress the suspend ports stay closed, whatever CTRL.enable says, and the AHB
registers stay reachable.

Resets
------

``rst_n`` is synchronized to ``clk`` on both edges. It takes effect at the
third rising edge of ``clk`` after it falls, and ``clk`` must run while it is
low. From the second rising edge of ``clk`` after ``rst_n`` falls,
``suspK_ready`` and ``launch_valid`` are low, so no transfer completes at the
third edge, where the reset takes effect. There every queued record, every
complete wave and every counter is cleared, CTRL and
AGE_LIMIT return to their reset values, and an MBIST run stops. Records
accepted before that edge are discarded. The core leaves reset at the third
rising edge of ``clk`` after ``rst_n`` rises. The ports then stay closed until
software sets CTRL.enable. A beat that is presented and not yet taken when the
core reset takes effect is withdrawn. That is the only case in which
``launch_valid`` falls without a transfer.

An AHB access that reaches the core while it is in reset ends with an ERROR
response and has no effect. Because the core's reset state crosses into the
``hclk`` domain through a synchronizer, an access that starts within eight
``hclk`` cycles after the core leaves reset may still end with ERROR. From then
on accesses complete normally.

A start request that reaches the core while it is in reset is acknowledged and
never run. A request reaches the core within two ``tck`` cycles of its
Update-DR.

``hresetn`` resets only the bus interface. From the first rising ``hclk`` edge
with ``hresetn`` low until it rises, ``ahb_hreadyout`` is high, ``ahb_hresp``
is OKAY and no transfer is taken. A write that was handed to
the core before ``hresetn`` fell either takes effect or not, and a read is
dropped. A transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is taken. Queues, registers and launches are not touched.

``trst_n`` puts the TAP into Test-Logic-Reset at once, without ``tck``,
selects IDCODE, and clears the MBIST select and start registers in the ``tck``
domain. A run in progress continues, and its result stays readable.

No port accepts a transfer while the logic behind it is in reset: the suspend
and launch ports while the core is in reset, the AHB port while ``hresetn`` is
low, and the TAP while ``trst_n`` is low.

Scan
----

``test_mode`` and ``scan_en`` are 0 in normal operation. In shift mode
(``test_mode`` 1, ``scan_en`` 1, ``clk`` and ``hclk`` at 10 ns in phase) eight
chains run from ``scan_in[k]`` to ``scan_out[k]``. The TAP's registers are not
on the chains, so the TAP works during shift. Chain lengths and order are given
with the netlist in the integration notes.

While ``scan_en`` is 1, none of the 29 macros is enabled, read or written, and
the register files' port clocks have no edge (release 1.1 and later). The hold
follows ``scan_en`` alone, whatever ``test_mode`` is, because ``scan_en`` is
what makes the scan flops shift, so it marks exactly the cycles in which the
flops hold no functional state. A tester can rely on the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - Macro contents
     - unchanged from the last edge with ``scan_en`` at 0 to the next, over
       a load of any length
   * - Register file read data (``u_lq_g*``)
     - held through the load at the word of the last read before it
   * - SRAM read data (``u_state*``, ``u_link*``, ``u_desc``)
     - undefined from the first shift cycle until a cycle that reads, so
       unknown at the first capture edge
   * - Macros in capture (``scan_en`` 0)
     - enabled by the design's own logic, as in normal operation

``scan_en`` reaches each macro enable through one inverter and one AND gate.
That path is timed in shift mode at 10 ns with the 4 ns input budget of
``scan_en``, so ``scan_en`` must be stable for a whole 10 ns period before the
first capture edge, as for the scan flops.

Performance
-----------

With launch never back-pressured, the block sustains four records per cycle in
and four lanes per cycle out, and a full wave leaves in eight beats, when the
traffic is spread as in the sustained workload below.

The sustained workload uses 16 active IDs in each slice (64 in all). In cycle
t, port K sends a record to slice (K + t) mod 4, so the four ports always aim at
four different slices. Within a slice the records go to its 16 IDs in turn, and
the lists are staggered at the start (ID i of a slice first receives 2 i records
ahead of the others), so that one list closes every 32 cycles in each slice. The
testbench reports, over a steady-state window that starts and ends on wave
boundaries of the launch port:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - ``suspend_records_per_cycle``
     - at least 4.0
   * - ``launch_lanes_per_cycle``
     - at least 4.0
   * - ``beats_per_full_wave``
     - at most 8

Speed grade of 1.0 GHz (release 2.0)
------------------------------------

Release 2.0 runs ``clk`` at 1.0 ns (1.0 GHz) in mission, capture and BIST
modes. Its ports, pins, registers, resets and the other clocks are those of
the 850 MHz part, and everything above holds, with these figures changed:

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz part
     - Release 2.0
   * - ``clk`` period
     - 1.176 ns
     - 1.0 ns
   * - a slice stops taking records while a bank has fewer free records than
     - 6 (at least 500 records taken before it stops)
     - 7 (at least 498)
   * - an accepted record is counted in its ID's queue within
     - five cycles (three used)
     - five cycles (four used)
   * - a new AGE_LIMIT applies to each ID within
     - one scan round of 32 cycles
     - 34 cycles
   * - a status counter trails its port event by at most
     - two cycles
     - three cycles
