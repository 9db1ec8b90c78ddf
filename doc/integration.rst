Integration notes
=================

The scheduler is handed to GPU integration as one hard block, ``csched``, with
four copies of the hardened slice ``csched_slice`` inside it. This page gives
what the integration needs beyond the ports and registers of
:doc:`interface`. Figures name the run in ``runs/`` that made them.

Placement in the GPU
--------------------

The block is a strip between the SIMD array to the north and the
ray-traversal unit to the south. Suspend ports enter on the north edge, port 0
westmost, each over its own slice, with ``clk`` and ``rst_n`` at the middle of
the edge. The launch port leaves on the west edge. AHB-Lite, TAP and scan pins
are on the east edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Run
   * - ``csched_slice``
     - 115.6 x 91.8 um
     - S5, SO6
   * - ``csched``
     - 648.2 x 110.2 um (71,408 um2), core 646.5 x 110.2 um
     - T24, T25, T30

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
   * - north
     - M5
     - ``clk`` and ``rst_n`` at 324 um, then the suspend ports, port K over
       slice K
     - 614
   * - west
     - M4
     - the launch port over the whole edge, one pin every 0.17 um
     - 655
   * - east
     - M4
     - ``hclk``, ``hresetn``, AHB-Lite, TAP, scan and test control
     - 119

Side pins keep 1 um from the corners. The exact place of every pin is in the
LEF, and that of every test pin also in ``test_pins.rst`` (see `Test`_).

The block was built and signed off in R0 only, and it is handed off for R0.
It must not be rotated, because its rows run east to west and the pins of
each edge sit on the layer whose tracks leave that edge (M5 north, M4 west and
east). A mirrored placement was never judged. It would reverse the SIMD order
of the suspend ports or turn them to the south, and every bump phase below is
measured from the block's own west and south edges. Inside the block the
slices stand on a grid of 0.432 um in x and 2.16 um in y, the common step of
the M4 and M5 tracks with the sites and rows, so that their pins fall on the
top's tracks. The block should go on the same grid in the GPU.

Every layer from M1 to M9 over the outline belongs to the block. Signals use
M1 to M7, and M8 and M9 carry only its supply mesh, which covers 62% of each
of the two layers over the whole outline. The GPU must therefore route
nothing over the block, on any layer up to M9. The LEF is written with every
layer the block uses blocked over the whole outline, and each pin is reached
from outside the outline on its own layer. The block's rows reach its north
and south edges, and 0.864 um lies between its west and east edges and the
rows. We ask for a placement halo of 1.08 um on every side, the keep-out that
the block itself keeps around its slices and SRAMs. No GPU floorplan with the
block's neighbours was checked.

Sign-off judges the static drop with the package's bump array placed so
that a VDD bump is centred 12.5 um from the block's west edge and 30.1 um
from its south edge. The other rail's bumps then stand at (12.5, 80.1) um and
(62.5, 30.1) um, and the pattern repeats every 100 um along the strip. At
that phase the top of release 1.2 drops 1.89% at full rate against its 2.0%
share (run R3). Over one period of the pattern the drop depends on where the
array falls (R3, ``make bump-phases``):

.. list-table::
   :header-rows: 1

   * - Array moved from the judged phase
     - Phases that meet 2.0%
     - Worst drop
   * - north -25 um (three rows on the block)
     - 8 of 8
     - 1.68%
   * - north -12.5 um
     - 7 of 8 (all but east 75 um)
     - 2.08%
   * - rows centred
     - 6 of 8 (all but east 25 and 75 um)
     - 2.03%
   * - north +12.5 um
     - 2 of 8 (east 12.5 and 37.5 um)
     - 2.38%

East moves run from 0 to 87.5 um in 12.5 um steps, and a move of 50 um
swaps the rails. The worst phase (east 25 um, north 12.5 um) drops 2.38% at
the bottom register file of the westmost launch queue stack. That is the
top's own cell, where no slice drop adds, so the requirement's 3% at 1.25
times full rate (2.4% at full rate) still holds there, but the top's 2.0%
share does not. The GPU floorplan should therefore place the block at one of
the 23 phases that meet 2.0%. Each figure is the sign-off's drop analysis
with only the feed points moved (``scripts/bump_phase.py``), and the run
record of release 1.2 lists every phase. On releases 1.0 and 1.1 the same
phases met the share but north -12.5 um at east 0 um, which 1.2 meets (run
T30, and 2.383% at the worst phase of 1.1, run E2).

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no second domain and no
power switch. It is fed only from the package's bumps over it, which land
on the M9 straps of its M8 and M9 mesh (1.6 um straps in pairs every 5.2 um).
The bumps stand at a 50 um pitch with VDD and VSS alternating, which at the
judged phase is 13 columns of two over the outline, and sign-off feeds each
one at four points along every M9 strap of its net under a 16 um bump. The
block has no ring and no supply pins at its edges. Inside, the top's M6 and
M7 straps land on each slice's supply pins, which are M5 straps.

Power was judged at full rate, over the steady window of the testbench's
sustained workload (four records in and four lanes out per cycle), and in
scan shift at 100 MHz. At both levels functional power is the heavier, so
the drop was judged with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Full rate
     - Scan shift
     - Run
   * - ``csched`` with four slices, at its bumps
     - 240.82 mW (242.40 mW in release 1.1, R2)
     - 106.61 mW (106.75 mW in 1.1, R2; 113.55 mW in 1.0, R1)
     - R3, ``make check-shift-power-top``
   * - ``csched_slice``, each, at its pins
     - 31.74 mW
     - 18.62 mW (18.65 mW in release 1.0, R1)
     - R3, ``make check-shift-power``

The limit is 3% static drop per rail at 1.25 times the heavier power, which is
2.4% at full rate. The drops of the two levels add, so the 2.4% is shared out
between them:

.. list-table::
   :header-rows: 1

   * - Share
     - Path
     - Measured at full rate
     - Run
   * - top, 2.0%
     - from the bumps to the slices' pins
     - 1.89% (VSS) and 1.86% (VDD) at the judged phase
     - R3
   * - top, 2.0%
     - from the bumps to the slices' pins
     - 2.38% at the worst phase, 23 of 32 phases within 2.0%
     - R3
   * - slice, 0.4%
     - from the slice's pins to its cells
     - 0.160%
     - R3

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - In shift
     - Reset
   * - ``clk``
     - north, 324 um
     - 1.176 ns (850 MHz)
     - 10 ns
     - ``rst_n``, asynchronous input, synchronized inside on both edges
   * - ``hclk``
     - east
     - 2.0 ns (500 MHz)
     - 10 ns, in phase with ``clk`` at the pins
     - ``hresetn``, synchronous to ``hclk``
   * - ``tck``
     - east
     - 20 ns (50 MHz)
     - 20 ns
     - ``trst_n``, asynchronous clear

The three clocks are asynchronous to each other outside shift. In shift the
GPU must bring ``clk`` and ``hclk`` to the pins in phase, from one source. A
chain of buffers at the ``hclk`` pin brings the ``hclk`` registers to the
``clk`` registers' latency, about 421 ps against 452 ps at SS (run R3, the
sign-off's clock check). The Liberty views carry the block's insertion delay
in their arcs, with no source latency.

Each reset acts on its own domain alone, and the other domains keep running.
What each one clears follows from the RTL:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Leaves
   * - ``rst_n``, at the third ``clk`` edge after it falls
     - Every record and wave in the block, with ``suspK_ready`` and
       ``launch_valid`` low from the second edge. CTRL (enable 0),
       AGE_LIMIT (0x0400), STATUS, the counters and the descriptor staging
       register. The MBIST controller stops a run and clears busy, done,
       fail, refused and the failing address.
     - The contents of every SRAM, so the descriptor table keeps its
       entries. The AHB slave, which ends an access made during the reset
       with ERROR. The TAP with its instruction and macro number. A start
       request that reaches the core while it is in reset is acknowledged
       and never run. A request reaches the core within two ``tck`` cycles
       of its Update-DR.
   * - ``hresetn``, from the first rising ``hclk`` edge with it low
     - The AHB slave alone. ``ahb_hreadyout`` is high with OKAY, a read in
       flight is dropped, and a write already handed to the core may or may
       not take effect. The slave holds its next request to the core for
       eight ``hclk`` cycles.
     - Every register, queue and launch, and the TAP.
   * - ``trst_n``, at once, with or without ``tck``
     - The TAP. It goes to Test-Logic-Reset with IDCODE selected, macro
       number 0 and no start request, and ``tap_tdo`` is low.
     - The core. A run in progress goes on, and its result reads back
       through MBIST_STATUS once the TAP is out of reset.

The GPU must keep to these rules when it starts the block:

1. ``rst_n`` stays low for at least two ``clk`` cycles with ``clk``
   running, because it acts through a two-flop synchronizer with no clear of
   its own. ``hclk`` runs over at least one rising edge with ``hresetn`` low,
   and ``hresetn`` is released in step with ``hclk``, as an AHB system does.
2. The TAP is reset before the core leaves reset, by ``trst_n`` or by five
   ``tck`` cycles with ``tap_tms`` high. Its start request powers up unknown
   and could start a BIST run on an unknown macro as soon as the core is out
   of reset.
3. Apart from that the three resets may be released in any order. The core
   leaves reset at the third ``clk`` edge after ``rst_n`` rises. The
   testbench releases ``trst_n``, then ``rst_n``, then ``hresetn``, and the
   reset check releases ``rst_n``, ``hresetn`` and ``trst_n`` in that order.
4. Software waits eight ``hclk`` cycles after the core has left reset before
   its first access, which otherwise may end with ERROR, then writes the
   descriptors and sets CTRL.enable.

Timing
------

Port budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers rather than from the clock pin. Every
minimum delay is 0 ps, so the block meets hold with no delay outside it. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``suspK_valid``, ``suspK_data``, ``suspK_ready``
     - ``clk``
     - 530 ps
   * - ``launch_*`` (both directions)
     - ``clk``
     - 470 ps
   * - ``ahb_*`` and ``hresetn``
     - ``hclk``
     - 1,000 ps
   * - ``tap_tdi``, ``tap_tms``, ``tap_tdo``
     - ``tck``
     - 40% of the period (8 ns)
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period (470 ps, and 4 ns in shift)
   * - ``scan_out[7:0]``
     - ``hclk``, because each chain ends on an ``hclk`` flop
     - 40% of the period (800 ps, and 4 ns in shift)
   * - ``rst_n``
     - ``clk``
     - bounded to 1,176 ps, no hold check
   * - ``trst_n``
     - ``tck``
     - bounded to 20 ns, no hold check

The block is timed in four modes, each with its own SDC:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 1.176 ns, ``hclk`` 2.0 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk`` and ``hclk`` 10 ns in phase, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` free
   * - ``capture``
     - as ``func``
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
one, with 35 ps of setup and 10 ps of hold uncertainty, 5% derate on cells
and nets and 10% on the SRAMs. Power and drop are judged at the typical
corner.

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
     - Run
   * - ``csched_slice``, all four modes
     - +34.6 ps
     - +6.9 ps
     - R3
   * - ``csched``, all four modes
     - +37.1 ps
     - +10.3 ps
     - R3
   * - flat, the top with its four slices, every mode
     - +35.2 ps
     - +11.6 ps
     - R3, ``make check-flat-timing``

In R3 the port registers' clocks arrived within 49.6 ps of the mean,
against 58.8 ps allowed.

Time the block in the GPU with its Liberty views, ``csched_slow.lib`` for
setup and ``csched_fast.lib`` for hold, and ``csched_typical.lib`` for
power. Each view was written in a session of its own, and each takes the
slices by their own view of the same corner. For flat timing, read the top's
netlist and SPEF, and the slice's netlist with the slice's SPEF read once
under each of ``u_slice0`` to ``u_slice3``, with the mode's SDC. The top's
constraints derate only the top's SRAMs, because the top's own sign-off
sees each slice through its view. Flat timing must add the 10% derate on the
slices' ``fakeram_256x128`` and ``fakeram7_256x32`` as well, as our flat
timing check does.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``test_mode``
     - 1 in shift and capture, 0 in normal operation and memory BIST
   * - ``scan_en``
     - 1 to shift, timed at 10 ns in shift mode with a 4 ns budget
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight scan chains, one per bit, shifted at 10 ns with ``clk`` and
       ``hclk`` in phase
   * - ``tck``, ``trst_n``, ``tap_tdi``, ``tap_tms``, ``tap_tdo``
     - IEEE 1149.1 TAP, also for memory BIST (see :doc:`interface`)

A scan test holds ``test_mode`` at 1 throughout. With ``scan_en`` at 1,
``clk`` and ``hclk`` pulse together at 10 ns (100 MHz) for as many cycles as
the longest chain has flops. With ``scan_en`` at 0, capture pulses ``clk`` at
its functional period of 1.176 ns (launch on capture), and ``hclk`` at 2.0 ns.
``scan_en`` is timed only in shift, at 10 ns with its 4 ns budget, so a
whole 10 ns period must separate the clock edge after which it changes from
the next clock edge. The TAP's registers are not on the chains, and the TAP
works during shift.

From release 1.1 ``scan_en`` also holds every SRAM and register file idle:
while it is 1 no macro is enabled or written and the register files' port
clocks stop, so the memories keep their contents through a load. Its path to
the macros' enable pins is timed in the same way, so the rule above covers it:
``scan_en`` must fall at least one 10 ns period before the first capture edge,
or that edge can meet an enable that has not settled.
At the first capture edge the register files' read ports still hold the word
of their last read before the load, and the SRAMs' read data is unknown,
since their clocks run in shift without a read. Flops that capture SRAM read
data directly stay masked in the first capture cycle; a second capture pulse
sees the word that the first one read. The interface specification lists
what a tester can rely on.

Chain ``k`` enters at ``scan_in[k]`` on the east edge and passes slices 3, 2,
1 and 0, one segment of 307 flops each, then the top's ``clk`` flops of the
west region and the channels, and ends with a share of the ``hclk`` flops in
the east strip, the last of which drives ``scan_out[k]`` next to its pin. A
lockup latch stands at each slice's exit and where the chain passes from the
``clk`` flops to the ``hclk`` flops, five in each chain. The routed top's
chains hold 1,672 to 1,674 flops, within 0.12% of each other (R3). ASAP7's
scan flop has only an inverted output, so a chain inverts at every flop whose
scan input takes the previous flop's ``QN``. The chains were shifted through
the routed netlists in simulation, the slice's alone (``make
check-scan-slice``) and the top's with its four slices (``make
check-scan-top``).

``make handoff`` writes ``test_pins.rst`` for each level. It gives every test
pin with its edge, layer, place and timing in each mode, each chain's flops
by partition and clock with its lockup latches, first and last element and
the polarity at ``scan_out``, the TAP instructions, and the number of every
SRAM for MBIST_SELECT with its instance in the netlist.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run needs ``clk`` running (at 850 MHz for an at-speed test), ``test_mode``
and ``scan_en`` at 0, the core out of reset, CTRL.enable at 0 and STATUS.busy
at 0. A core reset leaves the block so, and no register write is needed.
Instructions and data shift in at ``tap_tdi`` least significant bit first.
``tap_tdo`` changes on the falling edge of ``tck`` and is read on the rising
edge, bit 0 first. Out of Shift-IR and Shift-DR it is driven low, and it has
no high-impedance state.

As an example, here is a run on macro 14, state SRAM 1 of slice 0
(``u_slice0`` / ``u_state1``, 256 x 128). The TAP starts in Run-Test/Idle,
and every step ends there. TMS is listed one value per rising edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - TAP states (TMS)
     - TDI, bit 0 first
     - TDO, bit 0 first
   * - 1
     - load MBIST_SELECT (0b0010)
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR (1, 1, 0, 0),
       four bits, the last into Exit1-IR (0, 0, 0, 1), Update-IR,
       Run-Test/Idle (1, 0)
     - ``0100``
     - ``1010``, the Capture-IR value 0b0101
   * - 2
     - select macro 14
     - Select-DR-Scan, Capture-DR, Shift-DR (1, 0, 0), five bits, the last
       into Exit1-DR (0, 0, 0, 0, 1), Update-DR, Run-Test/Idle (1, 0)
     - ``01110``
     - the macro selected before (``10110``, 13, in the run)
   * - 3
     - load MBIST_START (0b0011)
     - as step 1
     - ``1100``
     - ``1010``
   * - 4
     - start
     - as step 2 with one bit (1)
     - ``1``
     - ``0``
   * - 5
     - wait
     - Run-Test/Idle, five ``tck`` cycles in the run (0)
     -
     -
   * - 6
     - load MBIST_STATUS (0b0100)
     - as step 1
     - ``0010``
     - ``1010``
   * - 7
     - poll
     - as step 2 with 16 bits, repeated until busy is 0 and done is 1
     - sixteen 0s
     - ``1000 0000 0000 0000`` while the run goes on

A second scan under MBIST_SELECT reads the number back, which the bench uses
as a check. The request goes to the core at Update-DR of step 4. In the run
it rose one ``tck`` cycle later, the controller took it three ``clk``
cycles after that, and the TAP dropped it once the acknowledge came back. The
controller was then busy for 2,565 ``clk`` cycles (3.0 us), and the eighth
status scan after the start returned the result. The status is captured at
Capture-DR, through a two-flop synchronizer in the ``tck`` domain, so a scan
that ends just after the run may still read busy, as the seventh did.

.. list-table::
   :header-rows: 1

   * - Result
     - MBIST_STATUS
     - TDO, bit 0 first
   * - running
     - 0x0001 (busy)
     - ``1000 0000 0000 0000``
   * - pass
     - 0x0002 (done)
     - ``0100 0000 0000 0000``
   * - fail, first at address 233
     - 0x0E96 (done, fail, address 233 in bits 11 to 4)
     - ``0110 1001 0111 0000``
   * - refused (a start on macro 29)
     - 0x0008 (refused)
     - ``0001 0000 0000 0000``

This sequence was run in simulation on the RTL, in the testbench's
``test=mbist`` run. With the sign-off's fault list, which holds bit 77 of word
233 at 0 in state SRAM 1 of every slice, macro 14 returned 0x0E96. In a
second run of the same test with that fault left out of the list, it returned
0x0002. The refused start on macro 29 returned 0x0008 in both. Sign-off runs
the same test on the final netlists of both levels, where March C- gives the
expected result on all 29 macros, injected faults included (R3).

Read the result before the core reset that must follow a run, because
``rst_n`` clears done, fail and the failing address. A run leaves the
macro's contents undefined, so the core must be reset before traffic, and
after a run on macro 12 the descriptors must be written again. A start
while CTRL.enable is 1 or records are held is refused and changes nothing
else.

Hand-off views
--------------

The views of release 1.2 come from run R3, those of release 1.1 from run R2
(``make handoff RELEASE=1.1``) and those of release 1.0 from run R1
(``RELEASE=1.0``). Release 1.2's top has new views; its slice views are
1.1's. ``make handoff HANDOFF_RUN=RUN``
builds the hand-off views of both levels from the layouts that sign-off run
``RUN`` judged, each into
``build/handoff/LEVEL/``: GDS (the top's with the slice merged in), DEF, LEF,
the final netlist, SPEF, Liberty at the slow, typical and fast corners, each
written in a session of its own from constraints without driving cells, and
one SDC for each mode, written as plain commands that read without the
sign-off command's installation and checked against the project's
constraints (``sdc_check.rst``). ``test_pins.rst`` maps every test pin, scan
chain, TAP instruction and MBIST macro number, and ``manifest.rst`` names
each file, what built it, and the commit and run it comes from. The build
stops at the first of these checks that fails. The kit's SRAMs have no
layout, so their cells in the GDS are empty, and the GPU's stream must put
the real macros in their place.

The 1.0 GHz grade (release 2.0)
-------------------------------

Release 2.0 runs ``clk`` at 1.0 ns and drops into the place of the 850 MHz
part. What stays, and what the GPU's integration must take from 2.0:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Ports, pins, pin order, outline
     - those of release 1.2: every signal pin on the same layer, place and
       shape (the sign-off's frozen check against 1.2's routed top)
   * - Clocks and resets
     - ``clk`` 1.0 ns in mission, capture and BIST, 10 ns in shift; ``hclk``,
       ``tck``, the resets and their release order as for 1.2
   * - Port budgets
     - as for 1.2 in picoseconds (suspend 530 ps, launch 470 ps, AHB-Lite
       1,000 ps against ``hclk``, TAP and scan 40% of their clock)
   * - Behaviour at the ports
     - as the interface specification states, with the figures of its
       section for release 2.0 (hold threshold 7 free records, four cycles
       from suspend to count, status counters three cycles behind)
   * - Scan and memory BIST
     - the same chains, TAP instructions and BIST sequence; March C- runs at
       1.0 GHz
   * - Timing views
     - new: ``make handoff`` writes release 2.0's (``RELEASE=1.2`` for the
       850 MHz part); the slice is a new layout, 119.9 x 91.8 um, and the
       top's west region is 129.2 um wide (1.2: 146.4 um)
   * - Power and drop
     - higher than 1.2's at the faster clock: the top with its four slices
       draws 291.62 mW at workload power (1.2: 240.82 mW), the slice 37.92
       mW with a static drop of 0.131% (runs SO31 and SO23). The top's
       static drop at the judged bump phase is 2.293%, over its 2.0% share,
       and at the 32 phases of the package's array it ranges up to 3.21%,
       16 phases within 2.4% (run R5). Release 2.0's grid is not yet fit
       for the package at 1.0 GHz; this is open (see the README).

What was not run, and estimates
-------------------------------

The hand-off files are copies of the signed-off layouts' own files and views
written from them. None of the following was run on them:

* Timing of the GPU, or of the block alone, with the top's Liberty views,
  and any comparison of those views with flat timing of the netlist and
  SPEF. The top's sign-off timed the slices with the slice's views, written
  by the same script.
* DRC and LVS of the block in a GPU floorplan, and any check of the LEF
  against the layout.
* Simulation of the hand-off netlist itself. The bench ran on the final
  netlists in sign-off (R3), and the TAP sequence above was traced on
  the RTL only.
* Test patterns. None were generated, scan shift was simulated but capture
  was not, and fault coverage is not measured.
* Dynamic drop. Only static drop was judged.

The SRAMs' Liberty is typical only (0.7 V, 25 C), so every figure that rests
on it is an estimate:

* SRAM timing in the slow and fast views, and every path through an SRAM,
  which sign-off times with a 10% derate.
* Every power figure. Sign-off adds 6 mW for each 256x128 SRAM and 2 mW for
  each other one to the kit's internal power.
* Every drop figure, since it rests on that power.
