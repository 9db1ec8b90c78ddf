E0 to R2: release 1.1, SRAMs held idle in scan shift
====================================================

Release 1.1 is a functional ECO on the signed-off layouts of release 1.0
(commit e2d412c, run R1). While ``scan_en`` is high no SRAM or register file
is enabled, read or written, and the register files' port clocks stop. The
RTL change is ``eco/rtl.patch``, the bench change ``eco/tb.patch``, and
``make eco`` applies both to copies and adds the gates to 1.0's routed
databases. The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - E0
     - the new checks on release 1.0: the scan checks with
       ``SCAN_MACROS_IDLE=1`` on R1's netlists, and the bench's
       ``scan_hold`` on 1.0's RTL, each of which must fail
   * - E1
     - ``make eco`` on R1's rebuilt layouts, in the working tree, with the
       pin slack tables of ``scripts/eco_pins.py``
   * - SO15, SO16
     - whole sign-off runs of ``csched_slice_eco1`` and ``csched_eco1`` on
       E1's layouts, with ``--record``
   * - E2
     - the sign-off's IR check of ``csched_eco1`` on E1's layout with the
       bump array at the worst phase of 1.0
   * - R2
     - the release run: ``make signoff``, ``make handoff HANDOFF_RUN=R2`` and
       ``make release`` in a clean clone with an empty ``build/``

E0: release 1.0 fails the new checks
------------------------------------

On R1's routed netlists both scan checks fail once the macros must stay
idle. Each slice SRAM was enabled in about 1,000 of the 2,048 shift cycles
and lost 181 to 220 of its known words:

::

    make check-scan-slice SCAN_MACROS_IDLE=1     SCAN FAIL 8 problems
    make check-scan-top SCAN_MACROS_IDLE=1       srams: 29 reported, 29 of them clocked, enabled or changed in shift
                                                 SCAN FAIL 70 problems

The same checks without ``SCAN_MACROS_IDLE`` pass on R1's netlists and
print the counts, which is how ``make signoff-1.0`` runs them. The bench's
``scan_hold`` on 1.0's RTL (``+test=reset_ahb +then=scan_hold
+macro_idle=9000:11200``) fails:

::

    fail run/test=reset_ahb,then=scan_hold,macro_idle=9000_11200: %Error: fakeram7_128x64.v:192:
    Assertion failed in csched_tb.dut.u_desc.u_ram.watch_judge: u_desc was enabled in 425 cycles and
    0 words changed from 9000.000 to 11200.000 ns, where it must stay idle

E1: the ECO on the routed layouts
---------------------------------

The ECO stage reads 1.0's final database of each level and adds, beside
each enable pin, an AND2 with the inverse of ``scan_en``; an inverter per
macro, fed from the net of the ``scan_en`` buffer tree whose nearest load is
closest to the macro's pins; and at each register file's two port clock
gates a tie cell for the test enable. Each new cell takes the run of fill
nearest its pin, and the fill under it is removed. No cell of 1.0 moves.
Global routing then runs incrementally on the nets whose pins changed, and
the detailed router routes them on the full layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Nets routed again by the ECO
     - Nets rerouted (``frozen``)
     - Detailed route
     - Slew buffers
   * - slice
     - 12 + 4 buffers
     - 23
     - 234
     - 0 violations
     - 4, in two rounds
   * - top
     - 87
     - 131
     - 134
     - 0 violations
     - none

The incremental global routes stored no overflow markers at either level,
and each detailed route ended with no violation. The frozen check counts
more nets rerouted than the ECO gave the router, because the detailed
router moves neighbours to clear its conflicts.

The first try found two faults, fixed before E1. The inverter's source net
was chosen with the wrong words of a pin's place, so the slice's inverters
hung on ``scan_en`` nets up to 80 um away and those nets came back up to
190 um longer. And some neighbours that cross a state SRAM, which leaves only
a short channel at each end, went round its other end: net ``_0589_`` grew
from 40 to 198 um, and the slice's sign-off found 9 pins over the 320 ps
slew limit. Routing a window of neighbours again with the ECO's nets, moving
the new cells off the macros' corners and a second route of the longest
nets each left some detours. The stage now extracts the routed wires after
the detailed route, buffers each net over its slew or load limit beside its
driver, and routes again, for at most three rounds. The slice took 4 buffers
in two rounds and the top none.

Slack at the enable pins, from ``build/eco1/*/pins.txt`` (ps; the project's
own timing session on the flow's extraction, which reads the slice's worst
setup 15 ps below sign-off's):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup in func, capture, mbist (1.0 / 1.1)
     - Hold in every mode (1.0 / 1.1)
     - Setup in shift (1.1)
   * - slice, link SRAM ``u_link0`` ``ce_in``
     - 272.7 / 244.0
     - 73.9 / 56.0
     - 5,559
   * - slice, least of the 8 pins
     - 272.7 / 244.0
     - 30.7 / 48.1
     - 5,230
   * - top, descriptor table ``ce_in``
     - 370.5 / 321.1
     - 74.1 / 93.4
     - 4,324
   * - top, least of the 50 pins and clock-gate enables
     - 81.1 / 55.6 (``u_lq_g0_2`` read gate)
     - 26.4 / 42.7
     - 3,651
   * - slice, worst of the level
     - 20.3 / 19.3
     - 6.8 / 6.9
     -
   * - top, worst of the level
     - 28.4 / 28.4
     - 10.5 / 10.5
     -

Setup at the enables fell by up to 111 ps at the slice (``u_state1``, whose
gates sit beyond the macro's corner) and 49 ps at the top, all with at least
55 ps left. Hold at the enables rose, because ``scan_en``'s paths are now
those pins' shortest, through its buffer tree, an inverter and a gate.

SO15 and SO16: sign-off of the ECO
----------------------------------

Both ran with ``-j 4`` and ``--record``, which wrote their figures into
``runs/signoff.csv``:

::

    SIGNOFF PASS csched_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csched_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

    csched_slice_eco1 setup/func/SS  0.034582 ns, cfg_age_limit[0] to u_table.aged_start[15]$_SDFFE_PP0P_/D
    csched_slice_eco1 hold/func/FF   0.006924 ns, scan_in[0] to u_table.g_entry[15].start[4]$_DFFE_PP_/SI
    csched_slice_eco1 drop/VSS       0.16029 % (at most 0.4), 1.12 mV at clkbuf_sram_3 (35.37, 87.48)
    csched_slice_eco1 power          31.74 mW on the run test=workload, mode func, corner TT
    csched_slice_eco1 frozen         cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=234
    csched_eco1 setup/func/SS        0.031156 ns, u_slice0/hold to u_port2.u_spare_gate.u_icg/ENA
    csched_eco1 hold/func/FF         0.011275 ns, hresetn to u_control.u_ahb.settle[3]$_SDFFE_PP1P_/D
    csched_eco1 drop/VSS             1.889 % (at most 2), 13.2 mV at u_slice0 (205.092, 54.54)
    csched_eco1 drop/VDD             1.8686 % (at most 2), 13.1 mV at u_lq_g2_2.u_ram (109.426, 83.28)
    csched_eco1 port_skew/func/SS/clk 0.043808 ns (at most 0.0588), 0 of 1928 port registers over
    csched_eco1 power                242.4 mW on the run test=workload, mode func, corner TT
    csched_eco1 frozen               cells_added=87 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=134
    csched_eco1 goals                cells_added 87 (at most 100), router_violations 0 (at most 0)

The frozen check found no change to the ports, pins, pin order, outline,
placement or clock tree of either level. Equivalence and the RTL check
compared the final netlists with ``scan_en`` at 0, as sign-off does for
inserted scan, so they prove that the ECO changes nothing outside shift and
cannot see the change in shift; the scan checks and ``scan_hold`` cover
that.

E2: the worst bump phase
------------------------

``scripts/bump_phase.py`` wrote a copy of ``signoff/csched_eco1.toml`` with
the bump array 25 um east and 12.5 um north of the judged phase, the worst
of the 32 phases on 1.0's layout (2.38%, run T30), and the sign-off's IR
check ran on it alone:

::

    FAIL  ir           1 of 2 items passed, 464 s
            fail drop/VSS: 2.3833 % (at most 2), 16.7 mV at u_lq_g0_0.u_ram (44.194, 26.832)
            drop/VDD 1.8673 % (at most 2), 13.1 mV at u_lq_g1_0.u_ram (76.81, 26.832)

The ECO leaves the worst phase where it was, at the same register file, so
``bump_phase_drop`` stays open as in 1.0. The other 31 phases were not run
on 1.1's layout.

R2: the release run
-------------------

R2 is the release run of commit affee8a. It ran in a clean clone with
``build/`` a link to an empty folder, at 8 threads in the flow and ``-j 8``
in the sign-off command (``make signoff SIGNOFF_JOBS=8``), then ``make
handoff HANDOFF_RUN=R2`` and ``make release SIGNOFF_JOBS=8``. A first try at
05f0621 stopped in ``make eco``: in a clean build the ECO slice's views were
compared with 1.0's slice LEF before anything had built it, and affee8a made
the rule wait for it.

``build/signoff/summary.txt``, 60 minutes:

::

    PASS eco
    PASS signoff-slice-eco1
    PASS signoff-top-eco1
    PASS check-floorplan
    PASS check-latency
    PASS check-reset
    PASS check-scan-slice
    PASS check-scan-top
    PASS check-flat-timing
    PASS check-slvt
    PASS check-shift-power
    PASS check-shift-power-top

    SIGNOFF PASS csched_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csched_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    check-scan-slice   srams: 4 reported, 0 of them clocked, enabled or changed in shift
    check-scan-top     lengths 1672 to 1674, spread 0.12%
                       srams: 29 reported, 0 of them clocked, enabled or changed in shift
    check-shift-power  shift 18.623 mW, functional 31.742 mW, ratio 0.587, functional is heavier
    check-shift-power-top shift 106.750 mW, functional 242.397 mW, ratio 0.440, functional is heavier

The record check compared both levels with SO15's and SO16's figures and
passed (27 and 28 items). Sign-off's gate-level runs passed
``test=reset_ahb,then=scan_hold`` on the synthesized and final netlists of
both levels from three random starts and from all ones, so the macros'
watch held on the netlists too.

R2 rebuilt release 1.0's layouts byte for byte: the final DEF and GDS of
both levels equal R1's (SHA-256), so R1's sign-off of
``csched_slice`` and ``csched`` and its release bars stand for them. The
ECO's final DEFs equal E1's, so SO15, SO16 and E2 judged the same layouts.
With the route stage of 0a2b150, which only drops an unused count,
``make eco`` gave the same final DEF and GDS again.

Hand-off views
--------------

``make handoff HANDOFF_RUN=R2`` wrote release 1.1's views of both levels in
11 minutes, from the ECO's layouts and the ECO slice's views, and every one
of its own checks passed:

::

    GDS csched_slice.gds: top cell csched_slice, 115.560 x 91.800 um
    GDS csched.gds: top cell csched, 648.216 x 110.206 um
    GDS csched_slice placed 4 times; 216953 instances and 150217 shapes, against 216953 and 150217 in .../eco1/csched_slice/final/final.gds
    SDC CHECK PASS csched_slice, 8 mode and corner pairs
    SDC CHECK PASS csched, 8 mode and corner pairs
    TEST PINS PASS .../csched_slice/test_pins.rst
    TEST PINS PASS .../csched/test_pins.rst

Each manifest found that the sign-off report of its ECO configuration
(``build/signoff/csched_slice_eco1`` and ``build/signoff/csched_eco1``)
judged the same final DEF and GDS, with the verdict PASS.

Release bars
------------

``make release SIGNOFF_JOBS=8`` ran the sign-off command with ``--release``
on the same layouts, one level at a time, in 32 minutes
(``build/signoff/release.txt``):

::

    SIGNOFF PASS csched_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csched_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The whole run took 103 minutes. ``bump_phase_drop`` is the project's own row,
not one of the command's checks, so it does not stop the release bars, and
it stays open in release 1.1. A CI run of commit ad80b9f, beside the release
bars, passed all nine steps in 17 minutes.

Release 1.0's configurations
----------------------------

After the release bars, ``make signoff-1.0 SIGNOFF_JOBS=8`` ran in R2's
build at the same commit, on 1.0's rebuilt layouts, in 37 minutes
(``build/signoff/summary-1.0.txt``):

::

    SIGNOFF PASS csched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS check-floorplan, check-latency, check-reset, check-scan-slice, check-scan-top,
         check-flat-timing, check-slvt, check-shift-power
    FAIL check-shift-power-top

Both of 1.0's configurations still pass, and the record check matched R1's
figures. The top's shift power check failed: the power run of the top's own
cells stopped while reading the simulation's activity of 1.0's netlists,
with a number conversion error in the reader. It passed in R1, whose macro
models had no watch, and it passes on 1.1's netlists with the new models, so
the new models' variables in the activity file of 1.0's netlists are the
likely cause, which was not found. The slice's shift power check of 1.0
passed (18.65 mW, as in R1). This stays a listed miss of ``make
signoff-1.0``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R1)
     - 1.1 (R2)
   * - Slice setup / hold, sign-off
     - +35.0 / +6.8 ps
     - +34.6 / +6.9 ps
   * - Top setup / hold, sign-off
     - +31.1 / +11.3 ps
     - +31.2 / +11.3 ps
   * - Flat timing setup / hold
     - +42.4 / +10.5 ps
     - +42.5 / +10.5 ps
   * - Slice cells placed (sign-off's count)
     - 14,303
     - 14,319
   * - Top cells placed (sign-off's count)
     - 32,836
     - 32,923
   * - Slice power at full rate
     - 31.74 mW
     - 31.74 mW
   * - Top with four slices, power at full rate
     - 242.4 mW
     - 242.4 mW
   * - Slice shift power
     - 18.65 mW
     - 18.62 mW
   * - Top with four slices, shift power
     - 113.55 mW
     - 106.75 mW
   * - Slice SRAMs' ``ce_in`` high in shift
     - 46% to 57% of the time
     - never
   * - Macros active in 4,096 shift cycles (top check)
     - 29 of 29
     - none
   * - IR drop at the judged phase, slice / top
     - 0.160% / 1.89%
     - 0.160% / 1.89%
   * - IR drop at the worst bump phase, top
     - 2.38% (T30)
     - 2.383% (E2)
   * - Mutants caught, slice / top (all, control)
     - 93.3, 90.0 / 93.3, 80.0%
     - 93.3, 90.0 / 93.3, 80.0%
   * - Coverage, slice / top (lines, branches)
     - 99.4, 97.9 / 98.5, 94.9%
     - 99.4, 98.4 / 98.4, 94.9%

What was not run
----------------

* The other 31 bump phases on 1.1's layout, only the worst one of 1.0 (E2).
* ``make release-1.0`` at this commit. Its layouts are R1's byte for byte,
  and R1 passed it.
* A capture cycle in simulation. The scan checks shift only, so what a
  capture does to the macros rests on the equivalence and RTL checks with
  ``scan_en`` at 0 and on the bench's runs on the final netlists.
* Test patterns, and timing of the hand-off views in a GPU session, as for
  1.0.
