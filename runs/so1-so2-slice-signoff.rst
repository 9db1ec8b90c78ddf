SO1 and SO2: the slice's whole sign-off
=======================================

Both runs read the S4 layout with ``signoff run signoff/csched_slice.toml``
(-j 4), in all four modes at the SS, TT and FF corners.

SO1 ended in SIGNOFF FAIL with 24 checks passed and four failed:

* structure: the eight lockup latches ``scan_lockup_0`` to ``scan_lockup_7``
  and the unread input ``test_mode`` were not listed under ``[[allow]]``.
* gatesim: the mbist run with injected memory faults failed on both netlists
  with "MBIST passes macro 14, where March C- must fail first at address 233",
  and the same for the other slice macros. The sign-off flattener writes
  ``u_`` before each flattened instance name (``\u_u_link0.u_ram``), so the
  macro models no longer found their faults by the wrapper's name.
* mutants: the open-items row for the slice's mutants had nothing left under
  it, because the new tests caught enough.
* record: ``runs/signoff.csv`` had no row for the slice.

The latches and the pin are now listed with their reasons, the models read
``.u_u_`` as ``.u_``, the row is removed, and SO2 ran with ``--record``.

SO2 ended in **SIGNOFF PASS** for ``csched_slice`` (27 checks passed, the rest
not applicable: no antenna rules in the kit, no frozen start, no hardened
block, goal, fault or committed view at this level).

.. list-table::
   :header-rows: 1

   * - Figure
     - SO2
   * - setup slack, SS (func, capture, mbist)
     - +71.3 ps
   * - setup slack, shift, SS
     - +2,335 ps
   * - hold slack, FF
     - +10.9 ps
   * - clock skew, latency at SS, slew at TT
     - 29.1 ps, 256 ps, 25.4 ps
   * - port skew
     - 22.0 ps
   * - routing violations, DRC beyond stock markers
     - 0, 0 (18,579 stock markers in 9 rules)
   * - power at the workload
     - 30.5 mW (25.7 mW in the SRAMs)
   * - static IR drop
     - 0.111% (0.78 mV), limit 0.4%
   * - utilization after routing
     - 54.4% (52.8% at placement, 53% planned)
   * - cells: synthesized, placed
     - 11,852, 14,278
   * - lines, branches covered
     - 99.4%, 98.3%
   * - mutants caught: all, control
     - 93.3%, 90.0%

The power and IR figures rest on the typical-only SRAM views and are
estimates. Four mutants still survive: a link SRAM write enable forced on
during a read of a word that is then freed, and three that lose one record of
a free map, which hold does not see because it follows the free counter. The
testbench's notes list them.
