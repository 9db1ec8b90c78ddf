P1: first synthesis and placement
=================================

Run P1 synthesized both levels at the slow corner and placed them on the
designed floorplan: the slice at 53% on 113.4 x 91.8 um, and the top as a strip
of 567.4 x 109.1 um (5.2 to 1) with a 74.3 um west region and channels of at
most 9.72 um. Scan flops were swapped in after the floorplan and eight chains
stitched after global placement.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Plan
   * - csched_slice (32 IDs)
     - 11,451
     - 2,424
     - 24,000
   * - csched
     - 13,748
     - 3,644
     - 17,000
   * - total
     - 59,552
     -
     - 113,000

The largest slice units are the per-ID table (4,330 cells) and the two free
maps (1,145 each). ``IDS_PER_SLICE`` moves the count most, and 32, the top of the
allowed range, already gives the most cells, so it stays at 32. The design is
about half the planned size at synthesis. Nothing was added to reach a size.

Timing
------

The slice met the period at placement (WNS 0 ps, worst endpoint +68.9 ps). Its
link loop, from a link SRAM's ``rd_out`` back to both link SRAMs' ``addr_in``,
arrives at 621.2 ps with +469.8 ps of slack: the SRAM read (239.8 ps after the
10% derate) and four gate levels.

The top missed by 66.6 ps (TNS -307.0 ps). The worst path started at
``u_slice0/mbist_done`` (280.5 ps out of the slice view), crossed the strip in
about 250 ps of wire and then ran through 12 gate levels of the MBIST
controller into ``u_control.u_mbist.fail_addr_q[1]``. The second path,
``u_port0.room_q`` to ``susp0_ready``, missed by 55.6 ps, mostly wire to a
reset gate placed near the middle of the strip.

The crossbar path from port 0's head registers to the tap of ``u_slice3`` had
+96.9 ps.

Fix
---

The MBIST controller now registers the slices' status at its inputs (commit
9182d62). The ready path is taken up in :doc:`p2-p3-top-strip-paths`.

Not checked in this run: clock trees, routing, hold at the fast corner and
every sign-off check beyond the flow's own timing report.
