T26 to T32 and SO11 to SO14: the top's hold buffers and the bump phase
======================================================================

The routed top of T25 held 12,955 hold buffers in about 40,000 of its own
cells, and its static drop met the top's 2.0% share only with the package's
bump array at one phase. The runs below took both to their causes. T30 is
the layout that the clean sign-off runs SO11 and SO13 rebuilt and judged.

Hold buffers by class
---------------------

``make census`` (``census.mk``, ``scripts/hold_census.tcl``) puts each hold
buffer of a routed layout on the group of the worst hold path through it, at
FF in func mode, with the skew behind each group: the median over its
endpoints of capture less launch clock latency, midway between early and
late, where a port counts from the mean clock arrival of its budget. In T25
the skew was small in every large group, and the worst slack of each was
25 to 27 ps, the flow's hold margin. The buffers paid for the ports' 0 ps
minimum budgets, on-chip variation on a 285 ps tree (22 to 38 ps between
late capture and early launch) and that margin.

.. list-table::
   :header-rows: 1

   * - Group
     - T25 buffers
     - T25 skew (ps)
     - T30 buffers
     - T30 skew (ps)
   * - suspend inputs
     - 4,677
     - +2.4
     - 4,063
     - -12.7
   * - scan paths and lockup latches
     - 4,030
     - 0.0
     - 1,244
     - +3.7
   * - launch ports (outputs)
     - 2,362
     - +2.9
     - 4
     - -1.9
   * - launch buses in the channels
     - 774
     - -3.0
     - 577
     - -0.6
   * - suspend port registers among themselves
     - 411
     - +5.0
     - 135
     - +23.2
   * - from the slices' pop and status pins
     - 348
     - +29.9
     - 21
     - -1.5
   * - to the slices' push, control and BIST pins
     - 0
     -
     - 1
     - +33.2
   * - clk and hclk crossings (shift mode)
     - 98
     - +238.7
     - 4
     - -
   * - the rest
     - 353
     -
     - 191
     -
   * - all
     - 12,955
     -
     - 6,240
     -

The shift-mode row is the one group that the shift session counts apart;
every other row is the func session's. In T25 the top's registers were
clocked 30 ps after the slices' (the slice's view gives its longest clock
path, 258 ps at SS, where its registers average 205 ps), and ``hclk``'s
registers 420 ps before ``clk``'s while the two are in phase in shift.

The fixes, each at its cause:

* The tree builder reads a copy of the slice's slow view whose longest clock
  path is the slice registers' mean latency, which the slice views session
  writes (``flow/common/aim_lib.py``). At FF the top's registers came from
  285 to 258 ps, the slices' registers sit at 261 ps.
* A chain of 14 to 15 buffers at the ``hclk`` port brings its registers to
  ``clk``'s latency (448 against 456 ps at SS in the sign-off's clock check
  of T28).
* The port registers' clock units move as a whole after the tree: a leaf or
  clock gate with four in five input registers is fed from a net higher up
  the tree, and one with output registers through a buffer ahead of it. The
  step measures each register midway between early and late, as the
  sign-off does, looks at both sides of the mean, and lists what it leaves.
* The repair on the global routes no longer pads hold: there the clock wires
  read about 50 ps later at FF than both the placement estimate and the
  extracted routes, and in T27 it put 7,588 hold buffers on paths that had
  over 100 ps in hand after routing.
* The hold margin is 10 ps in the flow and 5 ps on the routed design, from
  25 and 15 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Top cells placed
     - Setup, hold after routing (ps)
   * - T25
     - as signed off in SO10
     - 12,955
     - 40,091
     - +20.2, +23.3
   * - T26
     - tree aimed at the slices' mean, ``hclk`` chain, margins 10 and 5 ps
     - 9,926
     - 36,826
     - +22.8, +11.4
   * - T27
     - port register units moved
     - 11,527
     - 38,502
     - +19.4, +9.6
   * - T28
     - no hold repair on the global routes
     - 5,024
     - 31,972
     - +28.9, +10.3
   * - T30
     - as T28, with the supply changes below
     - 6,240
     - 32,853
     - +28.4, +10.8

Top cells placed are the top's own with its 17 macros, without tap, edge
and fill cells (``make census``). Sign-off checks of T28 alone (slack, clocks, electrical,
power and IR, in a checkout of their own) passed, with port registers
within 31.0 ps of the mean against 58.8 ps. The flow's view of T31 and T32,
which fed input units through extra buffers when no net above them landed
in their window, gave 7,174 hold buffers and later units than aimed, so the
step stays as in T30.

Open: the suspend inputs are still the largest group. Three of the eight
input units of T30 found no net above them inside their window and stayed
near the mean, and the group's worst slack after routing is 27.7 ps, so the
repair after the tree pads these paths by more than routing takes.

The bump phase
--------------

Each figure below is the sign-off's own IR check (``signoff run --only ir``,
each with its own ``--out``) on a configuration that differs from the top's
only in its feed points, which ``scripts/bump_phase.py`` writes for the
array moved east and north. East moves cover one period of the pattern
(100 um, the rails swap at 50 um) in 12.5 um steps, north moves the rows by
up to 25 um (at 25 um a third row lies on the block, so -25 and +25 are the
same case with the rails swapped).

On T25 every phase was run. The worst drop always lay on the westmost launch
queue stack (group 0, 28 to 36 um from the west edge), on its top register
file when the rows were low and its bottom one when they were high:

.. list-table::
   :header-rows: 1

   * - Array moved east, north (um)
     - Worst drop (T25)
     - Where
   * - 75, -12.5
     - 3.05% (VSS)
     - ``u_lq_g0_2``
   * - 25, -12.5
     - 2.89% (VDD)
     - ``u_lq_g0_2``
   * - 25, +12.5
     - 2.84% (VSS)
     - ``u_lq_g0_0``
   * - 75, +12.5
     - 2.61% (VDD)
     - ``u_lq_g0_0``
   * - 0, 0 (the phase judged in SO10)
     - 1.97% (VSS)
     - ``u_lq_g2_0``

The T25 sweep, and the runs of T28 and T29 below, ran in a checkout that
left out the slices' own power. That moved the drop near the slices (1.85%
against 1.97% at the judged phase) and little at group 0: three of the worst
phases run again with the slices' power read 0.02% higher (2.90%, 2.86% and
2.62%). The sweep of T30 below has it.

With that stack's register file made ideal on one layer at a time (extra
feed points over its outline, ``bump_phase.py --probe``), the drop at its
pins at the worst VDD phase fell from 2.89% to 0.33% with M9 ideal, 0.32%
with M8, 0.30% with M7 and 0.27% with M6. So nine tenths of it was lateral,
in the M8 and M9 mesh between the stack and the nearest bumps of its rail
55 um to the east, with nothing to feed it from the west edge. The vias from
M7 to M9 and the grid under the register files held a tenth.

Three changes were tried, each judged at the four worst phases:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 75, -12.5
     - 25, -12.5
     - 25, +12.5
     - 75, +12.5
   * - T25
     - as signed off
     - 3.05%
     - 2.89%
     - 2.84%
     - 2.61%
   * - T28
     - the power of the hold buffers saved above
     - 3.00%
     - 2.84%
     - 2.78%
     - 2.55%
   * - T29
     - a second set of M6 and M7 straps over the west region
     - 2.61%
     - 2.47%
     - 2.42%
     - 2.23%
   * - T30
     - group 0 12 um further east, all stacks centred
     - 2.06%
     - 1.91%
     - 2.36%
     - 2.18%

These four columns leave out the slices' power, as the T25 sweep did.

The hold buffers draw 3.8 mW of the top's 93 mW (T25, full-rate window), so
their saving moved the drop by 0.05%. The M6 and M7 straps, as resistive per
square as M8 and M9 in sign-off, carry part of the lateral current. Moving
group 0 east and centring its stack took its top register file off the
north band that a low pair of bump rows leaves unfed.

Every phase was then run again on T30 (the layout of SO11), with the
slices' power (``scripts/phase_table.py``):

.. list-table::
   :header-rows: 1

   * - East (um)
     - North (um)
     - VDD
     - VSS
     - Worst at
   * - 0
     - -25
     - 1.69%
     - 1.48%
     - ``u_lq_g2_1.u_ram``
   * - 0
     - -12.5
     - 2.01%
     - 1.79%
     - ``u_lq_g2_2.u_ram``
   * - 0
     - 0
     - 1.87%
     - 1.89%
     - ``u_slice0``
   * - 0
     - 12.5
     - 1.77%
     - 2.09%
     - ``u_lq_g2_0.u_ram``
   * - 12.5
     - -25
     - 1.64%
     - 1.56%
     - ``u_lq_g2_1.u_ram``
   * - 12.5
     - -12.5
     - 1.88%
     - 1.93%
     - ``u_lq_g1_2.u_ram``
   * - 12.5
     - 0
     - 1.78%
     - 1.85%
     - ``u_slice0``
   * - 12.5
     - 12.5
     - 1.90%
     - 1.99%
     - ``u_lq_g2_0.u_ram``
   * - 25
     - -25
     - 1.57%
     - 1.53%
     - ``u_lq_g3_1.u_ram``
   * - 25
     - -12.5
     - 1.93%
     - 1.75%
     - ``u_lq_g0_2.u_ram``
   * - 25
     - 0
     - 1.75%
     - 2.02%
     - ``u_lq_g0_0.u_ram``
   * - 25
     - 12.5
     - 1.87%
     - 2.38%
     - ``u_lq_g0_0.u_ram``
   * - 37.5
     - -25
     - 1.63%
     - 1.58%
     - ``u_lq_g3_1.u_ram``
   * - 37.5
     - -12.5
     - 1.87%
     - 1.93%
     - ``u_lq_g2_2.u_ram``
   * - 37.5
     - 0
     - 1.81%
     - 1.85%
     - ``u_slice0``
   * - 37.5
     - 12.5
     - 1.88%
     - 1.89%
     - ``u_lq_g3_0.u_ram``
   * - 50
     - -25
     - 1.53%
     - 1.57%
     - ``u_lq_g2_1.u_ram``
   * - 50
     - -12.5
     - 1.71%
     - 1.93%
     - ``u_lq_g2_2.u_ram``
   * - 50
     - 0
     - 1.98%
     - 1.86%
     - ``u_lq_g2_0.u_ram``
   * - 50
     - 12.5
     - 2.15%
     - 1.76%
     - ``u_lq_g2_0.u_ram``
   * - 62.5
     - -25
     - 1.62%
     - 1.53%
     - ``u_lq_g1_1.u_ram``
   * - 62.5
     - -12.5
     - 1.84%
     - 1.84%
     - ``u_lq_g3_2.u_ram``
   * - 62.5
     - 0
     - 1.88%
     - 1.84%
     - ``u_lq_g2_0.u_ram``
   * - 62.5
     - 12.5
     - 2.01%
     - 2.03%
     - ``u_lq_g1_0.u_ram``
   * - 75
     - -25
     - 1.59%
     - 1.60%
     - ``u_lq_g3_1.u_ram``
   * - 75
     - -12.5
     - 1.79%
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
     - 1.83%
     - ``u_desc.u_ram``
   * - 87.5
     - -25
     - 1.64%
     - 1.57%
     - ``u_lq_g2_1.u_ram``
   * - 87.5
     - -12.5
     - 1.80%
     - 1.79%
     - ``u_lq_g2_1.u_ram``
   * - 87.5
     - 0
     - 1.86%
     - 1.89%
     - ``u_lq_g2_0.u_ram``
   * - 87.5
     - 12.5
     - 1.98%
     - 2.05%
     - ``u_lq_g2_0.u_ram``

The drop meets the top's 2.0% share at 22 of the 32 phases, at every phase
with three bump rows on the block (north -25 um), and at 6 of 8 with the
rows centred. The worst is 2.38% (VSS), with the array 25 um east and the
rows 12.5 um high, again at the bottom register file of group 0, whose
nearest VSS bumps stand 46 um to the east and 66 um to the north, with a VDD
bump right above it and none to the west. The
descriptor table in the south-west corner is next (2.19% at 75 um east and
12.5 um north). The judged phase reads 1.89%.

Supply figures at the judged phase are SO11's.

The clean sign-off
------------------

Each run below is ``make signoff`` from a clean clone with an empty
``build/``, at 8 threads in the flow and ``-j 8`` in the sign-off command.

SO11 ran at 8bf52a7. The slice passed its whole sign-off, and the top's
layout came out byte for byte as T30's. Every check of the top's run passed
but drc, which found three M7.W.3 violations: pieces of the west region's
0.576 um M7 straps, 0.5 um long, left between the descriptor table's halo and
the core's edge. They carry no current. Commit 592e2f2 took such stubs out
of the grid once it was built.

SO12 ran at 592e2f2 on a new machine. The slice gave the same figures again,
but the top stopped at global routing (GRT-0116):

::

    Total          5380038       1837668           34.16%             8 /  3 / 3281
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
      up to 149% near (330.6, 96.9) um. ... it is unlikely to close

The congested gcells lay in the north band over slices 1 and 2 and in the
south band over slice 0, where the suspend records run along the strip.
Only the grid had changed, but the grid is an input of placement, and the
placer's routing estimate then gave another placement. The same flow at
8bf52a7 on the new machine routed (1,240 against 3,281), gave T30's slack
after the routed repair (+28.4 ps setup, +10.8 ps hold), and its census gave
T30's 6,240 hold buffers and 32,853 placed cells. Commit b0218e5 therefore
takes the stubs out at the end of the routed repair instead, and the layout
before that step is 8bf52a7's. The top's routing margin is thin, and this
stands in the README's open list.

SO13 ran at b0218e5 in 59 minutes. The slice passed (29 checks), and the
project's checks all passed. The top passed 29 checks, drc among them with no
violation, and failed one:

::

    FAIL  record       27 of 28 items passed, 0 s
            fail cell_area_um2: 4348.9, recorded as 5119.5 (within 102)
    SIGNOFF FAIL csched (not signed off): 29 passed; failed: record; ...

The recorded figures (``runs/signoff.csv``) were SO10's, on T25, and the
hold buffers that T26 to T30 removed took 15% of the top's cell area. SO14
ran the top's sign-off with ``--record`` on SO13's layout, which wrote its
figures to ``runs/signoff.csv`` (commit e2d412c) and passed every other check
in 28 minutes:

::

    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csched: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run R1 then rebuilt both levels from a clean clone of e2d412c
(see its own record).

.. list-table::
   :header-rows: 1

   * - Figure
     - SO10 (T25)
     - SO13 (T30 without the stubs)
   * - Setup, hold (ps)
     - +21.2, +22.9
     - +31.1, +11.3
   * - Cell area of the top's own cells (um2)
     - 5,119.5
     - 4,348.9
   * - Wire length (um)
     - 1,006,880
     - 988,630
   * - Power at full rate, with four slices (mW, estimate)
     - 245.8
     - 242.4
   * - Static drop at the judged phase (estimate)
     - 1.97%
     - 1.89% (VSS, in ``u_slice0``), VDD 1.87%
   * - Port registers from the mean clock arrival (ps)
     - 32.1
     - 43.8 (at most 58.8)
   * - DRC
     - 0
     - 0

