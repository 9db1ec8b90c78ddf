Integration notes
=================

The scheduler is handed to GPU integration as one hard block, ``csched``, with
four copies of the hardened slice ``csched_slice`` inside it. This page gives
what the integration needs beyond the ports and registers of
:doc:`interface`. Figures name the run in ``runs/`` that made them.

Placement in the GPU
--------------------

The block is a strip between the SIMD array to the north and the ray-traversal
unit to the south. Suspend ports enter on the north edge, port 0 westmost,
each over its own slice, with ``clk`` and ``rst_n`` at the middle of the
edge. The launch port leaves on the west edge. AHB-Lite, TAP and scan pins
are on the east edge. Signals use M1 to M7. The north pins are on M5 and the
east and west pins on M4. M8 and M9 carry only power, in a mesh under bumps
at a 50 um pitch, VDD and VSS alternating.

Sign-off judges the static drop with the package's bump array placed so
that a VDD bump is centred 12.5 um from the block's west edge and 30.1 um
from its south edge. The other rail's bumps then stand at (12.5, 80.1) um and
(62.5, 30.1) um, and the pattern repeats every 100 um along the strip. At
that phase the top drops 1.89% at full rate against its 2.0% share (run T30,
the layout of SO11). Over one period of the pattern the drop depends on
where the array falls:

.. list-table::
   :header-rows: 1

   * - Array moved from the judged phase
     - Phases that meet 2.0%
     - Worst drop
   * - north -25 um (three rows on the block)
     - 8 of 8
     - 1.69%
   * - north -12.5 um
     - 6 of 8 (all but east 0 and 75 um)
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
the 22 phases that meet 2.0%. Each figure is the sign-off's drop analysis
with only the feed points moved (``scripts/bump_phase.py``), and the run
record of T26 to SO11 lists every phase.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Run
   * - ``csched_slice``
     - 115.6 x 91.8 um
     - S5, SO6
   * - ``csched``
     - 648.2 x 110.2 um
     - T24, T30

Clocks and resets
-----------------

``clk``, ``hclk`` and ``tck`` are asynchronous to each other. ``clk`` must run
while ``rst_n`` is low, because the core reset is synchronized on both edges
and acts at the third ``clk`` edge. ``hresetn`` must be released in step with
``hclk``, as an AHB system does, because the bus interface uses it directly.
``trst_n`` acts at once, with or without ``tck``. Port budgets against these
clocks are those of the specification: 530 ps on the suspend ports, 470 ps on
the launch port, 1,000 ps on AHB-Lite and 40% of the period on the TAP and scan
pins, with a ``BUFx4_ASAP7_75t_R`` driver and 5 fF on every port.

Test pins
---------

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

Chain ``k`` enters at ``scan_in[k]`` on the east edge and passes slices 3, 2,
1 and 0, one segment of 307 flops each, then the top's ``clk`` flops of the
west region and the channels, and ends with a share of the ``hclk`` flops in
the east strip, the last of which drives ``scan_out[k]`` next to its pin. A
lockup latch stands at each slice's exit and where the chain passes from the
``clk`` flops to the ``hclk`` flops, five in each chain. The routed top's
chains hold 1,672 to 1,674 flops, within 0.12% of each other. ASAP7's scan
flop has only an inverted output, so a chain inverts at every flop whose scan
input takes the previous flop's ``QN``; the scan shift check counts those
inversions from the netlist. The TAP's registers are not on the chains.

The chains were shifted through the routed netlists in simulation, the
slice's alone (``make check-scan-slice``) and the top's with its four slices
(``make check-scan-top``).

Hand-off views
--------------

``make handoff HANDOFF_RUN=RUN`` builds the hand-off views of both levels
from the layouts that sign-off run ``RUN`` judged, each into
``build/handoff/LEVEL/``: GDS (the top's with the slice merged in), DEF, LEF,
the final netlist, SPEF, Liberty at the slow, typical and fast corners, each
written in a session of its own from constraints without driving cells, and
one SDC for each mode, written as plain commands that read without the
sign-off command's installation and checked against the project's
constraints (``sdc_check.rst``). ``test_pins.rst`` maps every test pin, scan
chain, TAP instruction and MBIST macro number, and ``manifest.rst`` names
each file, what built it, and the commit and run it comes from. The top's
views take the slices by their own views of the same corner. All SRAM timing
in them rests on typical-only models, so their figures are estimates.
