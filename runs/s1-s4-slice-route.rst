S1 to S4: the slice from clock tree to GDS
==========================================

The slice's clock tree came out with 266 to 271 ps of latency and 4.4 ps of
skew. The SRAM clock pins are taken off the clock net before the tree is
built and hung on the register tree afterwards, so the SRAMs are clocked with
the flops around them.

S1: global route overflowed
---------------------------

Global routing failed (GRT-0116) with 4,836 overflowing edges, 204% at
(59.3, 45.6) um::

    GRT-1285: 571 nets must cross x = 55.9 um, 216 tracks available

The link SRAM stack stood in the middle of the slice, 84 um of a 90.72 um core,
with M1 to M4 blocked and M5 vertical only. 488 nets had to cross it, mostly
the 128-bit state write data, both state read buses and the BIST compare data.
The columns were therefore reordered from west to east: state SRAM 0 (MY), a
data column, state SRAM 1 (R0), the walker's column and the link stack (R0) at
the east edge. Both state SRAMs face the data column, and the 128 value pins
of push and pop sit over it. Orientations did not change, and
``make check-floorplan`` still reads no miss.

S2 and S3: the last violations
------------------------------

S2 routed with no overflow (tightest edge 93%) and left one M4 spacing
violation at a pin of ``u_link1`` where the two link SRAMs abutted. A gap of
0.96 um (20 M4 tracks) between them cleared it in S3.

A partial sign-off of S3 then failed two items. ``scan_out[4]`` to
``scan_out[7]`` had no port buffer, because chain stitching had replaced the
buffer with the lockup latch, and the clock slew at the typical corner reached
73.4 ps against 60 ps on 32 clock pins, where both state SRAMs hung on one
leaf 36.5 and 54.6 um from its buffer. Stitching now keeps a buffer at each
port, and each SRAM clock pin gets a buffer beside it.

S4: final slice
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Hold buffers
   * - S1 (global route)
     - +28.4
     - +10.0
     - 4,836
     -
     - 1,249
   * - S2 (route)
     - +44.2
     -
     - 0
     - 1
     -
   * - S3 (final)
     - +19.1
     - +7.6
     - 0
     - 0
     - 1,650
   * - S4 (final)
     - +41.7
     - +10.6
     - 0
     - 0
     - 1,361

S4 has 82,231 um of signal wire in a 113.4 x 91.8 um die at 54% utilization
(52.8% at placement), against the 53% planned. The slice's LEF and one Liberty
view per corner are written from it, each corner in a session of its own, from
the constraints without the driving cell on the ports.

.. image:: img/csched_slice_route.png
   :alt: Routed slice: state SRAMs at the west, the link stack at the east edge
