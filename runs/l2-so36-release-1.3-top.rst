L2 to SO36: release 1.3's top, the port registers' clock on the routed top
==========================================================================

Run SO34 (record "M1 to SO34: release 1.3, four RTL mends, new layouts and
their sign-off", section "SO33 and SO34: sign-off") judged release
1.3's top ``SIGNOFF FAIL`` on one check: two port registers of
``u_port3`` saw the clock 68.7 ps after the mean arrival, against 5% of the
period (58.8 ps). This record covers the stage that mends it on the routed
top (layout L2), the whole sign-off of the result (SO35 stopped, SO36), and
the project's checks, measurements and hand-off on L2 (K2), and the
release run R6. The slice is
L1's, signed off in SO33, and is not laid out again.

Cause
-----

Both registers (``u_port3.enable_q`` and ``u_port3.room_q``) hang on one
leaf, ``clkbuf_leaf_60_clk`` (a BUFx2 with these two loads), in the top row
at (520.6, 107.7) um. Its input net, ``clknet_8_6__f_clk``, is driven from
(589.4, 105.0) um, 69 um east, and feeds four other leaves there, so the
leaf takes its clock 11 ps after the driver and then 41.5 ps of its own
BUFx2: 581.0 ps at the registers against a mean of 476.9 ps at the slow
corner (read from L1's final database with sign-off's SS parasitics and the
sign-off's own latency procedure). The tree step's port-register edits
(``flow/csched/cts_ports.tcl``) had already found ``room_q`` 59.7 ps late
and "no leaf in -45 to -15 ps within 80 um"; routing over the congested
north channel then added about 10 ps.

The stage
---------

``flow/csched/route_ports.tcl`` runs inside the top's route repair
(``flow/csched/route_eco.tcl``, hook ``ROUTE_PORTS_TCL``, set for release
1.3 only in ``flow/csched_v13/config.mk``), on the detailed-routed
database with the flow's extracted wires, once the incremental route is
open and before the repairs. For each register on a port path (a path from
an input other than ``scan_en`` and ``test_mode``, or to an output) whose
clock lies more than ``ROUTE_PORT_LIMIT`` (50 ps) from the mean at either
corner, and whose branch has no clock gate, it feeds the leaf's buffer
(where the leaf drives at most four registers and nothing else) or the
register alone from the net of the ungated tree within 60 um that brings
it nearest its side's aim (inputs -20, outputs +20, both 0 ps), at most
three new loads a net. The repair stage then routes every net whose pins
changed again. Releases 1.0, 1.2 and 2.0 leave the hook unset. Release
1.2's top, built again after the hook went in (``make final-v12``, its
route and final stages), is byte for byte R5's build (final DEF SHA-1
``37285167``, GDS ``ac024686``).

In L2's route log, with the flow's extraction::

    route_ports: before the edits, 2 port registers outside 50.0 ps
    route_ports:   u_port3.enable_q$_SDFF_PP0_/CLK (output) +59.0 ps slow, +23.8 ps fast
    route_ports:   u_port3.room_q$_SDFF_PP1_/CLK (both) +59.0 ps slow, +23.7 ps fast
    route_ports: u_port3.enable_q$_SDFF_PP0_/CLK (output) at +59.0 ps: clkbuf_leaf_60_clk/A from clknet_8_6__f_clk to clknet_leaf_72_clk, 12 um from its nearest load, about +22.6 ps
    route_ports: 1 clock pins fed from other nets
    ...
    route_ports: after repair, 0 port registers outside 50.0 ps

Detailed routing after the repair ends with 0 violations. The top's final
DEF is ``89117d06`` and its GDS ``385dc880`` (sha256, first eight digits).
Since the level's settings file changed, every stage of the top ran again
from the floorplan, with L1's inputs and otherwise L1's settings; L1's
databases were overwritten, so they were not compared stage by stage.

Before L2 the stage was tried on L1's final database in a session of its
own, with sign-off's SS and FF parasitics and no routing: at a limit of 45
ps it chose 131 pins, most of them ``u_reader`` lane registers behind a
clock gate at +45 ps, which led to the clock-gate test and the three-load
cap; at 50 ps it chose the one edit above.

.. image:: img/csched_v13_route.png
   :alt: Routed top of layout L2, supply nets hidden: the west region, four slices in a row and the east strip

The routed top of L2 (the flow's picture, scaled).

SO35 and SO36: sign-off
-----------------------

SO35, a whole run at 14f0f1c with ``--record``, was stopped after its
clocks check, which passed every skew item and failed only because the
pending row ``csched_v13:clocks:port_skew/*`` had nothing under it. The row
was removed (f4c096c) and SO36 ran whole at f4c096c with ``--record``, on
L2 and L1's slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - SO34 (L1)
     - SO36 (L2)
   * - Verdict
     - ``SIGNOFF FAIL``, 29 checks pass, clocks fails
     - ``SIGNOFF PASS``, 30 checks
   * - Clock at port registers, func at SS
     - 68.7 ps (58.8), 2 of 1,928 over
     - 46.5 ps (58.8), 0 of 1,928 over, at ``u_reader.g_lane[2].lane_q[21]``
   * - Setup / hold, every mode (ps)
     - +37.6 / +15.0
     - +38.9 / +16.0
   * - Static drop at the judged phase
     - 1.849% VDD, 1.893% VSS (2.0%)
     - 1.849% VDD, 1.893% VSS (2.0%)
   * - Power at workload
     - 242.20 mW
     - 242.20 mW
   * - Mutants, all and control
     - 90% and 80%
     - 90% and 80%, the same seven survivors
   * - Coverage, lines and branches
     - 98.5% and 95.1%
     - 98.5% and 95.1%
   * - Cell area, wire
     - 4,030.8 um2, 990,330 um
     - 4,029.6 um2, 990,310 um

The verdict line::

    SIGNOFF PASS csched_v13: 30 passed; not applicable: antenna, rebuilt, faults, record

DRC ran on 156 of the die's 780 windows, as in every sign-off run of the
top; 280,371 markers lie in the 17 rules that stock blocks break too and
are not judged (the sign-off's own note).

K2: the project's checks, measurements and hand-off on L2
---------------------------------------------------------

``make checks-v13`` on L2 (after SO36, whose report and parasitics the shift
power check of the top reads): every check passes. Floorplan, suspend
latency (3 cycles on all 16 paths), four-state reset, scan shift of both
levels (13,638 flops on the top's 8 chains, as on L1), flat timing of the
top with four slices (setup +25.9 ps, hold +11.9 ps; L1 read +25.8 and
+11.9), SLVT (none), and shift power (the top 106.91 mW in shift against
242.20 mW functional, the slice 18.67 against 31.94 mW). A first ``make
checks-v13``, started while SO36 was emptying its folder, failed the top's
shift power check for want of SO36's report; it passed once SO36 had
ended. ``make census-v13``: 29,955
placed cells at the top, 14,380 repeaters and 2,317 hold buffers, as on L1.
``make power-classes-v13``: slices 127.78 mW, SRAMs' Liberty power 59.82 mW
and allowance 26.00 mW, repeaters 19.65 mW, as on L1.

``make handoff-slice HANDOFF_RUN=SO33`` and ``make handoff-top
HANDOFF_RUN=SO36`` wrote both levels' views; the GDS, SDC and test-pin
checks of each level passed (8 mode and corner pairs each), and each
manifest found its sign-off report judging the same final DEF and GDS
(equal SHA-256) with the verdict PASS. The top's views were written again
after SO36 had ended, since the first pass, during SO35, found no sign-off
report to compare with.

R6: ``make release`` ran the release bars on both levels of 1.3, one after
the other, with 4 jobs. It started at 290111a; the top's run began after
a3a475d (a tools-notes commit) while this record and the README were being
edited in the work tree. Both gave ``SIGNOFF PASS``::

    SIGNOFF PASS csched_slice_v13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csched_v13: 31 passed; not applicable: antenna, rebuilt, faults

Not run
-------

``make bump-phases-v13`` (the 32 bump phases of 1.3), one ``make signoff``
of 1.3 from an empty ``build/``, ``make signoff-2.0`` on 2.0's mended RTL
and the mutants of 2.0's mended RTL. The route stage was not tried on
release 2.0's top, whose port registers miss their limit too
(``csched_1ghz:clocks:port_skew/*``).
