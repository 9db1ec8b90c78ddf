W0 to W16: release 2.0 at 1.0 GHz
==================================

Release 2.0 is laid out from its own RTL (release 1.1's with the modules in
``rtl_1ghz/``) at a core period of 1,000 ps: the slice through release 1.0's
slice flow from its own synthesis (``make final-slice-1ghz``), the top
through release 1.2's stages with 2.0's synthesis and slices and the
settings of ``flow/csched_1ghz`` (``make final-1ghz``). Each run below took
five minutes or so for both levels on 8 threads. The first runs went in
while the RTL was still coming in, so each row names what it held.
``make grade-1ghz`` then times the routed layouts flat, in the sessions of
run G0.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Top's first global route (edges over)
     - Routed top, flow's figures (setup / hold, ps)
     - Result
   * - W0
     - 1.1's RTL at 1,000 ps, to prove the build
     - 1,104
     - -69.9 / +19.5
     - slice met; top misses at ``push_taken`` and the fullest list
   * - W1
     - the crossbar (port arbiter copies, send registers)
     - 3,416
     - -221.6 / +1.1
     - head targets and skid gates far from the pins
   * - W2
     - all of G0's RTL changes
     - 2,470
     - -170.9 / +18.9
     - flat: -183.6 ps in 14 groups, the skid and launch clock gates' enables
       from late inputs (see the design review's RTL table)
   * - W3
     - region over each port's whole skid buffer
     - 39,081
     - stopped
     - global route failed: the region keeps other cells out of the channel
   * - W5
     - suspend port with records in place; regions of 14 control cells over
       each port's span
     - 13,795
     - stopped
     - global route failed
   * - W6
     - no regions
     - 5,489
     - stopped
     - global route failed at the strip's middle, where the placer drew the
       send registers
   * - W7
     - the popped entry drives the data bus (no send register); SLVT swap
     - 1,447
     - -36.4 / +17.0 (766 cells to SLVT)
     - stopped at fill: no fill cells for SLVT rows
   * - W8
     - SLVT fill cells
     - 1,447
     - -36.4 / +17.0 (766 cells to SLVT)
     - flat: -48.1 ps, port 3's head target 300 um from its pins
   * - W9
     - control registers in a region over each port's span
     - 22,960
     - stopped
     - global route failed
   * - W10
     - a 12 um region beside the target pins
     - 1,597
     - stopped
     - global route failed
   * - W11
     - two rows along the top edge, 40 um wide, beside the target pins
     - 1,629
     - +35.9 / +19.1 (no SLVT)
     - flat: top +34.7 / +12.3 ps, slice +12.3 / +10.1 ps
   * - W12
     - fullest-list winners without constant bits; no drop register
     - 1,709
     - +37.2 / +13.7 (no SLVT)
     - flat: top +11.0 / +9.6 ps, slice +30.4 / +9.6 ps

Causes and fixes
----------------

The crossbar of G0 came out as planned: no path of the loop is left in any
run from W2 on. What the first full layout (W2) showed instead were the
skid buffers' and the launch buffer's clock gates. A clock gate is checked
at its own clock pin, which the tree reaches well before the registers
behind it (``u_port2.u_head_gate`` at 319 ps against a mean of 549 ps), and
its enable came from ``susp2_valid`` or ``launch_ready`` late in the cycle:

::

    Startpoint: susp2_valid (input port clocked by clk)
    Endpoint: u_port2.u_head_gate.u_icg (rising clock gating-check end-point clocked by clk)
      530.0 1079.0 ^ input external delay
             1389.3   data arrival time
     -78.4 1205.8   library setup time
            -183.6   slack (VIOLATED)

The suspend port now keeps its two records in place behind a read pointer
and enables each entry's gate from registered state alone, and the launch
port does the same with its two output entries. That moved the records
into a register a cycle after the grant (the send register), which the
placer drew to the middle of the strip (W6), so the popped entry itself
drives the data bus instead (W7).

The head target of each port feeds eight arbiter copies along the strip,
and the placer pulled the register towards them, up to 300 um from the pins
that load it (W8: -48.1 ps). A region over the port's share of the north
channel keeps every other cell out of it and overflowed global routing
(W3, W9, W10). Two rows along the top edge, beside the target pins, hold
the 14 control registers of each port and leave the channel free (W11).

Synthesis tied one register of the fullest-list tree to a constant (a
group's number), and the scan stitching then drove its input from a scan
output: the slice's partial sign-off SO21 failed equivalence there. The
winners now register their member alone (W12). The suspend port's drop
register was constant in the same way with all 32 local IDs in range.

Outline and pins of 1.2
-----------------------

The top's whole sign-off of W13 (run SO25) failed the frozen check: the top
had come out 17.3 um wider than 1.2's, because its outline script sized the
die from the slices, which 2.0's synthesis at 53% made 119.9 um wide (1.2:
115.6 um), and 731 pins had moved with them, three of them out of order.
The outline now takes 1.2's core width as a setting and gives the west
region what the slices leave (129.2 um, against 146.4 um), and 2.0's pin
step places every signal pin where 1.2's routed top has it, from a list that
``scripts/top_pins.py`` writes from that top and ``make signoff`` checks.
The first layout with both (W14) routed with -164.6 ps at five ends: the
re-route after the hold repair took a net between two buffers 37 um apart
over 215 um through the north channel above port 2, where the pins now sit
17 um from the slices below them. W15 swapped to SLVT again after the hold
repair, which changed no cell, since the detour only shows after that
re-route.

SLVT
----

The swap script (``flow/csched_1ghz/slvt_swap.tcl``) runs on the routed top
after the setup repair. It changed 766 cells in W7 and W8, when the head
targets still sat far from their pins, and none from W11 on, because no end
missed after the repair. Release 2.0 has no SLVT cell.

Not run
-------

The runs before W12 were not signed off. W4 was stopped in global routing
when the SLVT cells' settings changed under it.
