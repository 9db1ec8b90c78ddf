W0 to W18: release 2.0 at 1.0 GHz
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
   * - W14
     - 1.2's outline (core width) and every signal pin where 1.2 has it
     - 1,709
     - -164.6 / +0.8 (490 cells to SLVT)
     - a net through the north channel detoured over 215 um
   * - W15
     - a second SLVT swap after the hold repair
     - 1,709
     - -164.6 / +0.8
     - no cell qualified: the detour shows only after the re-route
   * - W16
     - a second repair round from the routed wires
     - 1,148
     - -111.3 / +0.8
     - flat: -112.2 ps at ten ends, the select register's buffer tree (180
       ps) ahead of the long data buses
   * - W17
     - the data bus select in eight copies
     - not recounted
     - +26.0 / -0.7
     - flat: setup +5.2 ps, hold -0.7 ps on one scan path after the second
       round's SLVT swap
   * - W18
     - hold repaired again in the second round
     - not recounted
     - +26.0 / +20.0
     - flat: top +26.6 / +9.6 ps, slice +30.4 / +9.6 ps, no end failing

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
re-route. W16 repaired once more from the routed wires and reached -112.2 ps
flat. Its worst path showed the rest of the cause: the one register that
selects which entry drives a port's data bus fed 149 multiplexers through a
buffer tree of 180 ps, ahead of the 274 um to the far slice. With that
select in eight copies (W17) setup met, and a scan path's hold fell to -0.7
ps after the second round's SLVT swap; the second round now repairs hold
again, and W18 met timing flat in every mode and corner.

SLVT
----

The swap script (``flow/csched_1ghz/slvt_swap.tcl``) runs on the routed top
after the setup repair. It changed 766 cells in W7 and W8, when the head
targets still sat far from their pins, and none from W11 to W16, because no
end missed after the repair. The swap of the second repair round (W17, W18)
took 318 of the top's 35,497 cells to SLVT (0.9%; R5's SLVT check); the
slice has none.

Sign-off runs
-------------

SO23 signed off 2.0's slice as laid out in W12 (its layout is byte for byte
the same in every later run): every check passes but the mutants over all
modules, 25 of 30 caught (83.3%, against 85%), which stand in
``signoff/pending`` because the testbench is locked. Setup +33.7 ps and hold
+9.6 ps in every mode and corner, static drop 0.131% (0.4% allowed) at 37.92
mW, die 11,005 um2 (at most 11,150), utilization 53.96%, no SLVT, DRC 0.
SO21 and SO22 before it were partial and failed on the slice's constant
register and on the crossbar check in gate-level benches (design review,
RTL table). The top's runs SO24 and SO25 stopped at the frozen check. SO26 judged
W15 and failed slack; SO27 and SO28 on W16 were stopped, SO27 when the RTL
under it changed for a trial and SO28 once W18 had met timing. SO29 judged
W18, and its results were lost with the machine that ran it; R5 and SO32
judged W18 again (record of R5 to SO32).

The census of W16 (``make census-1ghz``; W18 was not counted) counts 37,235 placed cells at the
top (1.2: 29,533): 9,766 logic, 5,456 flops and latches, 16,667 repeaters,
4,739 hold buffers and 607 clock cells. Of the hold buffers 2,982 sit on
scan paths, 748 on the suspend inputs and 666 between the launch queue's
BIST copies and their SRAMs. ``make grt-margin-1ghz`` routes W16's first
global route again with 1,148 edges over capacity, the north and south
channels without a free track at their tightest cuts, and 2 free tracks
across the channel between slices 1 and 2.

Older releases
--------------

Release 2.0 changes no file that 1.x reads but through settings whose
defaults keep 1.x. R4, a clean clone at 411fb49 (after the core period
became a setting of the constraints), ran ``make signoff-1.2`` as it was
then ``make signoff``: 20 of 20 steps pass, ``SIGNOFF PASS`` for
``csched_slice_eco1`` and ``csched_v12`` (setup +37.1 ps, hold +10.3 ps at
the top, as R3), and 1.0's, 1.1's and 1.2's final DEF and GDS byte for byte
equal to R3's. B1, a clean clone at efb96bb (after 1.2's copies of 1.0's
layout scripts became one version), rebuilt the same ten files byte for byte
equal to R3's again. The commits after efb96bb add settings that 1.x leaves
unset (the top's core width, a second SLVT pass and a second repair round on
the routed top) and were not rebuilt.

Not run
-------

The layouts before W12 were not signed off. W4 was stopped in global
routing when the SLVT cells' settings changed under it. ``make signoff``,
``make release`` and ``make handoff`` were not run for release 2.0 from a
clean checkout; no bump phase of 2.0 was measured, and the project's flat
timing check fails on W16 as the table above shows.
