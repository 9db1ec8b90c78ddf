T1 to T4: the top does not route
================================

With the routed slice's views, the top placed at -32.9 ps WNS and -106.5 ps
TNS with ideal clocks (T1). Ideal clocks leave out the slices' own insertion
delay, about 290 ps at SS, so paths into the slices look better than they are.

Routability
-----------

The placed top is not routable: 261% at (185.8, 86.6) um, with 20% of the die
over capacity. Global routing alone reached 272% near (198.4, 92.3) um. The
nets crossing vertical cuts of the strip were 1,115 at x = 75 um, 1,164 at
150 um and 1,588 at 193 um (the channel between slices 0 and 1). Lowering the
M6 and M7 adjustment from 0.25 to 0.05 still left 70,014 overflowing edges (M2
15,410, M4 13,920, M6 10,993, M7 10,744), and with no M6 straps and no
adjustment the planned outline still overflowed 41,912 edges, all on M2 to
M5. The limit is therefore the cells and pins in the north and south channels,
not the M6 tracks over the slices.

T4 varied the channel widths in a scratch copy of the flow, with global
routing only:

.. list-table::
   :header-rows: 1

   * - North and south channels (um)
     - Between slices (um)
     - Result
   * - 8.64
     - 9.72
     - 272%, 22% of the die over capacity
   * - 12.96
     - 9.72
     - 151%, 57 edges short of tracks, 12% of the die over
   * - 17.28
     - 9.72
     - routes, every edge with free tracks
   * - 17.28
     - 19.44
     - routes

The channels are not full of cells. In the placed top of T1 the north channel
(8.64 um by the strip's length, about 4,900 um2) holds 1,157 um2 of cells, a
quarter of its area: 140 um2 for each suspend port, 59 um2 for each tap and the
rest in repeaters. The south channel holds 1,300 um2, mostly repeaters and the
launch-bus stages. The demand is wires. Over the slices the top may use only
M6 for horizontal wires (M1 to M5 belong to the slices, M7 is vertical and M8
and M9 carry power), which gives about 1,430 tracks at the 64 nm pitch, less
the straps. The channels add M2 and M4 tracks, about 480 and 360 across the two
8.64 um channels. Against that, 1,588 nets cross the channel between slices 0
and 1: the four broadcast suspend buses (604 wires), which every tap needs, the
launch buses of slices 1 to 3 heading west (about 480), and the control, BIST
and scan wires.

The specification allows 10 um, so wider channels are not a fix. What fills
the north channel is the four suspend ports' skid buffers and the four taps'
arbiters and 144-bit data muxes; the south channel takes the launch buses'
stage registers. The next step is to lower the horizontal demand or raise the
M6 supply across the slices: for example taps inside the slices, so that each
slice takes the four port buses on its own pins and the channel keeps only the
skid buffers, and fewer M6 straps over the slices. Each is to be judged at
global route.

Clock tree
----------

T2 aimed the top's leaves at the slices' insertion delay. Latency came out at
199 to 728 ps with 530 ps of skew and up to 122 ps of slew at a register; the
ports' gated branches reached about 750 ps. After repair WNS was -406 ps
(``u_port0.head_q`` to ``u_slice3/push_data``), TNS -88,369 ps and hold
+4.7 ps with 6,306 hold buffers, and global routing failed with 130,672
overflowing edges (294%). Building the tree with ``-no_insertion_delay`` (T3)
gave -303 ps of setup and -94.6 ps of hold with 8,607 hold buffers, and was not
kept.

Nothing of the top past the clock tree was built, so it has no GDS, no final
DEF and no sign-off run.
