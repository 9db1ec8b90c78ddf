Runs
====

Each row is one run of the flow that decided something. Setup timing is at the
slow corner (SS, 0.63 V, 100 C), hold at the fast corner, with 5% derate on
cells and nets, 10% on the typical-only macros and 35 ps of setup uncertainty.
Placement rows use ideal clocks, and later rows the built tree with the flow's
own extraction. Area is the design area over the core, macros and hardened
slices included. Overflow is global routing's, DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 807aa2e
     - csched_slice
     - detailed placement
     - 0.0
     - 0.0
     - +1.0
     -
     -
     - 5,368 (53%)
   * - P1
     - 807aa2e
     - csched
     - detailed placement
     - -66.6
     - -307.0
     - +2.4
     -
     -
     -
   * - P2
     - 9182d62
     - csched
     - detailed placement
     - -324.4
     - -407.2
     - +19.3
     -
     -
     -
   * - P3
     - dcc3825
     - csched
     - detailed placement
     - -4.3
     - -5.2
     - +19.1
     -
     -
     - 49,816 (81%)
   * - S1
     - 7e3575f
     - csched_slice
     - global route
     - +28.4
     - 0.0
     - +10.0
     - 4,836 edges (204%)
     -
     - 54.7%
   * - S2
     - 7e3575f
     - csched_slice
     - detailed route
     - +44.2
     - 0.0
     -
     - 0
     - 1
     - 54%
   * - S3
     - 7e3575f
     - csched_slice
     - final
     - +19.1
     - 0.0
     - +7.6
     - 0
     - 0
     - 54%
   * - S4
     - 7e3575f
     - csched_slice
     - final
     - +41.7
     - 0.0
     - +10.6
     - 0
     - 0
     - 5,544 (54%)
   * - T1
     - 7e3575f
     - csched
     - detailed placement, routed slice views
     - -32.9
     - -106.5
     - +19.1
     - not routable (261%)
     -
     -
   * - T2
     - 7e3575f
     - csched
     - clock tree, global route
     - -406
     - -88,369
     - +4.7
     - 130,672 edges (294%)
     -
     - 81.3%
   * - S5
     - e1f1957
     - csched_slice
     - final, taps in the slice
     - +29.4
     - 0.0
     - met
     - 0
     - 0
     - 5,576 (54%)
   * - SO3
     - e1f1957
     - csched_slice
     - sign-off, whole run
     - +35.0
     - 0.0
     - +6.8
     -
     - 0
     - 53.7%
   * - T5
     - 5d74a56
     - csched
     - global route
     -
     -
     -
     - 73,073 edges (265%)
     -
     -
   * - T8
     - 016238d
     - csched
     - global route, M6 and M7 estimates
     -
     -
     -
     - 30,583 edges (162%)
     -
     -
   * - T9
     - 016238d
     - csched
     - global route, straps at 10.8 um
     -
     -
     -
     - 6,434 edges (160%)
     -
     -
   * - T10
     - 016238d
     - csched
     - global route, no port regions
     -
     -
     -
     - 349 edges
     -
     -
   * - T11
     - 016238d
     - csched
     - final
     - -186.6
     -
     - -1.0
     - 349 edges
     - 8
     -
   * - T12
     - 016238d
     - csched
     - final
     - +37.4
     - 0.0
     - -8.6
     - 15 edges
     - 0
     -
   * - T13
     - 016238d
     - csched
     - final
     - +47.0
     - 0.0
     - met
     - 15 edges
     - 0
     - 50,363 (80%)
   * - T14
     - e1f1957
     - csched
     - final, hold margin 25 ps
     - +21.0
     - 0.0
     - 103 misses
     - 18 edges
     - 0
     -
   * - T15
     - e1f1957
     - csched
     - final, repair after routing
     - +20.5
     - 0.0
     - +15.4
     - 18 edges
     - 0
     -
   * - T16
     - 4002c73
     - csched
     - detailed route, M8 and M9 1.0 um too close
     -
     -
     -
     -
     - 283
     -
   * - T17
     - 4002c73
     - csched
     - final, dense M8 and M9
     - +20.1
     - 0.0
     - met
     -
     - 0
     -
   * - T18
     - 4002c73
     - csched
     - final, M6 and M7 at 5.4 um
     - +11.1
     - 0.0
     - +19.5
     - 72 edges
     - 0
     - 50,922 (80%)
   * - T19
     - 4002c73
     - csched
     - global route, M7 0.576 um
     -
     -
     -
     - 2,910 edges
     -
     -
   * - T20
     - 4002c73
     - csched
     - global route, M8 and M9 2.0 um
     -
     -
     -
     - 1,536 edges
     -
     -
   * - T21
     - 451f222
     - csched
     - final, chains clear of synchronizers
     - +20.4
     - 0.0
     - +19.9
     -
     - 0
     - 50,591 (80%)
   * - SO4a
     - e1f1957
     - csched
     - sign-off, whole run on T15
     - +19.4
     - 0.0
     - +14.5
     -
     - 0
     - 80.6%
   * - SO4
     - 451f222
     - csched
     - sign-off, whole run on T21
     - +19.8
     - 0.0
     - +19.7
     -
     - 0
     - 80.0%
   * - SO5
     - e28b40e
     - csched
     - sign-off, whole run on T21, bumps moved west
     - +19.8
     - 0.0
     - +19.7
     -
     - 0
     - 80.0%
   * - T22a
     - adfbee6
     - csched
     - final, west region 98 to 146 um, four threads, trial edits
     - +1.7 to +19.7
     -
     - not kept
     -
     - 0
     -
   * - T22b
     - f1f9be4
     - csched
     - final, 146 um west region, port register step
     - -36.9
     -
     - +18.2
     -
     - 0
     -
   * - T22c
     - 458ba51
     - csched
     - final, suspend pins over their slices
     - +15.0
     -
     - +20.1
     -
     - 0
     -
   * - T22d to T22f
     - 458ba51
     - csched
     - final, SRAM columns and straps for the supply, trial edits
     - +13.4 to +29.9
     -
     - +22.5 to +24.2
     -
     - 0
     -
   * - T22g
     - 458ba51
     - csched
     - global route, 201 um west region
     -
     -
     -
     - failed (GRT-0116)
     -
     -
   * - T22
     - 7983ee6
     - csched
     - final, 648.2 x 110.2 um, square bump array, SRAM halo 0.54 um in y
     - +10.1
     - 0.0
     - +19.2
     -
     - 0
     -
   * - SO6
     - 0e19090
     - csched_slice
     - sign-off, whole run on S5, power over the workload's steady window
     - +35.0
     - 0.0
     - +6.8
     -
     - 0
     - 53.7%
   * - SO7
     - 8223941
     - csched
     - sign-off on T22, stopped before drc and mutants
     - -0.4
     - -0.4
     -
     -
     - 0
     -
   * - T23
     - d1c744c
     - csched
     - final, repair on the routed design with 20 ps of setup in hand
     - +18.5
     - 0.0
     - +19.6
     -
     - 0
     -
   * - SO8
     - d1c744c
     - csched
     - sign-off on T23, stopped before drc and mutants
     - met
     - 0.0
     - met
     -
     - 0
     -
   * - T24
     - 19dc19c
     - csched
     - final, lane groups 1 to 3 centred on the height
     - +20.2
     - 0.0
     - +23.3
     -
     - 0
     -
   * - SO9
     - bceb6d7
     - csched
     - sign-off on T24, stopped before drc and mutants
     - met
     - 0.0
     - met
     -
     - 0
     -
   * - T25
     - c13f574
     - csched
     - final, a buffer for an input port that had lost its own
     - +20.2
     - 0.0
     - +23.3
     -
     - 0
     -
   * - SO10
     - c13f574
     - csched
     - sign-off, whole run on T25
     - +21.2
     - 0.0
     - +22.9
     -
     - 0
     - 71.5%
   * - T26
     - 5977382 (in part)
     - csched
     - final, tree aimed at the slices' mean register latency, hclk delay chain, hold margins 10 and 5 ps
     - +22.8
     - 0.0
     - +11.4
     -
     -
     -
   * - T27
     - 5977382 (in part)
     - csched
     - final, port register units moved
     - +19.4
     - 0.0
     - +9.6
     -
     -
     -
   * - T28
     - 5977382
     - csched
     - final, no hold repair on the global routes
     - +28.9
     - 0.0
     - +10.3
     -
     -
     -
   * - T29
     - 222692c (in part)
     - csched
     - final, second set of M6 and M7 straps over the west region
     - +59.2
     - 0.0
     - +9.3
     - 3,917
     - 0
     -
   * - T30
     - 222692c
     - csched
     - final, group 0's column 12 um further east, stacks centred, table in group 0's logic column
     - +28.4
     - 0.0
     - +10.8
     - 1,278
     - 0
     -
   * - T31
     - 222692c + trial
     - csched
     - final, input units fed through extra buffers (not kept)
     - +26.2
     - 0.0
     - +12.4
     -
     - 0
     -
   * - E1
     - 956fc70 (1.0 with ``eco/rtl.patch``)
     - csched_slice
     - ECO on 1.0's final layout: 12 gates and 4 slew buffers, incremental route
     - +19.3
     - 0.0
     - +6.9
     - none stored
     - 0
     -
   * - E1
     - 956fc70 (1.0 with ``eco/rtl.patch``)
     - csched
     - ECO on 1.0's final layout: 87 gates and ties, incremental route
     - +28.4
     - 0.0
     - +10.5
     - none stored
     - 0
     -
   * - V1
     - affee8a (release 1.1's RTL)
     - csched
     - final, delay cells for hold repair, input units from an earlier net
     - +29.6
     - 0.0
     - +13.4
     - 1,577
     - 0
     -
   * - V2
     - affee8a (release 1.1's RTL)
     - csched
     - final, units' buffers measured, delay cells at the suspend data ports
     - +24.7
     - 0.0
     - +10.8
     - 1,575
     - 0
     -
   * - V3
     - affee8a (release 1.1's RTL)
     - csched
     - final, hold repaired on the routed design alone
     - +33.7
     - 0.0
     - +5.8
     - 1,473
     - 0
     -
   * - V4
     - affee8a (release 1.1's RTL)
     - csched
     - global route, launch stages in regions in the channels (failed, GRT-0116)
     -
     -
     -
     - 6,133
     -
     -
   * - V7
     - affee8a (release 1.1's RTL)
     - csched
     - final, long nets on M6 and M7 in global routing (not kept)
     - +23.5
     - 0.0
     - +5.8
     - 1,270
     - 0
     -
   * - V8
     - affee8a (release 1.1's RTL)
     - csched
     - final, hold only where it misses 15 ps, setup repaired to 35 ps
     - +37.4
     - 0.0
     - +7.2
     - 1,473
     - 0
     -
   * - V11
     - affee8a (release 1.1's RTL)
     - csched
     - final, hold margin 20 ps: release 1.2's layout
     - +37.1
     - 0.0
     - +10.3
     - 1,473
     - 0
     -
   * - V12
     - affee8a (release 1.1's RTL)
     - csched
     - final, first launch stages of slices 2 and 3 in regions (not kept)
     - +12.4
     -
     - +19.4
     - 1,568
     - 0
     -
   * - V13
     - affee8a (release 1.1's RTL)
     - csched
     - final, scan chains stitched again by clock leaf (not kept)
     - -2.7
     -
     - +10.1
     - 2,140
     - 0
     -

   * - W2
     - 1890183 (release 2.0's RTL)
     - csched (2.0, at 1,000 ps)
     - final, flat timing with four slices
     - -183.6
     -
     - +9.6
     - 2,470
     - 0
     -
   * - W8
     - 1518034 (2.0)
     - csched (2.0, at 1,000 ps)
     - final, SLVT swap, no send registers
     - -48.1
     -
     - +12.3
     - 1,447
     - 0
     -
   * - W11
     - c3a350e (2.0's RTL), 5a412f8's regions
     - csched (2.0, at 1,000 ps)
     - final, port control registers beside their pins
     - +34.7
     - 0.0
     - +12.3
     - 1,629
     - 0
     -
   * - W12
     - 363b267 (2.0)
     - csched_slice and csched (2.0, at 1,000 ps)
     - final, flat timing
     - +11.0
     - 0.0
     - +9.6
     - 1,709
     - 0
     -
   * - SO23
     - 363b267 (2.0)
     - csched_slice_1ghz
     - whole sign-off (mutants miss, pending)
     - +33.7
     - 0.0
     - +9.6
     -
     - 0
     - 11,005

   * - W15
     - 63e30af (2.0)
     - csched (2.0, at 1,000 ps)
     - final, 1.2's outline and pins kept, second SLVT pass
     - -164.6
     -
     - +0.8
     - 1,709
     - 0
     - 71,407
   * - W16
     - edb340e (2.0)
     - csched (2.0, at 1,000 ps)
     - final, second repair round from the routed wires
     - -112.2
     -
     - +0.8
     - 1,148
     - 0
     - 71,407
   * - W18
     - 4874181 (2.0)
     - csched_slice and csched (2.0, at 1,000 ps)
     - final, data bus select in eight copies, hold repaired in the second
       round; flat timing with four slices
     - +26.6
     - 0.0
     - +9.6
     -
     - 0
     - 71,407
   * - B1
     - efb96bb
     - all of 1.0, 1.1 and 1.2
     - final DEF and GDS rebuilt from a clean clone, equal to R3's
     -
     -
     -
     -
     -
     -
   * - R4
     - 411fb49
     - csched_slice_eco1 and csched_v12 (1.2)
     - clean clone, ``make signoff`` (20 of 20 steps pass), layouts equal
       to R3's
     - +37.1
     - 0.0
     - +10.3
     - 1,473
     - 0
     - 71,407

   * - SO30
     - f4e420e (2.0)
     - csched_slice_1ghz
     - whole sign-off in R5, a clean ``make signoff`` (mutants miss,
       pending)
     - +33.7
     - 0.0
     - +9.6
     -
     - 0
     - 11,005
   * - SO31
     - f4e420e (2.0)
     - csched_1ghz (W18)
     - whole sign-off in R5 (fails: frozen start missing, static drop
       2.29%, port skew 56.1 ps, no record row)
     - +25.4
     - 0.0
     - +5.7
     -
     - 0
     - 71,407
   * - Q0 to Q3
     - f4e420e (2.0)
     - csched_1ghz (W18)
     - grid trials, IR check alone: 2.293% with 1.2's straps, 2.007% at
       best
     -
     -
     -
     -
     -
     -
   * - W28
     - f4e420e (2.0)
     - csched_1ghz
     - final, late leaves fed from higher nets (trial, taken out); flat
       timing with four slices
     - +34.8
     - 0.0
     - +0.1
     -
     -
     - 71,407
   * - SO32
     - 296fe2d (2.0)
     - csched_1ghz (W18)
     - whole sign-off with ``--record`` (open: static drop, port skew,
       control mutants, all pending)
     - +25.4
     - 0.0
     - +5.7
     -
     - 0
     - 71,407
   * - M1
     - 296c97c (1.3, 2.0)
     - bench
     - the twelve runs with the four new tests, in the simulator on 1.2's,
       1.3's and 2.0's RTL: the four fail on 1.2's and pass on both mended
       releases
     -
     -
     -
     -
     -
     -
   * - CI10
     - 3bbf586 (1.3)
     - CI
     - clean clone, ``.ci/run``: 7 passed, 4 failed (a timing check of the
       bench in the two-state simulator, and the mutant check's reading of
       the slice)
     -
     -
     -
     -
     -
     -
   * - L1
     - 296c97c (1.3)
     - csched_slice
     - routed, in 1.1's outline (flow's figures)
     - +18.3
     -
     - +12.0
     -
     - 0
     - 10,608
   * - L1
     - be02390 (1.3)
     - csched
     - routed, global route with congestion left (2,150 edges) and closed
       by detailed routing (flow's figures)
     - +36.9
     -
     - +19.3
     - 2,150
     - 0
     - 71,407
   * - SO33
     - be02390 (1.3)
     - csched_slice_v13 (L1)
     - whole sign-off with ``--record``, ``SIGNOFF PASS``
     - +40.1
     - 0.0
     - +10.5
     -
     - 0
     - 10,608
   * - SO34
     - be02390 (1.3)
     - csched_v13 (L1)
     - whole sign-off with ``--record``, ``SIGNOFF FAIL``: clocks at port
       registers, 68.7 ps against 58.8 ps (pending)
     - +37.6
     - 0.0
     - +15.0
     -
     - 0
     - 71,407
   * - CI11
     - be02390 (1.3)
     - CI
     - clean clone, ``.ci/run``, empty ``HOME``: 11 passed, 0 failed
       (about 45 minutes)
     -
     -
     -
     -
     -
     -
   * - L2
     - 14f0f1c (1.3)
     - csched
     - routed as L1, with the route repair feeding one late leaf of port
       registers from another tree net (flow's figures, after repair)
     - +37.1
     -
     - +19.3
     -
     - 0
     - 71,407
   * - SO35
     - 14f0f1c (1.3)
     - csched_v13 (L2)
     - whole sign-off with ``--record``, stopped after its clocks check,
       which failed only on the stale pending row for port skew
     -
     -
     -
     -
     -
     - 71,407
   * - SO36
     - f4c096c (1.3)
     - csched_v13 (L2)
     - whole sign-off with ``--record``, ``SIGNOFF PASS``, 30 checks
     - +38.9
     - 0.0
     - +16.0
     -
     - 0
     - 71,407
   * - R6
     - 290111a (1.3)
     - both
     - ``make release``: ``SIGNOFF PASS`` for ``csched_slice_v13`` (30
       checks) and ``csched_v13`` (31 checks)
     -
     -
     -
     -
     - 0
     -

Records
-------

* :doc:`p1-trial-placement`: first synthesis and placement of both levels, cell
  counts and the choice of ``IDS_PER_SLICE``.
* :doc:`p2-p3-top-strip-paths`: two paths that crossed the strip, and their fix.
* :doc:`s1-s4-slice-route`: the slice from clock tree to GDS, and its new column
  order.
* :doc:`t1-t4-top-route`: the top after the clock tree, which does not route.
* :doc:`t5-t20-top-route`: the crossbar taps in the slices, and the top from
  placement to GDS.
* :doc:`s5-so3-slice-taps`: the slice with its tap, routed and signed off.
* :doc:`so4-so5-top-signoff`: the top's whole sign-off runs and their misses.
* :doc:`so1-so2-slice-signoff`: the slice's whole sign-off runs, the second of
  which passed.
* :doc:`t22-so9-top-supply`: the top's supply at full rate, a wider west
  region and the runs that judged it.
* :doc:`t26-so11-hold-and-bump-phase`: the top's hold buffers by class and
  their causes, the drop over every phase of the bump array, and the clean
  sign-off runs SO11 to SO14.
* :doc:`r1-release`: the release run of release 1.0, with its sign-off,
  hand-off views and release bars.
* :doc:`e0-r2-release-1.1`: release 1.1, the ECO that holds the SRAMs idle in
  scan shift: the checks failing on 1.0, the ECO stage on 1.0's layouts, its
  sign-off runs SO15 and SO16, and the release run R2.
* :doc:`v1-r3-release-1.2`: release 1.2, a new layout of the top: release
  1.1 measured by class, group and layer, the causes of its hold buffers and
  their fixes, the trials that missed, and the release run R3.
* :doc:`g0-grade-1ghz`: release 1.2's layouts timed at 1,000 ps, the failing
  path groups and what closes each of them.
* :doc:`w0-w18-release-2.0`: release 2.0 at 1.0 GHz, its layouts W0 to W16,
  the sign-off runs of its slice and top, and the older releases rebuilt.
* :doc:`r5-so32-release-2.0-signoff`: release 2.0 through ``make signoff``
  from an empty ``build/`` (R5), the fixes it called for, the grid trials
  and the port-register trials, and the top's sign-off SO32.
* :doc:`m1-so34-release-1.3`: release 1.3, the four RTL mends, their tests on
  both releases, the layouts of L1 and the sign-off runs SO33 and SO34.
* :doc:`l2-so36-release-1.3-top`: release 1.3's top with the route stage
  that feeds late port registers from another tree net (L2), its sign-off
  runs SO35 and SO36, the checks, measurements and hand-off on it (K2),
  and the release run R6.
