M1 to SO34: release 1.3, four RTL mends, new layouts and their sign-off
=======================================================================

Release 1.3 is release 1.2's successor at 850 MHz. It mends four faults of
the RTL that were seen at the top's ports, with legal input, on release
1.2's RTL and on release 2.0's. The changed modules are in ``rtl_v13/``,
in place of their namesakes in release 1.1's patched RTL, and release 2.0's
RTL takes the same mends (its own ``csched_mbist_ctrl`` and
``csched_slice_table`` in ``rtl_1ghz/``, and 1.3's TAP). Both levels of 1.3
were laid out anew (L1) and went through whole sign-off runs at the locked
limits of ``csched_slice`` and ``csched`` (SO33, SO34). The slice is signed
off; the top misses the clock at two port registers.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A start refused in the cycle in which a BIST run ends loses the
       run's end: MBIST_STATUS stays 0x0009, STATUS.mbist_running stays 1
       and the suspend ports stay closed.
     - ``csched_mbist_ctrl``'s status block was one else-if chain, so the
       check of a refused start skipped the finish while the phase register
       went back to idle.
     - The refusal and the finish are independent updates.
   * - MBIST_STATUS captures done with the previous run's failing address
       (or fail 0 with done 1 in the skew between two synchronizers).
     - Busy, done, fail and refused crossed as independent synchronized
       bits, and the TAP's address register loaded on the edge that already
       showed done.
     - The controller sends done a cycle after fail and the address. The
       TAP takes them as held data at the first edge that sees the
       synchronized done, shows done from the next edge, and shows busy
       until then (dd0cf17, after the first form of the mend left a capture
       with neither).
   * - Over-age lists of one slice leave in scan order after the first
       take, not oldest first.
     - The over-age candidate was the oldest list met since it was last
       cleared, and after a take the former took the next list the scan
       met before the scan had compared it with the others.
     - The table keeps the three oldest lists found over age in order, and
       offers the first only while fewer than three slots were emptied in
       the last scan round, so a list the scan passed over cannot be
       overtaken. A lone over-age list is offered as soon as it is found.
   * - A held over-age list closes by the old AGE_LIMIT after a higher one
       is written.
     - The held candidate was never compared with the limit again.
     - Each slot is qualified with the limit in force every cycle.

Refused stays a synchronized level at the TAP, because a start refused after
a run sets it while done is high, so it cannot be held data under done. The
controller raises it no later than the done that goes out, so a capture with
done carries it.

Two forms of the slot merge failed before the one that stands. The first
dropped every slot in four-state simulation when the scanned ID's wait was
unknown (a never-used entry's start has no reset), and nine of twelve runs
on 2.0's RTL failed the over-age bound; it was mended before any commit by
keeping the slots in order unless a list goes in. The second, committed at
f330e3a, wrote the merged slots through a loop variable as index and kept
the round timers in an unpacked array. It passed every run on the RTL, but
sign-off's mutant check, which reads the slice's RTL through the open
synthesis front end and runs the bench on that reading in the two-state
simulator, failed the ``skew`` run with no mutant on (lists up to 1,754
cycles past their limit, against 187 on the RTL), in CI10 and in a
sign-off run with ``--only bench,mutants``. The merge now places each kept
slot and the scanned list by counts of the slots ahead, with fixed indices,
and the timers are one packed vector (296c97c); on the same check's reading
``skew`` gives 187 again.

M1: the bench on both releases
------------------------------

The four tests are ``mbist_refuse_end``, ``mbist_status_done``,
``age_order`` and ``age_limit_raise``. The signed-off bench may hold twelve
runs, so each follows a run of its area with ``+then`` after a core reset
(``mbist``, ``reset_tap``, ``age_flush`` and ``backpressure``). Runs in the
simulator at 1.176 ns (1.2 and 1.3) and 0.997 ns (2.0):

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2's RTL
     - 1.3's RTL
     - 2.0's RTL
   * - ``mbist`` then ``mbist_status_done``
     - fails: ``MBIST_STATUS 0212, expected 0002`` (a passing run after a
       failing one) and ``0006, expected 0216``
     - passes, 92 runs, 184 captures with done
     - passes
   * - ``reset_tap`` then ``mbist_refuse_end``
     - fails: ``MBIST_STATUS 0009, busy still 1 after 7 scans,
       STATUS.mbist_running 1, suspend ports closed with CTRL.enable 1``
     - passes
     - passes
   * - ``age_flush`` then ``age_order``
     - fails: slice 3 left 67, 3, 63, 103, 7, 51 against arrival 67, 3, 63,
       51, 103, 7
     - passes
     - passes
   * - ``backpressure`` then ``age_limit_raise``
     - fails: a wave of three lanes 803 cycles after its oldest record,
       never over the limit in force (0x7FFF)
     - passes
     - passes
   * - the other eight runs
     - pass
     - pass
     - pass

The bench may hold twelve runs (sign-off's design check failed with
sixteen), so the four tests follow other runs. In the two-state simulator
``$rtoi`` of an expression with ``$realtime`` took the time in whole ns, so
``mbist_refuse_end``'s start reached Update-DR 0.7 ns after its aim and the
test failed its own timing check in sign-off's bench and in CI10, while it
passed in the four-state simulator. The time is now read into a variable
first (e2847cc), and sign-off's bench passes all twelve runs.

The ``all_ids`` run reports 2.66 lanes a cycle and waves of 22.3 records on
1.3's RTL (2.69 and 22.4 on 1.2's, 2.68 and 22.3 on 2.0's mended RTL). The
most cycles any wave spent past its age limit in ``age_flush``,
``descriptors`` and ``skew`` alone were 61, 728 and 200 on 1.3's RTL,
against 48, 825 and 210 on 1.2's.

L1: layouts
-----------

The slice's synthesis has 13,341 cells (1.1's slice 12,182, the row of
``runs/signoff.csv``), and its outline rule at 53% would round its width up
by one step, to 116.6 um. The slice keeps 1.1's core width of 114.48 um
(``SLICE_CORE_WIDTH``), so it keeps 1.1's outline and pins and fits 1.2's
top. The top goes through 1.2's stages and settings. Both levels take about
15 minutes on 8 threads.

With the final slice (after 296c97c) the top's global route failed twice:
after the router's 30 congestion iterations 51 gcell edges of the north
channel over slices 2 and 3 were short of tracks, and with 100 iterations
the router stopped at 49 with 47 short. The congested nets are the
repeaters of the push buses to slices 2 and 3 (for example ``rebuffer15001``
to ``u_slice3/push_data[196]``). The new slice's push pins take their data
later than 1.1's: the mean setup of the 576 push data pins in the slow view
is -4.0 ps against -36.1 ps, push_target 372.7 ps against 352.6 ps and
push_hold 395.7 ps against 360.2 ps, so the top's repair buffers those buses
harder. The slice layout of dd0cf17's RTL had let the
route close with 7 short edges. The global route of 1.3's top now goes on
with the congestion (``-allow_congestion`` in ``flow/csched_v13``), and
detailed routing closes it with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's routed setup / hold (ps)
     - Router violations
     - Placed standard cells
     - Final DEF SHA-1
   * - slice
     - +18.3 / +12.0
     - 0
     - 17,086
     - ``27e5c292``
   * - top
     - +36.9 / +19.3
     - 0
     - 36,634
     - ``3cd4d316``

Release 1.2's top, rebuilt on this machine before and after the slice
outline's new setting, is byte for byte R5's build (final DEF SHA-1
``37285167``, GDS ``ac024686``), and 1.1's ECO slice is the same before and
after (``d788212b``).

SO33 and SO34: sign-off
-----------------------

Both runs were whole runs at be02390 with ``--record``, on L1, one after
the other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (SO33)
     - Top (SO34)
   * - Verdict
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF FAIL``, 29 checks pass, clocks fails
   * - Setup / hold, every mode (ps)
     - +40.1 / +10.5
     - +37.6 / +15.0
   * - Static drop at the judged phase
     - 0.134% VDD, 0.131% VSS (0.4%)
     - 1.849% VDD, 1.893% VSS (2.0%)
   * - Power at workload
     - 31.94 mW
     - 242.20 mW with four slices (1.2: 240.82)
   * - Clock at port registers
     - 26.0 ps
     - 68.7 ps (58.8), 2 of 1,928 over
   * - Mutants, all and control
     - 90% and 85%
     - 90% and 80%
   * - Coverage, lines and branches
     - 99.4% and 98.4%
     - 98.5% and 95.1%
   * - Cells from synthesis, die
     - 12,977, 10,608 um2
     - 12,089, 71,407 um2

The top's failing lines::

    FAIL  clocks       41 of 44 items passed, 2248 s
          fail port_skew/func/SS/clk: 0.068683 ns (at most 0.0588), u_port3.enable_q$_SDFF_PP0_/CLK at 0.5457, mean 0.477; 2 of 1928 port registers over

``u_port3.enable_q`` sits in the top row at (519.2, 109.1) um, over the
part of the north channel that the global route left short of tracks. The
partial sign-off of the first 1.3 top (before the TAP's second mend and the
slots' merge, with its own slice) passed the same check, with the clocks of
all port registers inside the limit. No fix was tried in this work; the
miss stands as ``csched_v13:clocks:port_skew/*``.

Survivors of the mutants, none with a new test in this work: in the slice
(SO33) the link SRAM's write enable outside BIST held high, a bit of the
over-age slots' ID compare with the scanned ID, three terms of the
free-record search, and the over-age slots' limit check held at 1. The last
brings back the fault of a raised AGE_LIMIT. ``age_limit_raise`` raises the
limit in slices 1 and 2 only, and the check plants a mutant in one slice;
planted in every slice it fails the test in the simulator (M1). At the top
(SO34) the slice's BIST select, a bit of the over-age slots' age increment,
the former's pick window and four terms of the free-record search survive.

K1: the project's checks and measurements
-----------------------------------------

``make checks-v13`` on L1 and the sign-off runs: floorplan (slice placed at
53.7%, channels at most 9.72 um), suspend latency (3 cycles on all 16
paths), four-state reset, scan shift of both levels (8 chains of 1,700 to
1,706 flops), flat timing of the top with four slices (setup +25.8 ps,
``susp2_valid`` to ``records_q[2]``, hold +11.9 ps), SLVT (none) and the
shift power of both levels (the slice: 18.67 mW in shift against 31.94 mW
functional, so the drop check on functional activity covers shift; the top
with four slices: 106.91 mW in shift against 242.20 mW). ``make
census-v13``: 29,955 placed cells at the top, 14,380 repeaters and 2,317
hold buffers (1.2: 29,533, 13,917 and 2,430). ``make grt-margin-v13``: the
first global route leaves 2,150 gcell edges over capacity (1.2: 1,473), with
no free track across the tightest cut of the north and south channels.
``make power-classes-v13``: slices 127.78 mW, SRAMs' Liberty power 59.82 mW
and allowance 26.00 mW, repeaters 19.65 mW. ``make bump-phases-v13`` was
started and stopped before any of its 32 phase runs ended, so the bump
phases of 1.3 are not measured; the judged phase reads 1.893% (SO34), as
1.2's 1.89%.

CI10
----

CI10, a clean clone at 3bbf586 with ``.ci/run`` and an empty ``HOME``, gave
7 passed, 4 failed: the bench of both 1.3 levels and of both 2.0 levels
failed on ``mbist_refuse_end``'s timing check, and the mutant checks of 1.3
on the ``skew`` run, both described above. The placed slice, its
equivalence, the early runs, the floorplan, latency and reset checks passed.

CI11, a clean clone at be02390 run the same way, gave 11 passed, 0 failed in
about 45 minutes (the top's bench, coverage and mutants 1,008 s, the slice's
747 s). Later commits change documents, the pending list, the run record
and ``runs/signoff.csv`` only.

Not run
-------

``make release`` and ``make handoff`` for 1.3, its bump phases, a ``make signoff`` of 1.3
from an empty ``build/``, ``make signoff-2.0`` on 2.0's mended RTL, and the
mutants of 2.0's mended RTL.
