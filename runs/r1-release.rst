R1: release 1.0
===============

R1 is the release run of commit e2d412c. It ran in a clean clone with
``build/`` a link to an empty folder, at 8 threads in the flow and ``-j 8``
in the sign-off command: ``make signoff``, then ``make handoff
HANDOFF_RUN=R1``, then ``make release``. The first 24 minutes shared the
machine with a CI run of the same commit, which passed (9 passed, 0 failed,
in 24 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``make signoff``
     - every step passed
     - 66 minutes
   * - ``make handoff HANDOFF_RUN=R1``
     - views and test-pin maps of both levels, every check passed
     - 14 minutes
   * - ``make release``
     - both levels ``SIGNOFF PASS`` under the release bars
     - 41 minutes

Sign-off
--------

``build/signoff/summary.txt``:

::

    PASS signoff-slice
    PASS signoff-top
    PASS check-floorplan
    PASS check-latency
    PASS check-reset
    PASS check-scan-slice
    PASS check-scan-top
    PASS check-flat-timing
    PASS check-slvt
    PASS check-shift-power
    PASS check-shift-power-top

The verdicts, and lines of the reports:

::

    SIGNOFF PASS csched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csched: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    csched_slice setup/func/SS  0.035 ns, cfg_age_limit[0] to u_table.aged_start[15]$_SDFFE_PP0P_/D
    csched_slice hold/func/FF   0.006786 ns, scan_in[0] to u_table.g_entry[15].start[4]$_DFFE_PP_/SI
    csched_slice drop/VSS       0.16029 % (at most 0.4), 1.12 mV at clkbuf_sram_3 (35.37, 87.48)
    csched_slice power          31.74 mW on the run test=workload, mode func, corner TT
    csched setup/func/SS        0.031095 ns, u_slice0/hold to u_port2.u_spare_gate.u_icg/ENA
    csched hold/func/FF         0.011275 ns, hresetn to u_control.u_ahb.settle[3]$_SDFFE_PP1P_/D
    csched drop/VSS             1.8887 % (at most 2), 13.2 mV at u_slice0 (205.092, 54.54)
    csched drop/VDD             1.8684 % (at most 2), 13.1 mV at u_lq_g2_2.u_ram (109.426, 83.28)
    csched port_skew/func/SS/clk 0.04381 ns (at most 0.0588), 0 of 1928 port registers over
    csched power                242.4 mW on the run test=workload, mode func, corner TT
    csched mutants              all 28 of 30, control 16 of 20
    csched goals die_area_um2   71407 (at most 72000)

Flat timing of the top with its four slices (``make check-flat-timing``) met
setup by 42.4 ps at SS and hold by 10.5 ps at FF in every mode. The scan
chains held 1,672 to 1,674 flops, and shift power was 18.65 mW against
31.74 mW functional in a slice, and 113.55 mW against 242.38 mW for the top
with its slices.

Every figure equals SO13's, which built commit b0218e5: the top's final DEF
is the same file byte for byte, and the slice's and top's figure lines, the
drop, coverage, mutant, clock and DRC figures and the project checks' reports
are the same. The commits between the two changed the hand-off scripts and
the sign-off record (``runs/signoff.csv``), which no build step reads.

Hand-off views
--------------

``make handoff HANDOFF_RUN=R1`` wrote ``build/handoff/csched_slice/`` and
``build/handoff/csched/``, each with the GDS, DEF, netlist, SPEF, LEF,
Liberty at SS, TT and FF, an SDC for each of func, shift, capture and mbist,
``sdc_check.rst``, ``test_pins.rst``, ``manifest.rst`` and ``SHA256SUMS``.
Its own checks all passed:

::

    GDS csched_slice.gds: top cell csched_slice, 115.560 x 91.800 um
    GDS csched.gds: top cell csched, 648.216 x 110.206 um
    GDS cells without layout (the SRAM abstracts): fakeram7_128x64, fakeram7_256x32, fakeram_256x128, fakeregfile_64x64
    GDS csched_slice placed 4 times; 216642 instances and 149962 shapes, against 216642 and 149962 in .../csched_slice/final/final.gds
    SDC CHECK PASS csched_slice, 8 mode and corner pairs
    SDC CHECK PASS csched, 8 mode and corner pairs
    TEST PINS PASS .../csched_slice/test_pins.rst
    TEST PINS PASS .../csched/test_pins.rst

The top's SDC check, from ``sdc_check.rst`` (ps; the timer sessions hold
both corners and the flow's SPEF, so hold reads 10.9 ps here against
sign-off's 11.3):

::

    Mode     Corner  Setup, project  Setup, hand-off  Hold, project  Hold, hand-off  Endpoints (setup / hold)  Largest difference  Result
    func     slow    28.549          28.549           32.701         32.701          11685 / 11515             0.000               same
    func     fast    266.830         266.830          10.942         10.942          11685 / 11515             0.000               same
    shift    slow    532.918         532.918          32.701         32.701          15213 / 15133             0.000               same
    shift    fast    820.951         820.951          10.942         10.942          15213 / 15133             0.000               same

The test-pin map of the top gives eight chains of 1,672 to 1,674 flops, each
through slices 3 to 0 (307 flops each) and the top (432 or 433 ``clk`` flops
and 12 or 13 ``hclk`` flops) with five lockup latches, the TAP's five
instructions, and the 29 MBIST numbers with their instances.

The manifests of R1 still call the SDC writer's session the layout tool's,
and say that each SDC gives the same slack at every endpoint. The SDCs were
written in the plain timer and checked within 0.002 ps. Commit 5a21e7a
corrected the wording after e2d412c; the files themselves are as checked.

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on the same
layouts, one level at a time (``build/signoff/release.txt``):

::

    SIGNOFF PASS csched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csched: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole run took 122 minutes. The project's own row in
``signoff/pending``, ``bump_phase_drop`` (2.38% at the worst bump phase
against the top's 2.0% share, run T30), is not one of the command's checks,
so it does not stop the release bars, and it stays open in release 1.0.

The release runs drew the same mutants as the sign-off runs. The slice's
survivors were the link 0 collar's write enable and three of the free map's
lost-record mutants, and the top's the state 0 collar select, the former's
pick window and four free map mutants, all listed in the bench's notes with
the tests tried.

Not run
-------

The views were not timed in a GPU session or compared with flat timing, no
GPU floorplan was checked, and no test patterns were generated. The
integration notes list these.
