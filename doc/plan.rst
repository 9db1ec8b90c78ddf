Continuation scheduler design
=============================

The continuation scheduler ``csched`` collects shader lanes that have
suspended at a trace or callable site, queues them by continuation ID, and
re-forms them into 32-lane waves of one ID. A lane arrives as a 151-bit record
(four 32-bit live values, a 16-bit wave and lane tag and a 7-bit ID). Up to
four records arrive per cycle on the suspend ports, and formed waves leave on
the launch port at four lanes per beat, each beat carrying the ID's 64-bit
descriptor. The block is built in ASAP7 for 850 MHz at the slow corner, with
scan and memory BIST for production test. What is seen at the ports and
registers is specified in the interface specification (:doc:`interface`), and
this document does not repeat it.

The design has two levels. The top, ``csched``, holds the suspend ports and
the crossbar, the launch queue and wave arbiter, the descriptor table, the
AHB-Lite registers, the TAP and the memory BIST controller. It contains four
copies of the hardened partition ``csched_slice``, named ``u_slice0`` to
``u_slice3`` from west to east. Slice ``s`` owns the IDs whose two low bits
equal ``s``, and consecutive IDs go to different slices. Inside a slice an ID
is known by its five upper bits, the local ID.

The parameter ``IDS_PER_SLICE`` sets how many IDs each slice holds, and it
moves the size of the block more than anything else. It is planned at 32 and
is set once, after the first synthesis, to a value from 16 to 32 that brings
the total nearest 113,000 cells. An ID at or above ``4 * IDS_PER_SLICE`` is
then out of range. Such records are counted in a sticky error counter and
dropped, and the port keeps accepting records. At 32 all 128 IDs are in range.

Data flow and pipeline
----------------------

Suspend ports and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each suspend port registers its record at the pins in a two-entry skid buffer,
and ``suspK_ready`` comes from a flop. The head of each skid buffer (valid,
target slice and data) is driven on a bus of its own along the strip, and
every bus reaches all four slices. Each slice holds a tap at its input, with a
copy of the 4x4 round-robin arbiter and a 4:1 data mux. Each arbiter copy
reads the four port head registers and the four slice hold signals directly,
with no register in between. All copies therefore grant the same ports in the
same cycle, and a port pops exactly the record that the tap of the slice with
its own number reports as taken. Registering the requests part way along the
strip would break this, because an arbiter would still see a record in the
cycle after it was granted (finding R1 in :doc:`design_review`).

The four slices are one layout, so each slice learns its number from two pins
(``cfg_slice``) that the top ties. A tap takes the four port heads on 612 pins
of its slice's north edge, with the four copies of each bit side by side, and
the slice's own and the other slices' hold signals on four more.

The taps first stood in the north channel above their slices. That channel
then had to take all four suspend buses down into each tap and the tap's
output down into its slice, and the top did not route (runs T1 to T4 in
``runs/``). With the taps inside the slices, the buses pass over the slices on
M6 and drop straight into the slices' pins, and the channel keeps only the
skid buffers and the bus repeaters (finding C3 in :doc:`design_review`).

The longest bus runs from port 3 to slice 0, about 450 um. As repeated wire at
the slow corner that is about 300 ps, and with 60 ps of clock to output a
head reaches the far slice's pins at about 400 ps. The slice's constraints
give its push pins 450 ps, which leaves about 690 ps of the 1,141 ps cycle for
the arbiter, the mux and the setup of the slice input register.

The tightest loop of the crossbar runs from a port head through the far
slice's arbiter copy to ``push_taken`` of the slice with the port's number,
and back to that port's skid buffer in the same cycle. Its three legs share
the 1,141 ps exactly: 450 ps to the far slice's pins, 341 ps inside the slice
for the arbiter and the OR of the port's grants, and 350 ps outside for the
wire back (up to about 175 um, some 125 ps) and the skid buffer's clock gates
and select. ``hold`` closes a similar loop. It leaves a register near the pin of
slice s (about 100 ps), crosses up to three slices (about 380 um, some 265 ps)
and must reach the far tap by the 450 ps of its push pins, so the slice gives
it 970 ps of output delay, which leaves 171 ps inside and 279 ps outside. If a tap needs a pipeline stage after layout, the
stage goes after the arbiter, on the data and the mux select together.

Only the four heads compete in a cycle. The crossbar moves four records per
cycle when the four heads target four different slices, which is what the
sustained workload does (port K sends to slice (K + cycle) mod 4). With
uniformly random slices the crossbar behaves as an input-queued switch with
head-of-line blocking. Such a switch with four ports saturates at 0.655
records per port and cycle (M. J. Karol, M. G. Hluchyj and S. P. Morgan,
"Input Versus Output Queueing on a Space-Division Packet Switch", IEEE
Transactions on Communications, 1987), which gives 4 x 0.655 = 2.6 records per
cycle for the block.

A slice raises its hold signal when either of its banks has fewer free records
than the records that can already be on their way to it, and the arbiters stop
granting that slice. We call that number of records the hold reserve. A push
therefore always finds a free record in the bank that the pop leaves alone,
and the slice input needs no FIFO.

Slice queue manager
~~~~~~~~~~~~~~~~~~~

Each slice stores 512 records. The four live values of a record sit in a
256x128 state SRAM, and its tag and link sit in a 256x32 link SRAM. Both are
split into two banks by the top bit of the record number, which gives each
slice two state SRAMs and two link SRAMs, all single-port. The slice must
accept one record and pop one record in each cycle. A push must therefore
avoid the bank that the pop is reading in that cycle.

We get that by linking each ID's list from its newest record back to the older
ones. A push then writes only the words of the new record. These are the state
word, and the link word with the tag and a 9-bit pointer to the ID's previous
newest record (25 of the 32 bits). The free-record bitmap keeps one free
record ready in each bank, and the push takes the one in the bank that the pop
is not reading. With forward links a push would also have to rewrite the old
tail's link word, whose bank is fixed by where that record happens to be, and
one push and one pop per cycle could not be held.

The state SRAMs run one cycle behind the link SRAMs, for reads and writes
alike and in the same bank. The steering rule then holds for both memories,
and only the two link SRAMs sit in the pop loop.

The per-ID table is kept in flops. For each local ID it holds the head of the
open list (its newest record), the list's count, and the arrival time of its
oldest record. No tail pointer is needed. A list that reaches 32 records is
closed into the full-list FIFO, and the ID starts a new list. The FIFO has 16
entries, which cannot overflow because 16 full lists already hold all 512
records.

Wave former
~~~~~~~~~~~

The wave former picks the next list while the current wave is popping. It
starts a wave only while the slice holds a launch buffer credit from the top,
of which there are two per slice. It chooses in this order:

1. A full list from the full-list FIFO, oldest first.
2. Directly after each full list, an over-age open list, if there is one
   whose ID has no full list waiting in the FIFO. An open list is over age
   when its oldest record has waited longer than the programmed age limit.
3. An over-age open list, oldest first.
4. The fullest open list, when the free count of the emptier bank falls below
   the pressure threshold, or whenever hold is up and the walker is idle. The
   threshold lies above the hold reserve.
5. All open lists in turn, after a flush is written to the control register.

Rule 2 is there because full lists alone can keep the FIFO busy for as long as
traffic lasts. A steady stream to one ID closes a list every 32 cycles, and
while launch keeps pace, an over-age list of another ID would not be taken
(case C1 of the design review). Taking one over-age list after each full list
bounds that wait. The ID condition keeps the waves of one ID in order, because
an ID with a full list waiting launches that list first.

Rule 4 looks at the emptier bank rather than the total. A nearly full slice
that pops from one bank while pushes fill the other could otherwise raise hold
on the short bank while the total still looks comfortable, and with no list
full or over age the slice would stop for good (finding R2). The second
condition makes a slice held by one short bank always drain.

The table finds over-age lists with a scan of one ID per cycle, so it sees
each list's age once a round of 32 cycles. It keeps the three oldest lists
that the scan has found over age in slots, oldest first, and offers the first
while its age is over the limit in force, so a raised limit holds it back at
once. A list that the scan finds goes in behind the older slots, and the
youngest drops out when all three are full. After a slot empties, a list that
the scan passed over while the slots were full may be older than the lists
that refill it until the scan has been round once more. So the first slot is
offered only while fewer than three slots were emptied in the last round. A
lone over-age list is offered as soon as the scan finds it, so of lists that go
over age within one round of each other, the first found can leave first.

Taking an open list clears that ID's table entry. A push to the same ID in the
same cycle starts the new list.

The control register's enable bit resets to 0. While it is 0 the suspend ports
accept no records, and records that are already queued still leave through the
age limit, the pressure rule or a flush.

Storage bounds the wave size. Take N active IDs in a slice that fill their
lists at equal rates, staggered so that they close in turn. When one list
reaches 32 records, the others hold 16 on average, and the slice needs about
32 + 16(N - 1) records to close only full lists. The pressure level (48 free
records in either bank) keeps a slice near 416 stored records, which the
formula reaches at N = 25. So only full waves close for N up to 23, and the
block keeps four records a cycle up to N = 25. The sustained workload uses 16
active IDs per slice (64 in all), which needs about 272 records. With all 128
IDs active, 32 per slice, the formula asks for 528 records. The pressure rule
then closes lists of about 25 records, the ports fall into head-of-line
blocking once a slice has raised hold, and the launch port carries about 2.7
lanes per cycle (the testbench's ``all_ids`` run, 2.66 in run M1 on release
1.3's RTL). A lower pressure level gives longer lists but no more throughput.

Pop walker and the link loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pop walker is the tightest loop in the design. Each cycle it reads the
link word of the current record and frees that record. The link field of the
read data passes the bank select, the head mux (the next link, or the next
list's head when the count runs out), the BIST collar and the bank-steering
mux, and it must reach the address pins of both link SRAMs by the next edge.
No register can go into this loop. A register takes the same address to the
state SRAMs one cycle later. The two link SRAMs stand together, facing the
walker's logic column, to keep the wire short. The loop's budget is worked out
under `Budgets`_.

Lanes of a wave leave newest first. Waves of one ID leave in the order their
lists were closed. The order of lanes within a wave is free, because each lane
carries its tag.

Launch queue and launch port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A popped record (128 bits of values, the 16-bit tag, the local ID, first and
last flags, and the wave size with the first record) leaves its slice from a
register and travels west to the launch writer at a fixed latency for each
slice. The launch queue is twelve two-port 64x64 SRAMs in four lane groups of
three. An entry of a group is a 192-bit lane state, of which 144 bits are
used. Each group is 64 entries deep, which is 4 slices times 2 buffers times 8
beats.

The walker does not stall inside a wave, and a wave's records arrive in
consecutive cycles. The writer puts the record that arrives from slice ``s``
in cycle ``t`` into lane group ``(t + s) mod 4``, so no two slices write one
group in the same cycle, and record ``k`` of a wave lands in beat ``k / 4``
(rounded down). For example, a record of slice 1 in cycle 10 and a record of
slice 2 in the same cycle go to groups 3 and 0.

The wave arbiter picks complete buffers round-robin across the slices. It
reads the descriptor one cycle ahead into a register that holds it for the
whole wave. Waves then leave back to back, and AHB reads of the table cannot
change the descriptor mid-wave. The arbiter reads one entry from each group
per beat, and a full wave takes eight beats. A buffer's credit returns to its
slice when the last beat has been accepted. The read enable is
``launch_ready`` or an empty output register, so the port neither loses a beat
under back-pressure nor waits for ready before its first valid.

Registers
~~~~~~~~~

The AHB-Lite slave sits in the east strip in the ``hclk`` domain and holds
only the bus interface. All registers live in the core domain (control, age
limit, status, counters and the 1 KiB descriptor window). An access crosses by
a request and acknowledge handshake with held address and data, and both
halves of the handshake return to idle when either side is reset. An access
while the core is in reset ends with an ERROR response. The descriptor table
has no write mask. The low word of a descriptor is therefore staged in a
register, and the high-word write stores all 64 bits at once. Descriptor
accesses wait behind the launcher's reads of the single-port table.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1, with a 4-bit instruction register, BYPASS, IDCODE
and user instructions that select a macro, start a run and read its result.
There is no boundary-scan register, because the block's pins face other logic
inside the GPU.

The MBIST controller runs March C- at 850 MHz in the core domain on one macro
at a time. It accepts a start only while the block is disabled and holds no
records, because a run on a link SRAM during traffic would overwrite links and
free records twice. A run leaves the queues' contents undefined, and a core
reset must follow it. The controller tests the thirteen top SRAMs through
their collars and the sixteen slice SRAMs through a small engine in each slice
(the ``mbist_*`` ports).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Count
     - Power counted for IR
   * - slice
     - ``u_state0``, ``u_state1``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - 8
     - 6 mW
   * - slice
     - ``u_link0``, ``u_link1``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 8
     - 2 mW
   * - top
     - ``u_desc``
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - 1
     - 2 mW
   * - top
     - ``u_lq_g0_0`` to ``u_lq_g3_2``
     - ``fakeregfile_64x64`` (two-port)
     - 64 x 64
     - 8.36 x 28.0
     - 12
     - 2 mW

That is 29 macros, 3,511 um2 in each slice and 3,170 um2 at the top. Each
macro sits behind a wrapper that holds its BIST collar, and the kit's views
are used unchanged. The kit has no usable simulation model for
``fakeram7_128x64`` and ``fakeregfile_64x64``. It gives an empty stub for the
former, and its model of the latter has a single address port. The project
writes models for these two from their Liberty pins. The macros' Liberty is
typical-only (0.7 V, 25 C). Sign-off applies a 10% derate to macro timing, and
figures here that depend on it are estimates.

Memories in scan shift
~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, no macro is enabled, read or written while ``scan_en`` is
high. Each wrapper ANDs its macro's enables (``ce_in`` and ``we_in`` of an
SRAM, ``wen_in`` and ``ren_in`` of a register file) with the inverse of
``scan_en``, after the BIST collar, and the register files' two port clock
gates take their enables from the same gated signals, with their test enables
tied low, so that their port clocks stop. A macro therefore keeps through a
scan load whatever the last functional or capture cycle left in it. With
``scan_en`` low the gates pass the enables unchanged, so normal operation,
capture and memory BIST work as in release 1.0.

The hold is on ``scan_en`` alone, not on ``scan_en`` with ``test_mode``.
``scan_en`` is the signal that switches every scan flop from capture to shift,
so it marks exactly the cycles in which the flops hold no functional state.
Qualifying it with ``test_mode`` would change no cycle in which the design
works, since ``scan_en`` high outside test already scrambles every flop, and
it would add a second input to each enable gate and logic on a pin that the
slice does not read today.

What the tester can rely on:

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - Contents
     - Every word of every macro after a scan load equals the word after the
       last functional or capture edge before it, for a load of any length.
   * - Register file read data
     - ``rclk`` has no edge in shift, so the read port's output holds the
       word of the last read before the load and is known at the first
       capture edge if that word was.
   * - SRAM read data
     - The SRAMs' clocks still run in shift, and their read data is undefined
       after a cycle without a read. Flops that capture ``rd_out`` directly
       must stay masked at the first capture edge. A capture cycle that
       reads gives the stored word at the next edge.
   * - Capture
     - The design's own logic enables the macros, so a capture cycle reads
       and writes them as in normal operation.

The ECO was made on the routed layouts of release 1.0 (``make eco``): an AND2
beside each enable pin on free sites, an inverter per macro fed from the
nearest net of the ``scan_en`` buffer tree, and a tie cell at each port clock
gate's test enable. That is 12 cells in a slice and 87 at the top, and the
slice took 4 more buffers for neighbouring nets that the route moved (run
R2). In func,
capture and mbist ``scan_en`` is held at 0 by case analysis, so the gates add
only their delay to the enable paths. In shift the path from ``scan_en`` to
each enable pin is timed at 10 ns with the pin's 4 ns input budget, as the
rest of the ``scan_en`` tree is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func, capture and mbist
     - Period in shift
     - Drives
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - the core, all slice registers, all SRAMs
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns, in phase with ``clk``
     - the AHB-Lite slave
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - the TAP

The three clocks are asynchronous to each other. In shift, ``clk`` and
``hclk`` come in phase from one source, and ``tck`` stays asynchronous.
Signals cross between domains only through the synchronizer wrapper (two
flops), and a value wider than one bit crosses as held data under a
synchronized request and acknowledge. The BIST status reaches the TAP as
synchronized levels (busy, done, refused and the start acknowledge), with
fail and the first failing address as held data under done. The controller
raises done a cycle after them, and the TAP takes them at the first ``tck``
edge that sees done and shows done from the next edge on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronization
     - Acts on
   * - ``rst_n``
     - ``clk``
     - two-flop synchronizer on both edges, no asynchronous clear
     - all core registers, synchronously, and the gates on ``suspK_ready``
       and ``launch_valid``
   * - ``hresetn``
     - ``hclk``
     - none, the AHB system releases it in step with ``hclk``
     - the AHB-Lite slave and its half of the handshake, synchronously
   * - ``trst_n``
     - ``tck``
     - none
     - the TAP's registers, by asynchronous clear

Each domain has a reset of its own, and a reset of one domain alone leaves the
others running. ASAP7 has no scan flop with an asynchronous reset, and core
registers take a synchronous reset from the output of the ``rst_n``
synchronizer. The same output gates ``suspK_ready`` and ``launch_valid``.
After ``rst_n`` falls, the first flop of the synchronizer samples it at the
next ``clk`` edge and the second flop at the edge after. Both handshake
outputs are low from the second edge on, and at the third edge the core
registers take their reset. The ports therefore close in the same cycle as the
logic enters reset, and records accepted before that third edge are discarded
by the reset. ``clk`` must run while ``rst_n`` is low, and a low pulse shorter
than two ``clk`` cycles may be missed. Release passes the same two flops. The
core leaves reset at the third edge after ``rst_n`` rises, and the suspend
ports stay closed until software sets the enable bit.

We synchronize both edges of ``rst_n`` because an asynchronous assertion would
drop ``launch_valid`` and ``suspK_ready`` at any point in the cycle and reach
register inputs untimed. A receiver could then see a partial beat and a
register could go metastable, all outside what timing sign-off sees (case C2).
The handshake outputs now change only after a ``clk`` edge.

``hresetn`` is used directly, and the first AHB transfer after reset is taken.
``trst_n`` clears the TAP's registers asynchronously as IEEE 1149.1 requires,
and the TAP resets even with ``tck`` stopped. These are plain flops with an
asynchronous clear, and they stay off the scan chains. What each reset does at
the ports is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - ``func``
     - ``clk`` 1.176 ns, ``hclk`` 2.0 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
     - normal operation
   * - ``shift``
     - ``clk`` 10 ns, ``hclk`` 10 ns in phase, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` free (timed at 10 ns)
     - scan load and unload at 100 MHz
   * - ``capture``
     - ``clk`` 1.176 ns, ``hclk`` 2.0 ns, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 0
     - at-speed launch-on-capture
   * - ``mbist``
     - ``clk`` 1.176 ns, ``hclk`` 2.0 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST running
     - March C- at 850 MHz

``scan_en`` is left free in shift so that its fanout of about 14,000 scan
muxes and clock-gate test pins is timed, with its 4 ns input budget.

Floorplan
---------

The block fills a strip between the SIMD array to the north and the
ray-traversal unit to the south, about six times as wide as it is tall. The
slices stand in a row, with the top's SRAMs at the west end by the launch
port. The sizes in this section are estimates until the trial synthesis gives
real cell areas.

Outline
~~~~~~~

A slice of 24,000 cells at an average of 0.12 um2 per cell after scan and
repair comes to about 2,900 um2 of cells. Its SRAMs add 2 x (16.72 x 84.0) + 2
x (8.36 x 42.0) = 3,511 um2. Slice utilization is the area of cells and macros
over the slice's core area, and at 53% a slice needs (2,900 + 3,511) / 0.53 =
12,100 um2. It must be at least one state SRAM tall with a 2 um halo above and
below (88 um), and we take 92 um, which makes it 12,100 / 92 = 132 um wide.

Along the strip that gives a west region of about 120 um, four slices of 132
um, three channels of 10 um between them and an east strip of 10 um, or 688
um. Across it, the slices' 92 um, a north channel of 10 um and a south channel
of 10 um give 112 um. With the core margin the outline is about 700 x 115 um.

The west region holds the 3,170 um2 of top SRAMs and most of the top's cells,
which come to about 2,000 um2 in all (17,000 cells at the same average). At
120 x 112 um it is about 40% full. The spare room takes the launch buses that
arrive from the four slices and the 655 launch pins.

The trial synthesis (run P1 in ``runs/``) set the real figures. A slice has
11,451 cells at synthesis, half the estimate, and its placed design area is
5,368 um2 with the SRAMs. At 53% that gives a slice of 113.4 x 91.8 um, kept
at the state SRAM's height. The top has 13,895 cells, and the strip came to
567.4 x 109.1 um (5.2 to 1), with a west region of 74.3 um and channels of at
most 9.72 um.

The supply then set the west region's width. The launch queue's twelve
register files draw most of the top's own power, and packed into 74 um they
dropped the supply 4.0% below the bumps (run SO5), twice the top's share.
Their logic columns are now 26 um wide on average, which makes the west
region 146.4 um and the outline 648.2 x 110.2 um (5.9 to 1, run T24). Wider
still (201 um) the top no longer routed globally. Group 0's column, the
westmost, is 38 um wide and holds the descriptor table, and the other three
are 22 um, because with the package's bumps at their worst phase the
westmost stack is fed from the east alone (run T30).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - west region
     - 146.4 um wide (run T24)
     - the 13 top SRAMs, with the launch queue in four lane-group columns
       facing the launch logic, each stack centred on the height between the
       bump rows, and the descriptor table in group 0's logic column, and the
       launch writer, wave arbiter, launch output registers, register file
       and MBIST controller
   * - slices
     - four of 115.6 x 91.8 um (run T13)
     - ``u_slice0`` to ``u_slice3``, one GDS, all unmirrored (R0) to keep the
       pin edges of each slice
   * - channels between slices
     - 10 um at most
     - pipeline registers and repeaters of the launch buses
   * - north channel
     - 10 um at most
     - suspend skid buffers at their pins, bus repeaters
   * - south channel
     - 10 um at most, if needed
     - launch bus repeaters
   * - east strip
     - 10 um at most
     - AHB-Lite slave, TAP, synchronizers, the last scan segments and the
       flops that drive ``scan_out``

The channels hold cells only, because the top's long buses pass over the
slices on M6 and M7. The north channel is the busiest. Its roughly 1,220
skid-buffer flops (four ports, two entries of 153 bits) take about 440 um2 as
scan flops of 0.36 um2. With the bus repeaters and the hold buffers of the
suspend inputs it comes to about 1,500 um2 in its 5,500 um2. A channel between
slices registers at most the three launch buses of the slices east of it
(about 480 flops, 175 um2) in 920 um2. Both stay well below half full, and
10 um is enough. No placement region covers a channel, because a region keeps
every other cell out. With the ports in regions over the north channel, the
bus repeaters went down the channels between slices and their wires
overflowed there (runs T5 to T10).

In the layouts the placer draws the launch stages to the west region's east
edge rather than into the channels, so each launch bus reaches the launch
queue in one cycle. Release 1.2 tried regions for them in the channels: with
all six stages there global routing overflowed, and with the first stages of
slices 2 and 3 alone setup fell to +12 ps (runs V4 and V12 in ``runs/``).

The same buses set the M6 demand. Over slice 0 the top carries the four
suspend buses (612 wires, since each reaches all four slices) and the launch
buses of slices 1 to 3 (about 480 wires), some 1,100 horizontal wires; the
placed top has 1,001 to 1,120 nets across the middles of slices 0 to 2 (run
T13). M6 at its 64 nm pitch offers about 1,430 tracks across the 91.8 um
slice, of which the top's M6 straps (a pair every 5.4 um) take about 14%.
The placement and repair estimate the top's wires on M6 and M7 (12 ohm/um)
rather than at the platform's average (32 ohm/um), which had them buffered
far more than they need. Global routing then ends with a few dozen
overflowing edges, M6 42% used, and detailed routing with none (run T21).

Inside a slice
~~~~~~~~~~~~~~

Each fakeram has all its pins on one vertical edge, on M4, so a logic column
can face one stack of macros on each side, at most about 88 um tall. From west
to east the slice holds state SRAM 0 (mirrored, pins to the east), a data
column, state SRAM 1 (pins to the west), the walker's column, and the two link
SRAMs stacked at the east edge with their pins facing the walker. Both state
SRAMs face the data column, where the records' values enter and leave, and
their addresses, which are registered, cross from the walker's column. The
walker's column holds the pop walker, the bank steering and the free-record
bitmap next to the link SRAMs, which keeps the link loop short.

The first layout had the link stack in the middle of the slice, between the
walker's column and the second state SRAM, and global routing overflowed. The
router reported 571 nets that had to cross the line x = 55.9 um through the
stack, where 216 tracks were free, and a worst global cell at 204% of its
capacity. Most of those nets were the state SRAMs' write and read data and the
BIST compare data. With the stack at the east edge the slice routes with no
overflow (runs S2 to S4 in ``runs/``), and the link loop keeps +417 ps of setup
slack at SS after routing (run S4, timed with the sign-off's parasitics).

Push pins are on the slice's north edge over both logic columns, the four
copies of each bit side by side with the values to the west, and pop pins on
its south edge. The data column has room for the pins of value bits 0 to 39
only, so the muxed values of bits 40 to 127 cross state SRAM 1 to reach the
data column, through the bands of rows above and below it. ``scan_in`` enters on the east edge and
``scan_out`` leaves on the west edge.

Pins and layers
~~~~~~~~~~~~~~~

The suspend ports enter on the north edge in SIMD order, port 0 westmost,
each over its own slice, with ``clk`` and ``rst_n`` at the middle of the
edge (324 um, among port 1's pins). That is
614 pins over the four slices' 462 um. Spread over the whole edge, port 0
would stand over the 146 um west region, and the return leg of the
crossbar's loop from slice 0 would grow by about 70 um (50 ps), which the
loop does not have (run T22b missed setup by 36.9 ps there). The launch port leaves on the west edge,
655 pins on about 110 um, or one pin every 0.17 um, which uses about a quarter
of the M4 tracks at their 48 nm pitch. AHB-Lite, TAP and scan pins (119 in
all) use the east edge.

Slices route signals on M1 to M5 and keep their supply at M5 or below. The top
routes signals up to M7. M8 and M9 carry only power.

Power grid
----------

Each slice has M1 and M2 followpin rails and M5 straps, and its supply pins
are the M5 straps. The top adds M6 and M7 straps (a pair every 5.4 um), which
land on the slices' M5 pins where they cross a slice, and an M8 and M9 mesh
of 1.6 um straps, a pair every 5.2 um, as dense as the rule for wide metal
(1.0 um apart) allows. The top's SRAMs get M6 and M7 straps of their
own every 2.7 um, 0.576 um wide, and M5 straps every 1.08 um, where the
core's are 2.16 um apart. Over the west region a second set of M6 and M7
straps, 0.576 um pairs every 5.4 um between the core's, carries part of the
launch queue's current sideways, since in sign-off M6 and M7 are as
resistive per square as M8 and M9. Bumps sit at a 50 um pitch over the whole outline,
with VDD and VSS alternating, which is 13 columns of two bumps over 648 x
110 um. Where the package's array falls on the block is set at integration.
Sign-off judges the array with its first column a quarter pitch (12.5 um)
from the west edge and its rows centred on the height. Over every phase of
the pattern the drop is worst on the westmost launch queue stack, when a
bump column of the other rail stands over it and the rows lie 12.5 um off
centre. There the top's share is missed, at 2.38% (run T30), and the
integration notes give the phases that meet it. The sign-off sources are four points along every
M9 strap of a bump's net under the 16 um bump. A single 1.6 um M9 strap under each bump dropped 20.8%,
because M9 is thin (0.4 ohm a square in sign-off).

The limit is 3% static drop per rail at 1.25 times the heavier of full-rate
traffic and scan shift. Drop scales with current, and at the measured workload
power the limit is 3% / 1.25 = 2.4%. Sign-off judges power and drop at the
typical corner, so the percentages are of its 0.7 V supply, and 2.4% is
16.8 mV. The drops of the two levels add, and we share the 2.4% out as 2.0%
(14.0 mV) for the top, from the bumps to the slice pins, and 0.4% (2.8 mV)
for each slice, from its pins to its cells. Macros count at 6 mW for each 256x128 and 2 mW for each
other SRAM, which is 16 mW per slice and 26 mW at the top. Sign-off adds these
figures to the internal power in the fakeram Liberty, which errs on the safe
side. Power and drop are judged at full rate, over the steady window of the
workload run that the testbench reports, without its ramp and drain. The
register files' Liberty charges 1.345 pJ on every edge of each port's
clock, enabled or not, so each port of a launch queue register file gets a
clock gate, enabled by that port's enable at the macro pins, after the BIST
collar, so that March C- gets its edges too. At full rate every port is
enabled in every cycle, so the gates save power only below full rate and
earn nothing against the IR limit. Scan-shift power is compared with
functional power, and if shift is heavier the IR check is repeated with the
shift activity.

Clock tree and scan
-------------------

The core clock enters at the middle of the north edge and runs a trunk along
the strip to the four slice clock pins and the top's leaf trees. The top's
leaves aim at the mean latency of the slices' registers, which the slice's
views session writes next to the views, so that registers on either side of
a slice pin see little skew. The tree builder would otherwise take the
longest clock path of the view, 53 ps later. SRAM clock pins join the
register tree rather than a separate macro tree, the launch queue's through
their clock gates.

The suspend and launch ports have no minimum delay, so a port register
clocked after the mean arrival on an input, or before it on an output,
costs hold buffers on every bit. After the tree is built, each clock gate or
leaf whose registers are four in five on input paths is fed from a net
higher up the tree, 15 to 45 ps before the mean, and each one on output
paths through a buffer ahead of it, 15 to 45 ps after. Single port registers
outside their window move to a nearer leaf. Sign-off holds every port
register within 5% of the period (58.8 ps) of the mean. From release 1.2 a
unit whose tree stages are too long to land in its window is fed from the
first net before it, through buffers of its own, counted from a measured
stage.

Release 1.2 also pads the suspend data inputs once, at the port. Each data
bit's port buffer is a delay cell (HB4xp67, about 45 ps at FF), which covers
the clock spread for both registers that the bit feeds. Hold is repaired
only on the routed top, from extracted wires, with the kit's delay cells,
and only at the ends that miss a margin of 20 ps, because after routing the
units' latencies came out up to 30 ps off the estimate that the tree step
works from. ``hclk`` and ``tck``
drive small trees in the east strip. ``hclk`` runs in phase with ``clk`` in
shift, so a chain of buffers at its port brings its registers to ``clk``'s
latency. Flat timing of the top with all four slices is checked by a script
of the project.

There are eight scan chains. Chain ``k`` starts at ``scan_in[k]`` on the east
edge, passes through slices 3, 2, 1 and 0 (one segment each), then through the
west region and the north channel, and returns to a last segment in the east
strip that ends at ``scan_out[k]``. Each slice is cut into eight equal
segments, stitched in placement order. A lockup latch ends each segment where
the chain enters another partition or changes clock domain, which gives half a
shift cycle of hold margin at the crossings between the four slice clock
trees. The last element before ``scan_out[k]`` is a flip-flop next to the pin,
not a latch, so that the port meets its 40% budget in all modes. The TAP's
registers are not on the chains, because the TAP must keep working while the
chains shift. Registers wider than 32 bits that load on a valid signal are
clock-gated through a wrapper around the kit's ICG cell, with its test enable
tied to ``scan_en``. The register files' port clock gates are the exception
from release 1.1: no flop sits behind them, and their test enables are tied
low so that the port clocks stop in shift.

The chains must match within 1%. A slice has about 2,600 flops by our estimate
(the per-ID table about 860, the free-record bitmap 512, the full-list FIFO
224, the input and pop registers about 310, and the walker, former, BIST
engine and configuration about 700). The top has about 3,600 (skid buffers
1,220, launch bus registers 950, launch output and descriptor registers 720,
registers, handshake and MBIST 700). That is about 14,000 scan flops, or 1,750
per chain, and 1% of that is about 17 flops. A chain takes four slice segments
of about 325 flops and about 450 flops of the top. The slices are identical,
which gives segment ``k`` the same length in all four, and the segments of one
slice differ by one flop at most. The top's flops are then dealt out so that
the eight totals match to within a few flops.

Budgets
-------

Link loop
~~~~~~~~~

The cycle is 1,176 ps, less 35 ps of setup uncertainty, which leaves 1,141 ps.
The link SRAM's clock-to-output time is 218 ps and its address setup 50 ps in
the kit's typical-only Liberty. With the 10% macro derate these become 240 ps
and 55 ps. That leaves 1,141 - 240 - 55 = 846 ps for the four mux levels, the
fanout to both link SRAMs and the state address register, and the wire, or
about 805 ps before the 5% derate on cells and nets. Both figures are
estimates because they rest on the typical-only model.

Suspend to count
~~~~~~~~~~~~~~~~

The requirement is five cycles from the north pins to the record's count in
its slice, absent contention. The design spends three:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - pins into the port's skid buffer
   * - 2
     - port head register through the tap mux, inside the slice, into the
       slice input register
   * - 3
     - count update in the per-ID table

That leaves two cycles in hand, one of which a tap pipeline stage may use.

At a glance
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core clock
     - 1,176 ps, less 35 ps setup uncertainty (10 ps hold), 5% derate on
       cells and nets, 10% on macros, at SS 0.63 V 100 C, hold also at FF
   * - link loop
     - 846 ps for logic and wire after the SRAM's 240 ps and 55 ps (estimate)
   * - crossbar
     - 450 ps to the far slice's push pins, 341 ps inside it for the
       arbiter, the mux and ``push_taken``, and 350 ps back to the port
   * - suspend to count
     - 3 cycles of 5
   * - ports
     - suspend 530 ps and launch 470 ps (both directions of each handshake),
       AHB-Lite 1,000 ps against ``hclk``, TAP and scan 40% of their clock's
       period, inputs driven by ``BUFx4_ASAP7_75t_R``, ports loaded with
       5 fF
   * - cells
     - measured: slice 14,307 and top 32,853 placed, about 90,100 in all
       (estimate: slice 24,000, top 17,000, total about 113,000)
   * - SLVT
     - at most 32% of cells at each level and in total
   * - slice utilization
     - 53%, with channels at most 10 um wide
   * - IR drop
     - top 2.0%, slice 0.4%, at workload power
   * - scan chains
     - eight, within 1% (about 17 flops) of each other
   * - throughput
     - 4 records per cycle in, 4 lanes per cycle out, 8 beats per full wave,
       with 64 active IDs spread evenly over the slices

The sign-off limits set ``cells`` at twice each level's estimate (48,000 and
34,000), because synthesis settings alone move the count by half, and the
synthesized netlist may reach 1.5 times that figure. At ``IDS_PER_SLICE`` =
32, the top of its range, the design came out well under the estimate. A
slice synthesizes to 11,947 cells and the top to 12,193 (sign-off's count,
SO13), and the routed layout of run T30, which the clean runs SO11 and SO13
rebuilt, holds the cells below, counted by ``make census``. Nothing was added for size and no function was cut, so the
planned sizes are now these measured figures, with the estimate kept in the
table above.

.. list-table::
   :header-rows: 1

   * - Class
     - ``csched_slice``
     - ``csched``
   * - logic (synthesized, and remapped by setup repair)
     - 9,428
     - 9,297
   * - scan flops
     - 2,456
     - 3,561
   * - other flops and lockup latches
     - 8
     - 78
   * - repeaters (port, design and setup repair)
     - 1,313
     - 13,314
   * - hold buffers
     - 973
     - 6,240
   * - clock tree (buffers, gates, delay buffers)
     - 125
     - 346
   * - macros (SRAMs, and the four slices at the top)
     - 4
     - 17
   * - placed cells
     - 14,307
     - 32,853
   * - tap and edge cells, apart
     - 1,514
     - 7,194
   * - fill and decap cells, apart
     - 23,944
     - 84,229

With four slices the block places 32,853 + 4 x 14,307 = 90,081 cells. Most
of the top's repeaters drive the launch buses and the crossbar along the
648 um strip.

Verification
------------

The specification and a reference model come before the RTL. The self-checking
top-level testbench is written from them by an author other than the RTL's,
and its scoreboard follows each record from suspend port to launch lane. Its
runs are named by the ``test`` argument of the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``test=workload``
     - 64 active IDs spread evenly, launch never stalled, reports the
       throughput figures and gives the activity for power
   * - ``test=all_ids``
     - all 128 IDs active, evenly spread and then with random slices, reports
       wave size and throughput (not bound)
   * - ``test=skew``
     - records aimed at few IDs and one slice, order within each ID
   * - ``test=backpressure``
     - random ``launch_ready``, and a receiver that raises ready only after
       valid
   * - ``test=age_flush``
     - lists closed by the age limit and by flush, including an over-age list
       of one ID under a steady stream of full lists of another
   * - ``test=storage_full``
     - a slice kept near full with a long age limit, which must keep draining
   * - ``test=descriptors``
     - word-by-word descriptor writes and reads during launch traffic and
       ``launch_ready`` stalls
   * - ``test=mbist``
     - March C- on all 29 macros through the TAP, and a start during traffic,
       which must be refused
   * - ``test=reset_core``, ``test=reset_ahb``, ``test=reset_tap``
     - each reset alone in mid-traffic, a read-back of every control
       register, an access in the first cycle after the reset ends, and a
       TRST pulse with ``tck`` stopped
   * - ``test=reset_random``
     - ``rst_n`` at random phases under full traffic, with no transfer after
       the ports close and the handshake outputs changing only after ``clk``
       edges
   * - ``test=scan_hold`` (release 1.1)
     - ``scan_en`` and ``test_mode`` high for 1,871 cycles under traffic, in
       which no macro may be enabled, written or clocked through a port
       clock gate and no word may change, then resets and traffic again

The workload prints ``FIGURE suspend_records_per_cycle``,
``FIGURE launch_lanes_per_cycle`` and ``FIGURE beats_per_full_wave`` over a
steady-state window, and sign-off holds them to the limits' goals.

The installed ``signoff`` command is configured for ``csched_slice`` and for
``csched``. The slice is signed off first, then the top with the slice as a
hardened block. Checks written for the project cover what the command does not
measure. ``make check-floorplan`` holds the placed design and the flow
settings to the utilization, keep-outs, pin sides, macro orientation and
routing layers, and ``make check-latency`` measures the suspend-to-count
latency. Further scripts simulate scan shift through all eight chains and
MBIST through the TAP on the final netlists, count every macro's enabled
cycles and changed words while the chains shift (release 1.1), run a short
four-state simulation
in which no control output is unknown after reset, time the hierarchy flat,
and check chain balance, the SLVT share and scan-shift power against
functional power.

Speed grade of 1.0 GHz (release 2.0)
------------------------------------

Release 2.0 is the same block at a core clock of 1,000 ps (1.0 GHz) at SS
0.63 V 100 C with 5% derates, 35 ps of setup and 10 ps of hold uncertainty,
hold also at FF. Ports, pins and the top's outline stay release 1.2's, so that
the part drops into the same place. ``hclk`` (2,000 ps), ``tck`` (20 ns), the
shift clock (10 ns), the modes and the port budgets in picoseconds stay as
they are. The two levels are signed off as ``csched_slice_1ghz`` and
``csched_1ghz``. Releases 1.0 to 1.2 are built and signed off as before, from
files that 2.0 does not change, or from settings whose defaults keep them.

Release 1.2's routed layouts timed at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G0 (``make grade-measure`` on run R3's layouts, the slice alone and the
top flat with its four slices, every mode at SS and FF, with 1.2's port
budgets) found setup misses in func, capture and mbist at SS only: the slice
alone -156.7 ps (781 endpoints), the top flat -140.8 ps (1,914 endpoints).
Shift, and every mode at FF but the slice's budget of ``hold`` (-77.7 ps),
pass; hold passes everywhere (slice +6.9 ps, top +11.6 ps). The run record
groups the failing paths by the units at their ends (71 groups) and gives
each group's worst path, its logic depth, repeaters, wire and where its ends
sit. They fall into these classes, and each change below names its groups:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Cause
     - Closed by
   * - crossbar loop and the push pins
     - -137.0
     - one-cycle round trip, port head to the far tap and back to the port
     - RTL: X1, X2
   * - port budgets of ``hold``, ``push_taken``
     - -156.7
     - 1.2's budgets at 1,176 ps
     - budgets re-derived (X2), ``push_taken`` gone (X1)
   * - age limit into the table
     - -144.4
     - ``cfg_age_limit`` from the far end of the strip into a 16-level
       comparison
     - RTL: X3
   * - over-age scan, fullest list, full-list probe
     - -106.7
     - 19 to 26 levels in one cycle
     - RTL: X4
   * - free-record search
     - -92.2
     - 14 to 16 levels, the search result straight to the link SRAMs'
       address
     - RTL: X5
   * - launch port
     - -140.8
     - ``launch_ready`` into the read enables of twelve register files
     - RTL: X6
   * - counters and status
     - -129.2
     - port events and a 32-bit wave count in one cycle
     - RTL: X7
   * - memory BIST
     - -65.9
     - one register drives the write data of twelve register files
     - RTL: X8
   * - reset
     - -94.2
     - the synchronized reset to ``suspK_ready`` and to the slices' registers
     - layout, then budgets (X9)
   * - suspend inputs into the skid buffers
     - -74.4
     - 170 um from a port's pins to its skid registers
     - layout, SLVT where it still misses

Crossbar at 1,000 ps (X1, X2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1,176 ps the three legs of the crossbar loop (450 ps to the far slice's
push pins, 341 ps inside it and 350 ps back to the port) fill the cycle. At
1,000 ps they don't fit, and G0's worst crossbar path misses by 137 ps. The
loop exists because a port learns from one slice's tap whether its head was
taken. Release 2.0 removes the loop's return leg and moves the record's data
a cycle later:

1. Each suspend port holds its own copy of the whole 4x4 round-robin
   arbitration, the same module as the slices' taps, fed with the same inputs:
   the four ports' head targets, straight from their registers, and the four
   slices' ``hold`` bits. The four port copies and the four tap copies thus
   compute the same grants in every cycle, and a port pops its head on its
   own copy's grant. ``push_taken`` leaves the slice.
2. A port's two records stay in their entries, and a read pointer names
   the head. The popped entry is not written again before the edge after
   the next, so in the cycle after the grant it drives the port's data bus
   (ID and data, 149 bits) along the strip, and a tap takes it only in the
   cycle after it granted that port. The grant drives only the read pointer
   and the skid buffer's state, never a clock gate, and each entry's clock
   gate is enabled by registered state alone. The head targets keep a bus of
   their own, from the head registers. (The first layout had a send register
   here, which the placer drew to the middle of the strip, away from the
   entries; run W6's global route overflowed, see the run record.)
3. A tap registers its slice's grant, a one-hot port select, and in the next
   cycle muxes the selected port's data bus into the slice's input
   register. The mux select comes from a register next to the mux, and the
   data have a whole cycle from the ports' entries, so neither leg carries
   the arbiter.

All eight copies reset from the same synchronized reset, in the same cycle,
and read no register that another copy does not read, so they agree in every
cycle (finding R1's condition, kept). The taps' select registers take the
reset too, so that a grant made in the cycle before a reset edge cannot push
a record after it (H3e). A simulation assertion compares every port's pop
with the taps' registered selects a cycle later. A record is granted in cycle ``t``,
drives its port's data bus from its entry in ``t + 1`` and sits in the
slice's input register from ``t + 2``. A port can be granted in every cycle,
and the port keeps four records a cycle at the sustained workload.

The loop's legs at 1,000 ps, with 965 ps after the setup uncertainty:

- head target to every arbiter copy: about 450 um at most from port 3's head
  to slice 0's tap, or port 0's head to port 3's copy, some 300 ps of
  repeated wire after 60 ps of clock to output, so the push target pins get
  450 ps as before;
- the arbiter, inside the slice: 965 - 450 = 515 ps for the requests, the
  round robin and the select register's setup;
- the arbiter in the port's copy: 965 - 450 - 150 = 365 ps, since the pop
  then drives the skid buffer's moves and its clock gates (about 150 ps);
  1.2's tap spent 341 ps on the arbiter and the OR of the grants, so this
  leg has the least margin (H3g);
- data: the popped entry, through the port's 2:1 mux, to the far slice's
  data pins 450 ps, then the 4:1 mux with a registered select and the input
  register's setup, some 150 ps;
- ``hold``: leaves a register at the slice's pin (about 100 ps), crosses up
  to 380 um (some 265 ps) and must reach the far tap and the far port's copy
  by 450 ps. Its output budget becomes 1,000 - 35 - 171 = 794 ps, which
  keeps the 171 ps inside the slice that it had at 1,176 ps.

Hold protocol
~~~~~~~~~~~~~

The free count of a bank falls when a push takes its ready slot, as the
record enters the link stage (the slice's input register). Hold is computed
from the count in a register and seen by every arbiter copy in the next
cycle. Take a slice whose count reads ``n`` in cycle ``c``:

.. list-table::
   :header-rows: 1

   * - Record
     - Where in cycle ``c``
   * - 1
     - the state stage, one cycle behind the link stage
   * - 2
     - the input register (the link stage)
   * - 3
     - on a port's data bus (granted in ``c - 1``)
   * - 4
     - granted in ``c``
   * - 5
     - granted in ``c + 1``, while hold is being registered

Hold rises in ``c + 1`` if ``n`` is below the reserve, and no grant from
``c + 2`` on aims at the slice, so at most five records arrive that the
count did not show. The free search of X5 hands a slot returned by the walker
back to the ready registers up to two cycles late, which can hide free slots,
never a used one. ``HOLD_RESERVE`` becomes 7: five records and two spare, one
for the hand-back lag and one in hand (H3i). The drain rule of finding R2
stays as it is: the pressure level (48 free records in either bank) lies well
above the reserve, and a held slice whose walker is idle still starts its
fullest list. The storage bound is that of the 850 MHz part (only full waves
for up to 23 active IDs a slice, four records a cycle up to 25), since the
reserve grew by one record of 512.

Suspend to count
~~~~~~~~~~~~~~~~

The bus cycle after the grant adds one cycle: pins into the skid buffer (1),
grant (2), data bus into the input register (3), count update (4). That is four of the
five cycles, all 16 port-slice paths alike. The count starts at the
record's acceptance, with no record ahead of it at its port, no other port
granted its slice in that cycle and ``hold`` low. Behind a held slice the
wait has no bound, as in 1.x (H3r).

Slice units (X3 to X5)
~~~~~~~~~~~~~~~~~~~~~~

X3. The slice registers its configuration inputs (``cfg_age_limit``,
``cfg_flush``) at the pins. A flush acts one cycle later. A new age limit is
read when the scan next reaches each ID, which takes up to a scan round of
32 cycles, as in 1.x, plus the two cycles of X3 and X4 (H3l).

X4. The over-age scan reads its ID's count, start and over-age flag into a
register in one cycle and compares in the next. A take or close of that ID
in either cycle cancels the find and the write of the over-age flag. The
full-list probe for the scanned ID is registered the same way. An over-age
slot is emptied whenever its ID is taken or closed, however long it was
held, so an ID's newer list can never leave ahead of its full list (H3k).
The fullest-list tree registers its eight winners after the second level
(32, 16, 8) and finishes in the next cycle. An ID taken or closed in those
two cycles is masked out of the winners, so a list just taken does not come
back as a one-record wave (H3m). The former takes a list only if the count
that it reads at the take is not zero.

X5. A bank's free search is taken out of the cycle of the take. Each bank
keeps two ready slots, each with a valid flag. One search per cycle fills an
empty ready slot, and the slot it finds leaves the bitmap at the same edge
that it enters the ready register, so no slot is handed out twice. A push
takes its slot from a ready register, never from the search. One take per
cycle in each bank stays possible, and a slot handed back by the walker is
free again within two cycles. The free count is the bitmap plus the ready
slots, and falls at the take (H3j).

Launch port, counters and BIST (X6 to X8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X6. The launch port's read enables come from registers, and
``launch_ready`` only moves an output buffer. A read issued in cycle ``c``
shows its word at the register files' outputs in ``c + 1``, where the port
clock gates hold it until it moves. That word is a place of the buffer with
a valid flag of its own, beside two entries, the first of which drives the
pins. A read is issued while at most two of the three places are full, by
the registered count. With ready high a beat leaves in every cycle and a
read is issued in every cycle, so a full wave still takes eight beats. With
ready low the places fill and the reads stop, and no beat is lost or
repeated (H3a):

.. list-table::
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``launch_ready``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 1
   * - places full at the start
     - 0
     - 1
     - 2
     - 2
     - 3
     - 3
   * - read issued
     - b0
     - b1
     - b2
     - b3
     - no
     - no
   * - beat at the pins
     -
     -
     - b0
     - b1 (held)
     - b1 (held)
     - b1

A wave's descriptor is read one cycle ahead of its first beat, so up to
three beats of the previous wave can still be in the buffer. The port keeps
two descriptor registers, the current and the next wave's, and each place
carries a bit that names its wave's register. The current register is
released when the last beat of its wave is accepted (H3b). ``launch_valid``
stays a flop output with its reset gate, the first beat is still offered
without waiting for ready, and the lanes' latency from pop to port grows by
one cycle.

X7. Counters and status take their events from registers: the records
counter from the ports' accept and drop events, and the wave counter from a
registered wave event. Each count adds at its full width in a cycle of its
own, so a read never sees a half-carried value (H3c). The event registers
take the reset. Each counter trails its port event by at most three cycles,
inside the bench's allowance of 12.

X8. The BIST controller's write data, address and controls are copied into a
register at each lane group of the launch queue and at the descriptor table,
so that one register no longer drives twelve register files. The compare of
the read data takes the extra cycle into account, and March C- still runs at
the core clock on all 29 SRAMs. In release 2.0 the ``mbist`` mode is timed at
1,000 ps like ``func`` (H3p).

A BIST run starts only while the block holds no records. That condition is
the OR of every valid bit from the skid buffers to the launch output: skid
buffers, the popped records on the data buses, the taps' selects, the slices' input, link and
state stages, the launch buses, the output buffer and its read word. It is
never taken from counters, which trail their events (H3d).

X9. The synchronized reset keeps its one two-flop synchronizer, with no
copies, so that the arbiter copies always leave reset in the same cycle, and
both ``suspK_ready`` and ``launch_valid`` keep their combinational reset
gate, so that no transfer completes in the cycle before the reset reaches
the registers (H3f). Its tree is laid out for 1,000 ps: a buffered path
along the north channel to the four ports (about 314 um from the middle of
the strip to port 3, some 290 ps of the 435 ps inside the suspend budget),
and the slice's budget of ``rst_n`` becomes 550 ps outside (415 inside).
Every new register that holds a valid, a select or an enable takes the
reset: the taps' selects, which consume the data buses, the slices' input
valid, the ready slots, the launch buffer's places and the event registers
(H3e).

Budgets at 1,000 ps
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - core clock
     - 1,000 ps, less 35 ps setup uncertainty (10 ps hold), 5% derate on
       cells and nets, 10% on macros, at SS 0.63 V 100 C, hold also at FF
   * - link loop
     - 965 - 55 = 910 ps from the clock to the link SRAMs' address pins,
       which the SRAM's 240 ps and 670 ps of logic and wire share; P1 placed
       the loop at 621 ps from the clock, and the routed slice of run S4 at
       669 ps (H3q)
   * - crossbar
     - 450 ps to the far slice's push target and data pins, 515 ps inside
       for the arbiter and the select register, or the mux and the input
       register; in a port's copy 365 ps for the arbiter after 450 ps of
       inputs and before 150 ps of skid moves; no return leg
   * - registers on port paths
     - within 50 ps (5% of the period) of the mean clock arrival at every
       corner; the input clock units are fed no more than 20 ps early, since
       routed latencies came out up to 30 ps off the tree's estimate (H3h)
   * - ``hold``
     - output delay 794 ps (171 ps inside)
   * - ``rst_n`` into the slice
     - input delay 550 ps (415 ps inside)
   * - pops and credits
     - output 700 ps and input 600 ps as before (265 ps and 365 ps inside)
   * - control and BIST pins of the slice
     - 450 ps outside as before; the configuration is registered at the pins
   * - crossings between clocks
     - ``set_max_delay`` of one core period, 1,000 ps
   * - suspend to count
     - 4 cycles of 5
   * - ports
     - as 1.2 in picoseconds: suspend 530 ps, launch 470 ps, AHB-Lite
       1,000 ps against ``hclk``, TAP and scan 40% of their clock's period
   * - SLVT
     - at most 32% of cells at each level and in total, only at ends that
       still miss after RTL and placement
   * - IR drop
     - top 2.0%, slice 0.4% at the judged phase at 1.0 GHz workload power;
       at every bump phase 2.4% (the requirement's 3% at 1.25 times)

Layout of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The slice is laid out anew at 53% utilization from its own synthesis, at
1.2's height. Its die grows only by what that synthesis needs, and by no more
than 5% (to 11,150 um2, 121.5 um wide); each micron of slice width costs the
west region four. The top is a new layout: its ``[frozen]`` table starts from
1.2's routed top and keeps ``ports``, ``pins``, ``pin_order`` and
``outline`` only, while placement, the clock tree and the eight scan chains
(about 2,000 flops each, within 1%) are made again (H3o). The top keeps
1.2's fixes: delay cells in place of the suspend data bits' port buffers,
input clock units fed from an earlier net, and hold repaired only on the
routed top. The skid buffers' first registers are placed at their ports'
pins (G27's 170 um). SLVT cells go in by a script, at the ends that miss
after placement and routing, and the hold that they cost at FF is repaired
and reported.

The supply is the hardest part of the grade (H3n). Release 1.2's worst bump
phase drops 2.383% at the westmost launch queue stack, at 850 MHz. The
register files are charged at every clock edge, so at 1.0 GHz that phase
would read about 2.8% before any change, against 2.4%, and a narrower west
region raises it further (run SO5 showed the drop rising as the region
narrowed). The grid and the west region are therefore designed for 1.0 GHz
power before the first full layout: the drop is first estimated on 1.2's
layout at 1.0 GHz activity, then judged for more straps over the launch queue
stacks and for stacks moved east, each at global route in the same run. If
three such attempts leave a phase above 2.4%, the item stays open with its
best figure, and the integration notes give the phases that meet it, as for
release 1.2. As laid out (W18), release 2.0 keeps 1.2's grid and west region
unchanged, since the estimate was not made before the layouts. Its drop at
the judged phase reads 2.293% against 2.0%, and 3.21% at the worst of the 32
phases (run R5). Three strap trials on the routed top, each judged by the
IR check alone (Q1 to Q3), reached 2.007% at best at the judged phase;
moving the stacks was not tried. The item is open.
