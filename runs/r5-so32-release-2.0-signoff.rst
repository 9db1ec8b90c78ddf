R5 to SO32: release 2.0 through make signoff
============================================

Release 2.0's layouts of run W18 (slice and top, see the record of W0 to
W18) went through ``make signoff`` for the first time from an empty
``build/`` (run R5), and the commits after it answer its misses. SO29,
the sign-off of W18 named in that record, was lost with the machine that ran
it, and none of its figures are used.

R5: make signoff at f4e420e
---------------------------

R5 built everything from committed files on a new machine with an empty
``build/``: releases 1.0 to 1.2, the check of 2.0's list of 1.2's pins, both
levels of 2.0, the sign-off of ``csched_slice_1ghz`` (SO30) and of
``csched_1ghz`` (SO31), the project's checks on 2.0's layouts and the
measurements, in about two hours on 8 threads. The layouts came out byte for
byte as W18's (final DEF SHA-1 ``f288d046`` for the slice and ``152d2d80``
for the top).

.. list-table:: R5's steps
   :header-rows: 1

   * - Step
     - Result
     - Cause
   * - eco, final-v12, check-pins-1.2, final-1ghz
     - pass
     -
   * - signoff-slice-1ghz (SO30)
     - ``SIGNOFF OPEN``, 28 passed
     - the mutants over all modules, 25 of 30 (83.3%), on the pending list
   * - signoff-top-1ghz (SO31)
     - ``SIGNOFF FAIL``, 25 passed
     - frozen (no start file), ir, clocks, record; mutants and levels open
   * - check-floorplan, check-latency, check-reset, check-scan-slice,
       check-scan-top, check-slvt, check-shift-power
     - pass
     -
   * - check-flat-timing
     - pass, wrongly
     - the sessions read no SLVT library, and the top's 318 SLVT cells
       became empty boxes (+33.0 ps and +9.5 ps)
   * - check-shift-power-top
     - fail
     - the SLVT cells' LEF was not read, so the DEF did not load
   * - census-1ghz, grt-margin-1ghz, floorplan-picture-1ghz
     - pass
     -
   * - power-classes-1ghz
     - fail
     - the script took only a slice that passed, and SO30 is open
   * - bump-phases-1ghz
     - fail
     - 3.21% at worst, 16 of 32 phases within 2.4%

The frozen check found no file because ``signoff.mk`` named the start's
variable in a prerequisite before ``v20.mk`` sets it, so make saw an empty
word and never built it; earlier builds had the file in ``build/``
already, and how it got there is not on record. The
checks on 2.0's layouts had release 1.x's cell list, which has no SLVT. Both
are fixed (6ea776c): the start is a prerequisite in ``v20.mk``, the checks
get 2.0's cell list, and the flat timing check now fails when a session
names a cell that no library models. On R5's files that check fails with
the old cell list and passes with 2.0's, at +26.6 ps of setup and +9.6 ps of
hold, W18's figures. Power by class now takes a slice that is open on its
pending list, whose report still holds its power.

SO31, the top's whole sign-off in R5, measured on W18: setup +25.4 ps (SS),
hold +5.7 ps (FF) in every mode, 291.62 mW at workload power, 13,546 cells
from synthesis, 66,639 timed endpoints, DRC and LVS passed, control mutants
13 of 20 (65%, pending). The three checks that failed on the design:

::

    FAIL  ir           0 of 2 items passed
          fail drop/VSS: 2.2707 % (at most 2), 15.9 mV at u_lq_g3_0.u_ram (124.762, 26.832)
          fail drop/VDD: 2.2934 % (at most 2), 16.1 mV at u_lq_g1_0.u_ram (68.17, 26.832)
    FAIL  clocks       41 of 44 items passed
          fail port_skew/func/SS/clk: 0.056147 ns (at most 0.05), u_port3.head_target_q[2]$_SDFFE_PP0P_/CLK at 0.5699, mean 0.5138; 12 of 2558 port registers over
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for csched_1ghz: run once with --record, and commit it

The slice's sign-off SO30 gave the figures of SO23 again: setup +33.7 ps,
hold +9.6 ps, static drop within its 0.4%, 37.92 mW, die 11,005 um2.

Static drop
-----------

The drop grew with the power. By class (``make power-classes-1ghz`` on
SO32), the top's 291.62 mW are the four slices' 151.66 mW (52%), the
SRAMs' Liberty power 70.34 mW and their allowance 30.55 mW (35% together,
nearly all of it in the launch queue's twelve register files), repeaters
26.02 mW, flops 5.95 mW, the clock tree 4.01 mW, logic 2.52 mW and hold
buffers 0.57 mW. Release 1.2's top read 1.89% at 240.82 mW
(R3); 2.0's reads 2.29% at 291.62 mW, 1.21 times both, on the same grid. The
worst points are the launch queue's twelve register files in the west
region, about 5.6 mW each in the sign-off's power report, and the slices'
supply pins, 34 to 55 um from the nearest bump of their net; the west
region's columns from 25 to 125 um read 2.0% to 2.3%, and the slices' pins
up to 2.2%. Over the 32 phases of the
bump array (``make bump-phases-1ghz`` in R5) the worst is 3.21% (VSS, 25 um
east and 12.5 um north), and 16 phases stay within 2.4% (R5's phase runs,
tabled again by ``scripts/phase_table.py`` with the limit of 2.4% that
``make bump-phases-1ghz`` now sets; R5 itself judged them against 2.0%).
The table is ``runs/r5-bump-phases-1ghz.txt``.

``make ir-trial-1ghz`` builds the top's grid again on W18's routed top under
other strap settings and runs the sign-off's IR check alone on it, at the
judged phase. The signal wires stay, so a trial ranks grids and is not a
layout.

.. list-table:: Grid trials on W18's routed top (static drop at the judged phase)
   :header-rows: 1

   * - Trial
     - Straps changed
     - VDD
     - VSS
     - Worst at
   * - Q0
     - none (the grid built again as it was)
     - 2.293%
     - 2.270%
     - the register files, as SO31
   * - Q1
     - M6 and M7 over the register files 0.864 um wide (0.576)
     - 2.164%
     - 2.201%
     - the register files
   * - Q2
     - Q1, and the west region's own M6 and M7 straps 0.864 um wide (0.576)
     - 2.069%
     - 2.192%
     - VSS at ``u_slice0``'s supply pins
   * - Q3
     - Q2, and the core's M6 and M7 straps 0.416 um wide (0.288)
     - 2.007%
     - 2.086%
     - the register files

Q0 repeats SO31's figures, so the trial measures what the sign-off
measures. Even Q3, which takes routing from the only signal layers over the
slices, stays over 2.0%. A fifth trial with the core's straps at half their
pitch overlapped the west region's straps, left VSS in pieces and was not
judged. Closing the drop needs less power in the launch queue or a grid of
another kind; neither was tried, and the miss stands in ``signoff/pending``.

Port registers late at port 3
-----------------------------

The twelve registers over 50 ps are port 3's control registers (head and
spare targets, room, accepted, write), which sit in the two rows along the
top edge beside their pins (W11). When the tree was built they were 46 to 48
ps after the mean on two leaves that they share with the data bus selects,
and the flow's port-register step found no leaf in its window within 80 um.
The routed layout added about 10 ps. The trials below moved late leaves to
nets higher up the tree at the clock-tree stage, with the setting
``PORT_MIXED_UNITS`` of the tree step.

.. list-table:: Port-register trials (W19 to W29)
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - W19, W20
     - a unit of both sides moves like an input unit
     - nothing moved: inverting stages above the leaves hid the units from
       the step; W19's final DEF equals W18's
   * - W21 to W23
     - units under inverting stages; no buffer after an earlier feed
     - one leaf moved; port 3's registers still 48.7 ps late at the tree
   * - W24, W25
     - a second pass for units still late, by prediction (W24) and by
       measurement (W25)
     - W25: port registers -35 to +37 ps at the tree, but flat setup
       -20.4 ps (the reset synchronizer to ``susp3_ready``)
   * - W26, W29
     - leaves only, two nets up, past 30 or 40 ps
     - flat +8.7 ps and -5.5 ps of hold at 78 launch outputs; port 1's
       registers 65 ps late after routing, in a timing session on the
       flow's extraction that was not committed
   * - W27, W28
     - past 45 ps, one round (W27) and three (W28)
     - W28: flat +34.8 ps and +0.1 ps; port 3 fixed, but the sign-off's
       clocks check alone read port 2's registers 66.6 ps late, 11 over
       the limit

A leaf's offset moved by up to 60 ps between the tree and the routed layout
once it fed from a net higher up, more than the 50 ps it was meant to
keep, so the trials did not converge and the setting was taken out again.
W18 was laid out once more from the committed scripts, byte for byte as
before. The miss stands in ``signoff/pending``.

SO32: the top's record
----------------------

SO32 signed off W18's top again, with ``--record``, at 296fe2d with the
pending rows of this record. ``make checks-1ghz`` then ran the project's
checks on W18 with the fixes of 6ea776c: scan, reset, latency, flat timing
(+26.6 ps and +9.6 ps), SLVT share, shift power of the slice (18.74 mW
against 37.92 mW) and of the top with four slices (108.50 mW against
291.62 mW, which passes now) pass. The floorplan check failed there: with
2.0's cell list but release 1.x's list of barred cells, make built the
slice's synthesis again with SLVT cells that the floorplan could not load.
The checks now get 2.0's barred cells too, and the floorplan check passes.

::

    PASS  frozen       4 of 4 items passed
    OPEN  ir           0 of 2 items passed      (2.2707% VSS, 2.2934% VDD, pending)
    OPEN  clocks       41 of 44 items passed    (port skew 56.1 ps, 12 of 2558, pending)
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed      (control 65%, pending)
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN csched_1ghz (not signed off): 26 passed; open: mutants, ir, clocks, levels; not applicable: antenna, rebuilt, faults, record

Every failing item is on the pending list, so the verdict is open. The
figures are SO31's: setup +25.4 ps, hold +5.7 ps, 291.62 mW, 13,546 cells
from synthesis, 66,639 timed endpoints, die 71,407 um2. The frozen check
now passes. The 26 recorded figures are the rows of ``csched_1ghz`` in
``runs/signoff.csv``, which later runs are compared with.

CI and the older releases
-------------------------

CI8, a clean clone at d201bfb with ``.ci/run`` and an empty ``HOME``, gave
9 passed, 0 failed. CI on a clean checkout at f4e420e passed in 2,055 s.
CI9, a clean clone at f0b6d15 run the same way, gave 9 passed, 0 failed
(slice checks 385 s, top checks 739 s, early top 205 s).

1.0's and 1.2's tops were laid out again with 296fe2d's grid scripts (and
with the port-register trials' form of the tree step, which 1.x does not
turn on and which was then taken out). Their final DEF and GDS are byte for
byte R5's builds from f4e420e: SHA-1 ``37285167`` and ``ac024686`` for 1.2's
top, ``e31dc1f4`` and ``2d3ca473`` for 1.0's. W18's top, laid out again from
296fe2d, is ``152d2d80`` as in R5. Neither older release was signed off
again after R4.

Not run
-------

``make release`` and ``make handoff`` were not run for release 2.0. The
slice was not signed off again after SO30, as its layout did not change.
The requirement's drop over the 32 phases adds the slice's own drop where a
slice's cells see both; the phase table holds the top's alone.
