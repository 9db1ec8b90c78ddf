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

Records
-------

* :doc:`p1-trial-placement`: first synthesis and placement of both levels, cell
  counts and the choice of ``IDS_PER_SLICE``.
* :doc:`p2-p3-top-strip-paths`: two paths that crossed the strip, and their fix.
* :doc:`s1-s4-slice-route`: the slice from clock tree to GDS, and its new column
  order.
* :doc:`t1-t4-top-route`: the top after the clock tree, which does not route.
* :doc:`so1-so2-slice-signoff`: the slice's whole sign-off runs, the second of
  which passed.
