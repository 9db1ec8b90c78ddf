V1 to R3: release 1.2, a new layout of the top
==============================================

Release 1.2 lays out release 1.1's top again from its floorplan on, in the
same outline and pins, with 1.1's RTL, synthesized netlist and slices. Its
aim was the buffering of 1.1's top: of 32,923 placed cells, 6,240 were hold
buffers and 13,314 repeaters. The settings are in ``flow/csched_v12`` and
the sign-off configuration is ``signoff/csched_v12.toml``. Nothing that
release 1.0's or 1.1's build reads was changed, and R3 rebuilt their final
DEF and GDS byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - What
   * - M1
     - release 1.1 (R2's build) measured by the new scripts: ``make census``
       with repeaters by group of nets, ``make power-classes`` on SO16's
       power table, ``make grt-margin``
   * - V1 to V13
     - layouts of the top in the working tree, each from its floorplan or
       its tree, judged at global route and by the project's own timing
       session; V7, V8 and V11 also by the sign-off's timing checks alone
   * - SO17
     - a whole sign-off run of ``csched_v12`` on V11, stopped after 28
       checks had passed, so that R3's runs did not overlap it
   * - SO18, SO19
     - sign-off runs of ``csched_v12`` on V11 with ``--only`` and
       ``--record``, which wrote its figures into ``runs/signoff.csv``
   * - R3
     - the release run: ``make signoff``, ``make handoff HANDOFF_RUN=R3`` and
       ``make release`` in a clean clone with an empty ``build/``

M1: release 1.1 measured
------------------------

``make census`` puts every cell of the routed top in a class by what made
it, every hold buffer on the group of the worst hold path through it, and
now every repeater on the group of nets that it serves. Of the top's 32,923
placed cells (R2):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic (synthesized, remapped, tie cells, the ECO's gates)
     - 9,384
   * - scan flops, other flops and lockup latches
     - 3,639
   * - repeaters (setup repair 9,601, design repair 2,348, port buffers 1,359, scan out 6)
     - 13,314
   * - hold buffers
     - 6,240
   * - clock tree
     - 346

The hold buffers by group, at FF in func mode, with the median skew
(capture less launch latency) and the worst hold path of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers
     - Skew (ps)
     - Worst slack (ps), path
   * - suspend inputs
     - 4,063
     - -12.7
     - 27.7, ``susp2_data[42]`` to ``u_port2.spare_q[42]``
   * - scan paths and lockup latches
     - 1,244
     - +3.7
     - 18.4, ``u_port0.spare_q[110]`` to ``u_port0.head_q[114]/SI``
   * - launch buses in the channels
     - 577
     - -0.6
     - 20.9, ``u_bus3_stage0`` to ``u_bus3_stage1``
   * - suspend port registers among themselves
     - 135
     - +23.2
     - 31.2
   * - the rest
     - 221
     -
     -

Every suspend input held 27.7 ps of hold slack or more after routing, over
20 ps above the routed repair's margin of 5 ps. 4,623 of the top's hold buffers came from
the repair after the tree, on placement estimates.

The repeaters by group of nets, where a bit is a tree from a driver that is
no buffer, through buffers and inverters, to its loads:

.. list-table::
   :header-rows: 1

   * - Group
     - Repeaters
     - Bits
     - Wire a bit (um)
     - Repeaters a bit
   * - suspend buses
     - 4,842
     - 1,273
     - 308
     - 3.8
   * - launch buses
     - 5,954
     - 2,690
     - 138
     - 2.2
   * - control
     - 2,002
     - 493
     - 239
     - 4.1
   * - scan
     - 506
     - 35
     - 288
     - 14.5

The largest paths are the skid heads to the slices' push pins (574 bits,
596 um and 6.6 repeaters a bit), the slices' pop pins to the launch stages
(425 bits, 409 um, 5.0 a bit), the reader to the launch port (576 bits, one
port buffer each) and the bus slave's data to the register file across the
strip (130 bits, 407 um, 6.6 a bit). ``scan_en`` alone carries 452
repeaters. The launch stages, which the plan puts in the channels between
slices, all sit at the west region's east edge: each bus crosses the strip
to them in one cycle.

The top's own power at full rate, from SO16's power table (sign-off's total
242.40 mW):

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - repeaters
     - 19.04
   * - SRAMs by their Liberty
     - 59.86
   * - SRAM allowances
     - 26.00
   * - sequential
     - 4.39
   * - clock tree
     - 2.77
   * - hold buffers
     - 1.70
   * - logic
     - 1.68
   * - four slices at their own sign-off's 31.74 mW
     - 126.97

Global routing: ``make grt-margin`` routes the database that the flow's
first global route started from (``4_cts.odb``) again with the flow's
settings, which reproduces the router's own report exactly (1,240
overflowing edges: M2 205, M3 6, M4 666, M5 5, M6 48, M7 310). The repair
after it and its incremental routes left 1,238 in the saved route, which
detailed routing cleared. T30's 1,278 was the same layout's count before the
last changes of 1.0. The shares of open gcells above 90% and 100% of their
capacity were M2 28.1% and 0.26%, M3 5.0% and 0.004%, M4 29.4% and 0.81%,
M5 12.0% and 0.005%, M6 16.6% and 0.02%, M7 11.0% and 0.14%. The worst gcell
is on M4 in the south channel at (165.3, 2.9) um, 13 tracks used of 11. The
north and south channels have no free track at their tightest cuts, on M2,
M4 and M6 alike; the channels between slices have 67, 11 and 38, and M6
over the slices at least 421. The README's former "12% of the die above what
detailed routing can fill" was the router's own warning in its log, not a
measure of ours, and is gone.

.. image:: img/csched_r2_congestion.png
   :alt: Congestion map of release 1.1's first global route, layers M2 to M7

The map of that route by ``scripts/congestion_map.py`` (``make
grt-margin``), drawn from R3's rebuild of 1.0's top, which is byte for byte
R2's. The north and south channels are full on M2 and M4 along their
length, while M6 over the middle of the slices stays under 70%.

Causes and fixes
----------------

Suspend inputs. Their ports have no minimum delay and the skid registers
sit at the pins, so a register clocked at the mean arrival needs about
30 ps of delay at FF, and every data bit feeds two registers. Three of the
eight input clock units found no net above them in their window and stayed
at the mean (R2's tree step: ``cts_ports: input unit u_port1.u_head_gate.u_icg
at -0.6 ps has no net above it nearer -30 ps``). Three fixes, in V1 and V2:

* A delay cell (HB4xp67) in place of each suspend data bit's port buffer,
  where the bit has over 200 ps of setup in hand: 604 of 604. It gives the
  delay once for both registers, in the cell that the port needs anyway.
* An input unit whose tree stages are too long to land in its window is fed
  from the first net before it, through buffers of its own. The first
  buffer measures a stage (31 ps), and the unit takes as many as bring it
  nearest the aim. V1 assumed 15 ps a stage and put the units 30 ps after
  the mean; V2 put them at -25 to -32 ps.
* The kit's delay cells (HB1xp67 to HB4xp67) for hold repair, which the
  flow's list bars elsewhere. 1.0's routed repair had already used 2,094.

Hold on estimates. After routing, the input units' latencies differed from
the estimate at the tree by up to 30 ps at SS (V2: ``u_port1`` head from
-11 to +17 ps, ``u_port0`` spare from +3 to -15 ps), and the repair at the
tree padded paths by the estimate. V3 repairs only setup after the tree and
hold only on the routed design, with extracted wires: hold buffers from
4,061 to 2,933.

Padding past the margin. On the routed top the repair met its hold margin
everywhere after 938 cells and went on to 2,875 (V3's log). A hook of the
router's own (``tools/hooks/route_hold.tcl``) pads only the ends that miss
the margin.

Sign-off against the repair. The sign-off read the suspend inputs' hold 4
to 7 ps below the repair at FF (V7: +5.8 ps against the repair's +9.8;
V8: +7.2 against +14.6), against a floor of +10 ps. The margin of the
routed repair is 20 ps (V11: +10.3 ps at sign-off), which costs about 1,100
hold cells against a margin of 15. Setup is repaired to 35 ps before and
after the hold repair, since the worst setup paths at the slices'
configuration pins and the port clock gates' enables read up to 3 ps worse
in sign-off than in the repair (V7).

Trials that missed
------------------

* V4: the launch stages in placement regions in the channels between
  slices, as the plan has them. A region keeps every other cell out, and
  with three stages (471 flops) in the channel west of slice 1 global
  routing failed with 6,133 overflowing edges.
* V6, V7: nets over 60 um held to M6 and M7 (the router's own net layer
  setting, tried as a hook). Held in detailed routing too, the route left
  284,961 violations (V6); held in global routing alone (V7), overflow fell
  from 1,473 to 1,270, but the repeaters rose to 16,352 (13,917 in V8,
  without it) and sign-off setup fell to +23.5 ps.
* V9: the descriptor table moved from group 0's logic column to group 3's,
  away from the westmost stack whose register file sets the worst bump
  phase. In both placements tried the grid left pieces of rail beside the
  table unfed (``PSM-0069``), so no drop was measured.
* V10: no setup margin before routing. Global routing failed
  (``GRT-0116``).
* V12: the first launch stages of slices 2 and 3 alone in regions in their
  channels. Setup fell to +12.4 ps in the project's own timing session (the
  port clock gates' enables) and the repeaters did not fall.
* V13: the top's part of each scan chain stitched again by clock leaf after
  the tree (280 leaf runs), which cut the hold cells from 2,430 to 2,108
  but took global routing to 2,140 overflowing edges and setup to -2.7 ps
  in the project's own timing session.

V11 is 1.2's layout. R3 rebuilt it byte for byte (final DEF and netlist).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Overflow
     - Setup, hold (ps)
   * - R2
     - release 1.1
     - 6,240
     - 32,923
     - 1,240
     - +31.2, +11.3 (sign-off)
   * - V1
     - delay cells for hold, input units from an earlier net
     - 4,485
     - -
     - 1,577
     - +29.6, +13.4 (flow)
   * - V2
     - the units' buffers measured, delay cells at the suspend data ports
     - 4,061
     - -
     - 1,575
     - +24.7, +10.8 (flow)
   * - V3
     - hold repaired on the routed design alone
     - 2,933
     - 30,036
     - 1,473
     - +33.7, +5.8 (flow)
   * - V7
     - V5 with long nets on M6 and M7 in global routing
     - 815
     - 30,409
     - 1,270
     - +23.5, +5.8 (sign-off)
   * - V8
     - hold margin 15 ps, only at ends that miss it, setup 35 ps
     - 1,334
     - 28,437
     - 1,473
     - +37.4, +7.2 (sign-off)
   * - V11
     - hold margin 20 ps
     - 2,430
     - 29,533
     - 1,473
     - +37.1, +10.3 (sign-off)

R3: the release run
-------------------

R3 ran in a clean clone with ``build/`` a link to an empty folder, at 8
threads in the flow and ``-j 8`` in the sign-off command (``make signoff
SIGNOFF_JOBS=8``), then ``make handoff HANDOFF_RUN=R3`` and ``make
release SIGNOFF_JOBS=8``. The clone was made at df40060 and brought
forward to 7a581da, which adds only SO18's and SO19's rows to
``runs/signoff.csv``, while ``make eco`` ran and before its first sign-off
run; nothing that the build reads changed. A first start at df40060 was
stopped in its top's sign-off, since that commit had no record of
``csched_v12`` to judge it against.

``make signoff`` passed all 20 steps in 91 minutes:

::

    PASS eco
    PASS final-v12
    PASS signoff-slice-eco1
    PASS signoff-top-v12
    PASS check-floorplan
    ...
    PASS check-shift-power-top
    PASS census-v12
    PASS power-classes-v12
    PASS grt-margin-base
    PASS grt-margin-v12
    PASS bump-phases-v12
    PASS floorplan-picture-v12
    PASS targets-v12

    SIGNOFF PASS csched_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csched_v12: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... power_mw=240.82 period_ns=1.176 setup_slack_ns=0.0371 hold_slack_ns=0.010272 ...

R3 rebuilt release 1.0's and 1.1's final DEF and GDS at both levels byte
for byte equal to R2's (SHA-256), and 1.2's final DEF and netlist equal to
V11's. The frozen check found no change to the top's ports, pins, pin order
or outline against 1.1's.

The targets, as ``scripts/release_targets.py`` judged them:

::

    hold buffers of the top at most 2,500                        2,430  met
    hold buffers of the suspend inputs at most 1,000               553  met
    repeaters of the top at most 11,000                         13,917  missed, pending as v12_repeaters
    placed cells of the top at most 27,500                      29,533  missed, pending as v12_placed_cells
    power of the top with its slices at most 239.9 mW        240.82 mW  missed, pending as v12_power
    global-route overflow at most 300 edges                      1,473  missed, pending as v12_route_overflow
    no layer with more gcells over 90% than 1.1's top    (M2 and M6)   missed, pending as v12_route_overflow
    worst of the 32 bump phases at most 2.0%                    2.383%  missed, pending as bump_phase_drop
    top setup at least +30 ps                                 +37.1 ps  met
    top hold at least +10 ps                                  +10.3 ps  met
    flat setup at least +30 ps                                +35.2 ps  met
    flat hold at least +10 ps                                 +11.6 ps  met
    TARGETS PASS

Before and after, the top of 1.1 (R2) against 1.2 (R3):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - placed cells
     - 32,923
     - 29,533
   * - hold buffers (suspend inputs, scan paths, launch buses)
     - 6,240 (4,063, 1,244, 577)
     - 2,430 (553, 1,487, 214)
   * - repeaters (setup repair, design repair, port buffers)
     - 13,314 (9,601, 2,348, 1,359)
     - 13,917 (10,375, 2,181, 1,356)
   * - logic and flops
     - 13,023
     - 12,842
   * - power with four slices; the top's hold buffers, repeaters
     - 242.40; 1.70, 19.04 mW
     - 240.82; 0.26, 18.99 mW
   * - first global route's overflow (M2, M3, M4, M5, M6, M7)
     - 1,240 (205, 6, 666, 5, 48, 310)
     - 1,473 (171, 2, 789, 4, 64, 443)
   * - setup, hold at sign-off
     - +31.2, +11.3 ps
     - +37.1, +10.3 ps
   * - flat setup, hold
     - +42.4, +10.5 ps
     - +35.2, +11.6 ps
   * - port registers' clocks from the mean, SS
     - 43.8 ps
     - 49.6 ps
   * - drop at the judged phase; worst of 32 phases
     - 1.89%; 2.383% (E2)
     - 1.89%; 2.383%, 23 of 32 within 2.0%
   * - shift power with four slices
     - 106.75 mW
     - 106.61 mW

.. image:: img/csched_v12_congestion.png
   :alt: Congestion map of release 1.2's first global route, layers M2 to M7

The same map of 1.2's first global route (R3).

Room for a later ECO, by the free tracks across the tightest cut of each
channel in 1.2's first global route (R3, ``make grt-margin``): none across
the north and south channels, whose tightest cuts are full on M2, M4 and M6
as in 1.1; 104, 65 and 54 tracks across the channels between slices 0 and
1, 1 and 2, 2 and 3 (1.1: 67, 11 and 38); 236 in the east strip; and 421 to
726 tracks of M6 over each slice, where a net that rises out of a channel
can run. A later ECO's east-west wires must therefore leave the north and
south channels for M6 over the slices within a cut or two.

The saving of 1.58 mW is almost all the hold buffers' (1.44 mW): the kit's
delay cells draw less than the buffers that they replace, and there are
fewer of them. The scan paths now hold the largest group of hold buffers,
since the routed repair pads each hop between leaves by its own margin.

``make handoff HANDOFF_RUN=R3`` wrote release 1.2's views of both levels in
11 minutes, and every one of its own checks passed (GDS, the slice placed
four times with its 216,953 instances, the SDC check of 8 mode and corner
pairs at each level, the test-pin maps). Each manifest found that the
sign-off report of ``csched_slice_eco1`` and ``csched_v12`` judged the same
final DEF and GDS, with the verdict PASS. ``make release SIGNOFF_JOBS=8``
then passed the release bars at both levels in 34 minutes:

::

    SIGNOFF PASS csched_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csched_v12: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` with an empty ``HOME``, in a clean clone at 09eba66) passed
its nine checks in 18 minutes beside the release bars.

The 32 bump phases on 1.2's layout (``make bump-phases``, sign-off's IR
check alone at each, eight at a time):

.. list-table::
   :header-rows: 1

   * - East (um)
     - North (um)
     - VDD
     - VSS
     - Worst at
   * - 0
     - -25
     - 1.68%
     - 1.48%
     - ``u_lq_g2_1.u_ram``
   * - 0
     - -12.5
     - 2.00%
     - 1.78%
     - ``u_lq_g2_2.u_ram``
   * - 0
     - 0
     - 1.86%
     - 1.89%
     - ``u_slice0``
   * - 0
     - 12.5
     - 1.77%
     - 2.07%
     - ``u_lq_g2_0.u_ram``
   * - 12.5
     - -25
     - 1.63%
     - 1.56%
     - ``u_lq_g2_1.u_ram``
   * - 12.5
     - -12.5
     - 1.87%
     - 1.93%
     - ``u_lq_g1_2.u_ram``
   * - 12.5
     - 0
     - 1.77%
     - 1.85%
     - ``u_slice0``
   * - 12.5
     - 12.5
     - 1.89%
     - 1.97%
     - ``u_lq_g2_0.u_ram``
   * - 25
     - -25
     - 1.56%
     - 1.53%
     - ``u_lq_g3_1.u_ram``
   * - 25
     - -12.5
     - 1.93%
     - 1.75%
     - ``u_lq_g0_2.u_ram``
   * - 25
     - 0
     - 1.74%
     - 2.02%
     - ``u_lq_g0_0.u_ram``
   * - 25
     - 12.5
     - 1.86%
     - 2.38%
     - ``u_lq_g0_0.u_ram``
   * - 37.5
     - -25
     - 1.63%
     - 1.57%
     - ``u_lq_g3_1.u_ram``
   * - 37.5
     - -12.5
     - 1.86%
     - 1.92%
     - ``u_lq_g2_2.u_ram``
   * - 37.5
     - 0
     - 1.80%
     - 1.85%
     - ``u_slice0``
   * - 37.5
     - 12.5
     - 1.87%
     - 1.88%
     - ``u_lq_g3_0.u_ram``
   * - 50
     - -25
     - 1.53%
     - 1.56%
     - ``u_lq_g2_1.u_ram``
   * - 50
     - -12.5
     - 1.70%
     - 1.92%
     - ``u_lq_g2_2.u_ram``
   * - 50
     - 0
     - 1.96%
     - 1.86%
     - ``u_lq_g2_0.u_ram``
   * - 50
     - 12.5
     - 2.14%
     - 1.76%
     - ``u_lq_g2_0.u_ram``
   * - 62.5
     - -25
     - 1.62%
     - 1.53%
     - ``u_lq_g1_1.u_ram``
   * - 62.5
     - -12.5
     - 1.83%
     - 1.83%
     - ``u_lq_g1_2.u_ram``
   * - 62.5
     - 0
     - 1.86%
     - 1.84%
     - ``u_lq_g2_0.u_ram``
   * - 62.5
     - 12.5
     - 2.00%
     - 2.03%
     - ``u_lq_g1_0.u_ram``
   * - 75
     - -25
     - 1.59%
     - 1.59%
     - ``u_lq_g1_1.u_ram``
   * - 75
     - -12.5
     - 1.78%
     - 2.08%
     - ``u_lq_g0_2.u_ram``
   * - 75
     - 0
     - 2.03%
     - 1.82%
     - ``u_desc.u_ram``
   * - 75
     - 12.5
     - 2.19%
     - 1.82%
     - ``u_desc.u_ram``
   * - 87.5
     - -25
     - 1.63%
     - 1.57%
     - ``u_lq_g2_1.u_ram``
   * - 87.5
     - -12.5
     - 1.79%
     - 1.78%
     - ``u_lq_g2_1.u_ram``
   * - 87.5
     - 0
     - 1.85%
     - 1.88%
     - ``u_lq_g2_0.u_ram``
   * - 87.5
     - 12.5
     - 1.97%
     - 2.04%
     - ``u_lq_g2_0.u_ram``

F1: the top's shift power check on 1.0's netlists
-------------------------------------------------

``make signoff-1.0`` of R2 failed ``check-shift-power-top``: its power run
stopped reading the activity file of 1.0's netlists. Since 1.1 each macro
model holds two real-valued variables, which the simulator writes as
``r0 <id>``. The power run's reader has no case for a real value: it skips
the value and reads the identifier as the next line, so an identifier that
starts with ``#`` is taken for a time stamp and stops the run (R2's 1.0
file, line 1,458,083, ``r0 #e7``, the ``idle_from`` of a state SRAM), and one
that starts with ``0``, ``1``, ``x`` or ``z`` sets a value on another net.
1.1's file passed because none of its identifiers started with ``#``. Both
shift power checks now read a copy of the activity file with only the wire
and reg variables under the design (``scripts/prepare_vcd.py``), and the
power run fails if a dropped variable names a cell pin. Run F1, the top's
check on R2's files: 1.0 passes at 113.55 mW (R1: 113.55 with the old
models) and 1.1 at 106.75 mW, unchanged, each with 58 real variables dropped
and none on a pin. A copy that declared a macro pin as real stopped the run
(``the activity file lost real variable ... of pin u_desc.u_ram/ce_in``).
The macro models are as in R2.

What was not run
----------------

* ``make signoff-1.0`` and ``make signoff-1.1`` at this commit. R3 rebuilt
  their layouts byte for byte equal to R2's, whose runs passed, and F1 ran
  the mended shift power check on R2's 1.0 and 1.1 files.
* ``make release-1.0`` and ``release-1.1`` at this commit, for the same
  reason.
* The descriptor table moved east (V9) was not measured, since its grid
  left rail pieces unfed; no other cause of the bump phase's drop was tried.
* V5, V6, V9, V10, V12 and V13 were judged by the flow's reports and the
  project's own timing session only, not by sign-off.
* The hand-off views of 1.2 were not timed in a GPU session, and no test
  patterns were generated.
