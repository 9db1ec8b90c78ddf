Design review
=============

The plan was reviewed before design work began, by reviewers who had no part
in it and who were given only the requirements and the plan. The table keeps
the result, with the fix that the specification (:doc:`plan`) now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the crossbar requests registered part way along the strip, each
       arbiter copy still sees a port's record A in the cycle after granting
       it. A is forwarded twice, and the next record B is popped without being
       forwarded.
     - serious
     - The arbiter copies read the port head registers directly. A tap
       pipeline stage, if one is needed, follows the arbiter and carries data
       and select together.
     - ``test=workload`` (each port changes slice every cycle, checked record
       by record), passing; ``make check-latency``, 3 cycles of 5
   * - R2
     - A nearly full slice pops from bank 1 while pushes fill bank 0. Bank 0
       reaches its reserve and raises hold, while the total free count stays
       above the drain threshold. No list is full or over age, the walker goes
       idle, and the slice and the ports aimed at it stop.
     - serious
     - The pressure rule compares the emptier bank with a threshold above the
       hold reserve, and it also fires whenever hold is up and the walker is
       idle.
     - ``test=storage_full``, whose squeeze pops one bank of each slice while
       pushes fill the other, passing; an assertion in the slice RTL that
       hold is never up for more than two cycles (the former's pick latency)
       while the walker neither pops a wave nor holds one picked, passing in
       all twelve runs on the RTL. On a copy of the RTL with the plan's
       original rule (the total free count), the assertion fails in
       ``test=storage_full``.
   * - R3
     - With all 32 IDs of a slice active, staggered lists need about
       32 + 16 x 31 = 528 records, more than the 512 a slice holds. The
       pressure level keeps a slice near 416 records, so lists close at about
       25 lanes, and launch falls to about 2.7 lanes per cycle.
     - serious
     - None in hardware, since storage is fixed. The bound (only full waves
       for up to 23 active IDs per slice, four records a cycle up to 25) is
       stated, the sustained workload uses 16 per slice, and the all-ID case
       is reported (2.66 lanes a cycle in run M1 on release 1.3's RTL).
     - ``test=workload`` figures against the limits' goals, ``test=all_ids``
       reported, both passing
   * - R4
     - With ``hresetn`` and ``trst_n`` released through synchronizers, an AHB
       transfer in the first cycle after ``hresetn`` rises is ignored, the TAP
       ignores TMS for two edges after ``trst_n`` rises, and a TRST pulse with
       ``tck`` stopped does not reset the TAP.
     - serious
     - The slave takes ``hresetn`` directly as a synchronous reset, because
       the AHB system releases it in step with ``hclk``. ``trst_n`` clears the
       TAP's registers asynchronously, and these stay off the scan chains.
     - ``test=reset_ahb`` and ``test=reset_tap`` (an access in the first cycle
       after each reset, a TRST pulse with ``tck`` stopped), passing
   * - R5
     - With control registers copied into both domains, a pulse on ``rst_n``
       alone returns the core copies to their reset values while the ``hclk``
       copies still read back the old ones.
     - serious
     - All registers live in the core domain, and the slave reaches them only
       through the request and acknowledge handshake. Both halves go idle on
       either reset, and an access during core reset ends with ERROR.
     - ``test=reset_core`` and ``test=reset_ahb`` (each reset alone in
       mid-traffic, then a read-back of all control registers), passing
   * - R6
     - ``suspK_ready`` and ``launch_valid`` come from flops that take the
       same synchronous reset as the logic behind them. They still show 1 at
       the edge at which the logic enters reset, and a transfer completes
       into logic that is being cleared.
     - serious
     - Both are gated by the synchronized core reset and close in the cycle
       in which the core enters reset. C2 revises how that reset is
       synchronized.
     - ``test=reset_core``, ``test=reset_random``, passing
   * - R7
     - A lockup latch as the last element of a chain releases at 588 ps and,
       with the route back from the west region, reaches ``scan_out`` near
       950 ps, against the 671 ps that its 40% budget allows in func, capture
       and mbist.
     - serious
     - Each chain ends with a flip-flop beside its ``scan_out`` pin. Lockup
       latches stand only where a chain enters another partition or clock
       domain.
     - ``signoff`` timing of ``scan_out`` in each mode (run SO4), and
       ``make check-scan-top``, which follows each chain to its last element
       on the routed netlists, passing
   * - R8
     - With ``scan_en`` held constant in all modes (0 in func, capture and
       mbist, 1 in shift), its fanout to about 14,000 scan muxes and
       clock-gate test pins is not timed, and the sign-off constraint check
       fails.
     - serious
     - ``scan_en`` is left free in shift, timed at 10 ns with its 4 ns budget,
       and held at 0 in the other modes.
     - ``signoff`` timing in shift mode, with a buffer tree for ``scan_en`` in
       the flow (runs SO3 and SO4)
   * - R9
     - The limits' cell counts (48,000 and 34,000, which synthesis may exceed
       by half) read as the planned sizes.
     - serious
     - None. The limits are set at twice each level's estimate on purpose,
       because synthesis settings alone move the count by half. Once the
       layouts were routed, the planned sizes were set to the measured
       counts (14,307 a slice and 32,853 at the top, run T30), with the
       estimate kept beside them.
     - cell counts of the first synthesis in the runs table (run P1)
   * - R10
     - A 32-bit write into the 128x64 descriptor macro, which has no write
       mask, corrupts the other half of the descriptor.
     - minor
     - The low word is staged in a register, and the high-word write stores
       all 64 bits.
     - ``test=descriptors``, passing
   * - R11
     - AHB reads between launcher reads change the descriptor macro's output
       in the middle of a wave.
     - minor
     - A descriptor register is loaded at wave start and held for the whole
       wave.
     - ``test=descriptors`` with AHB reads during waves and ``launch_ready``
       stalls, passing
   * - R12
     - With uniformly random target slices, head-of-line blocking saturates
       the crossbar near 2.6 records per cycle.
     - minor
     - None, since only the four heads can compete. Even spreading is defined
       as four distinct slices per cycle, and the random case is reported.
     - ``test=all_ids`` (random slices, figure reported), passing
   * - R13
     - Mirrored slices move their pin edges to the wrong side.
     - minor
     - All four slices are placed unmirrored (R0).
     - ``make check-floorplan`` (orientation and pin sides), passing
   * - R14
     - An MBIST start during traffic overwrites link words and frees records
       twice.
     - minor
     - A start is accepted only while the block is disabled and holds no
       records, and a core reset must follow a run.
     - ``test=mbist`` (a start during traffic is refused), passing
   * - R15
     - Four fakerams cannot all face one logic column in a slice about 90 um
       tall, because each has its pins on one vertical edge and a column side
       takes one stack of at most about 88 um.
     - minor
     - The state SRAMs run one cycle behind the link SRAMs. Only the two link
       SRAMs are then in the pop loop, and they stand together facing the
       walker's column.
     - placed timing of the link loop, +469.8 ps (run P1); ``signoff``
       setup timing of the routed slice, +35.0 ps at worst in every mode
       (run SO3)
   * - R16
     - Gating the launch reads with ``launch_ready`` alone deadlocks with a
       receiver that waits for valid before it raises ready.
     - minor
     - The read enable is ``launch_ready`` or an empty output register.
     - ``test=backpressure`` (ready raised only after valid), passing
   * - C1
     - Full lists can starve an over-age open list for as long as traffic
       lasts. A steady stream to one ID closes a list every 32 cycles, and
       while launch keeps pace the full-list FIFO never empties, so full lists
       always go first.
     - serious
     - After each full list the wave former takes an over-age open list next,
       if there is one whose ID has no full list waiting. The wait is bounded,
       and the waves of one ID stay in order.
     - ``test=age_flush`` with a starvation case, passing
   * - C2
     - With ``rst_n`` asserted asynchronously, ``launch_valid`` and
       ``suspK_ready`` change at any point in the cycle and the reset reaches
       core register inputs untimed. A receiver that is not in reset can see a
       partial beat, and a register can go metastable, while timing sign-off
       sees nothing.
     - serious
     - ``rst_n`` is synchronized on both edges by two flops. The output is
       the core's synchronous reset and also gates both handshake outputs,
       which now change only after a ``clk`` edge.
     - ``test=reset_random`` (``rst_n`` at random phases under full traffic,
       no transfer after the ports close, ports changing only after ``clk``
       edges), passing

C1 and C2 are two further faults that the plan held, fixed in the
specification in the same way. Runs marked planned are not built yet, and
"passing" means that the run passes in the testbench on the RTL and, in the
sign-off runs, on the netlists.

Changes after the review
------------------------

One change to the plan's floorplan came from layout, not from the review. It
was then reviewed independently, from the requirements and the specification
alone. The review worked the link loop, the state SRAMs' paths one cycle
behind, the pin edges, the scan path, the grid and the port timing through the
new positions and found no serious fault. Its one minor finding, that the
overflow figures quoted here did not say which router figure was which, is
fixed in the wording below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the link SRAM stack in the middle of the slice, between the
       walker's column and the second state SRAM, the slice's global route
       overflowed: 571 nets had to cross x = 55.9 um through the stack where
       216 tracks were free, and the worst global cell reached 204%.
     - serious
     - The link stack stands at the slice's east edge facing the walker's
       column, and both state SRAMs face a data column to the west. The link
       loop still sees only the two link SRAMs.
     - runs S2 to S4 (no overflow, no routing violation); link loop +417 ps
       at SS after routing (S4); sign-off SO2 passed
   * - C3
     - With the four crossbar taps in the north channel, each tap had to take
       all four suspend buses (612 wires) down into the channel and its
       output down into its slice. The top's global route reached 261 to
       294% in the channels (runs T1 to T4) and routed only with 17.28 um
       channels, which the specification does not allow.
     - serious
     - Each tap stands inside its slice, at the slice input. The buses pass
       over the slices on M6 and drop into the slices' north pins; each slice
       learns its number from two tied pins, and the slice with a port's
       number reports that port's pop.
     - runs T5 to T13 (global route 15 overflowing edges, no routing
       violation, +47.0 ps setup); the testbench's twelve runs, passing with
       the figures they gave before

C3 changed the architecture, so it was reviewed in the same way, from the
requirements and the specification alone. The review worked the agreement of
the four arbiter copies, a reset of each domain, a tied slice number that is
wrong or held in a test mode, the scan chains, the hold reserve, the pin count
against the edge, and the budgets across the slice's edge at both corners. It
found no serious fault. Its three minor findings are fixed in the
specification and the slice's constraints:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3a
     - The data column has track room for the pins of value bits 0 to 39
       only. The muxed values of bits 40 to 127 (at least 88 nets) cross state
       SRAM 1 through the bands of rows above and below it, a crossing of the
       kind behind F1, which the plan did not state.
     - minor
     - The plan states the split and the crossing. The slice routes with it.
     - slice route with the taps, 0 routing violations (run S5); sign-off of
       the slice
   * - C3b
     - The plan did not derive the crossbar's same-cycle return leg. From a
       port head through the far slice's arbiter to ``push_taken`` and back
       to the port, 450 + 341 + 350 ps use the whole 1,141 ps, and the stale
       figures (520 um, 250 ps) did not show it.
     - minor
     - The plan derives the three legs and corrects the figures.
     - ``signoff`` setup timing of the top; flat timing of the hierarchy
   * - C3c
     - ``hold`` had 950 ps of output delay, which left the wire from slice 0
       to slice 3 (about 377 um, 264 ps with derate) 5 ps short of the 450 ps
       at the far tap's pins. It closed only because ``hold`` leaves a
       register at the pin.
     - minor
     - ``hold`` gets 970 ps of output delay, which leaves 279 ps for the
       wire. At 1,000 ps the routed slice met it by only 2.2 ps.
     - ``signoff`` port budgets and setup timing of the slice and the top

Supply of the west region
~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off run of the top (SO5) found the supply 4.0% below the
bumps at the launch queue's register files, against the top's 2.0%. The fix
widened the west region, gated the register files' clocks by their port
enables and added a step after the clock tree for port registers clocked far
from the mean. That change was reviewed from the requirements and the
specification alone, and the review found two serious faults and one
moderate one:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C4
     - At 74 um the west region held the launch queue's twelve register
       files at about 7 W/mm2, and the top dropped 4.0% (VDD) and 3.15%
       (VSS) there (SO5).
     - serious
     - The west region is 146.4 um wide, the top's SRAMs get denser M5
       and wider M6 and M7 straps, and the launch queue stacks that have no
       table below them are centred between the bump rows.
     - runs T22a to T24; ``signoff`` IR check of the top (SO9, SO10)
   * - C4a
     - The clock gates earn nothing at full rate. At 4.0 records and 4.0
       lanes per cycle every group is written and read in every cycle, so
       every gate passes every edge. The 1.93% of drop that the trial showed
       with the gates came from power averaged over the whole workload run,
       ramp and drain included, where the enables were high 65% of the time.
     - serious
     - Power and IR drop are judged at both levels over the workload's
       steady window, which the testbench reports. The gates stay, for
       power below full rate, and the plan says that they do not count
       against the IR limit.
     - ``signoff`` power and IR checks at both levels, with the window
   * - C4b
     - With the suspend ports spread over the whole north edge, port 0 stood
       over the widened west region, and the return leg of the crossbar's
       loop from slice 0 grew by about 70 um (50 ps), which the loop does
       not have.
     - serious
     - Each port's pins span its own slice.
     - run T22b missed setup by 36.9 ps on that loop; T22c and later meet
       it; ``signoff`` setup timing and flat timing of the hierarchy
   * - C4c
     - The step that moves port registers clocked more than 40 ps from the
       mean moves only registers on an ungated leaf. Registers behind a
       clock gate, such as the skid buffers, can only be left to the
       sign-off's 58.8 ps window.
     - moderate
     - The step now measures each register midway between early and late,
       as the sign-off does, and looks at both sides of the mean. A clock
       gate or leaf whose registers are four in five on one side moves as a
       whole, so the skid buffers move with their gates. It lists the
       registers it cannot move: a gated register in a mixed unit, and a
       unit with no net above it inside its window (three of eight input
       units in T30).
     - ``signoff`` clocks check of the top

A second review took the grid changes that followed: staggered bump rows,
the denser SRAM straps, the full-rate window and the suspend pins over their
slices. It found one serious fault and four minor ones:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C5a
     - Three staggered rows 43.3 um apart bend the requirement that the
       package puts bumps at 50 um pitch over the outline. They hold 46% more
       bumps than the package's square array, and the top met its 2.0% only
       with them. Where the array falls on the block is also the package's
       and integration's choice, not the block's, and other phases dropped
       more.
     - serious
     - The square array is back. The integration notes ask for the phase
       that the sign-off judged, and the drop at the other phases tried is
       recorded. With the stacks centred (T24) the top meets 2.0% at that
       phase and at the one 50 um away, but not at 25 or 75 um away (2.58%
       and 2.52%), which stays a constraint on integration.
     - ``signoff`` IR check of the top (SO9, SO10); run T22f phase trials
   * - C5b
     - With the staggered rows every row ended on VDD, which left the east
       81 um without a VSS bump.
     - minor
     - Gone with the square array, whose checkerboard leaves at most
       81.5 um to the nearest bump of either rail.
     -
   * - C5c
     - "Enabled by that port's enable" could be read as the writer's or the
       reader's enable, which stays low during March C-.
     - minor
     - The plan says the gate takes the enable at the macro pins, after the
       BIST collar.
     - the testbench's ``test=mbist`` run on all 29 SRAMs
   * - C5d
     - The plan gave the new straps to the launch queue only, where the grid
       gives them to the descriptor table too, and gave no core M5 pitch.
     - minor
     - The plan names the top's SRAMs and both pitches.
     -
   * - C5e
     - Two figures of the pins paragraph were stale or ambiguous: the west
       edge is about 110 um, and "the middle" could mean the middle of the
       edge or of the slices.
     - minor
     - Both are stated.
     -

The review found the pin density of the suspend ports over their slices
(about 6% of the M5 tracks) and the full-rate window sound. The window is
the reading of full-rate traffic for a static check, and since the drop is
linear in current the 3% / 1.25 = 2.4% and its share-out still hold.

SRAMs held idle in scan shift (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 let the SRAMs' enables follow logic that scan flops drive, and
the register files' clock gates passed the clock whenever ``scan_en`` was
high. Release 1.1 is a functional ECO on the signed-off layouts that holds
every macro idle while ``scan_en`` is high (see :doc:`plan`, Memories in scan
shift). The entry below gives the failing case that the ECO removes and the
hazards of the fix, each with what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In shift every one of the 29 macros is clocked, read and written at
       random. A scan load destroys the memories' contents, their read data
       is unknown at capture, and the accesses spend shift power for
       nothing. On 1.0's netlists each slice SRAM was enabled in about 1,000
       of 2,048 shift cycles, and all 29 macros of the top were active.
     - serious
     - An AND2 with the inverse of ``scan_en`` at each enable pin, after the
       BIST collar, and the port clock gates' test enables tied low.
     - ``make check-scan-slice`` and ``check-scan-top`` with
       ``SCAN_MACROS_IDLE=1``, failing on 1.0's netlists (run E0) and
       passing on the ECO's; the bench's ``scan_hold``, failing on 1.0's RTL
       (E0) and passing on the patched RTL and on the final netlists
   * - H1a
     - Capture must still reach the memories, or a capture cycle that reads
       or writes a macro loses it.
     - serious
     - The gates pass the enables whenever ``scan_en`` is 0, and capture
       runs with ``scan_en`` at 0.
     - ``signoff`` equivalence and RTL checks, which prove every macro input
       of the final netlists equal to the RTL with ``scan_en`` at 0; the
       bench's runs on the final netlists
   * - H1b
     - Memory BIST must still reach every macro through its collar.
     - serious
     - The gate follows the collar, and ``scan_en`` is 0 in mbist mode.
     - bench ``test=mbist`` (March C- on all 29 SRAMs, with faults found at
       their addresses) on the RTL and the final netlists
   * - H1c
     - The link SRAM's enable lies on the slice's tightest loop, and the
       gate adds its delay to every enable path.
     - moderate
     - The enable paths had over 270 ps of setup slack in 1.0, so the gates
       stand at the pins without other changes.
     - ``scripts/eco_pins.py``: setup at ``u_link0`` ``ce_in`` from 272.7 to
       244.0 ps, and the slice's worst setup from 20.3 to 19.3 ps in the
       project's own timing session (run E1); ``signoff`` slack in every
       mode
   * - H1d
     - ``scan_en`` now reaches the macros' enable pins, which need about
       50 ps of hold. A short path from the port can break hold in shift.
     - moderate
     - Each inverter hangs on the ``scan_en`` tree's net nearest its macro,
       so the path keeps the tree's delay.
     - least hold slack at an enable pin 48.1 ps at the slice and 42.7 ps at
       the top, in every mode at FF (run E1); ``signoff`` slack
   * - H1e
     - The register files' port clock gates now take a gated enable. A late
       enable would clip the gated clock.
     - moderate
     - The clock-gating check times it like any other enable.
     - least setup slack at a clock gate's enable 55.6 ps (run E1);
       ``signoff`` slack, which includes gating checks
   * - H1f
     - Incremental routing on a full layout moves neighbouring wires. At the
       slice some that cross a state SRAM went round its other end, and the
       first sign-off of the ECO found 9 pins over the slew limit.
     - moderate
     - The ECO stage buffers any net over its slew or load limit after the
       route, and routes again (4 buffers at the slice, none at the top).
     - ``signoff`` electrical check in every mode and corner

New layout of the top (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 lays out the top of release 1.1 again, from its floorplan on,
in the same outline and pins and with 1.1's slices, to take out the hold
buffers that the top carried (6,240 of its 32,923 cells). The RTL, the
slices and the bench are 1.1's. The changes are in the top's own layout
scripts (``flow/csched_v12``): delay cells in place of the suspend data
inputs' port buffers, the input clock units fed from an earlier net where
the tree's stages are too long, no hold repair before routing, and hold
repaired on the routed top with the kit's delay cells. Each hazard below is
one that a new layout of the top brings, with the run that covers it. The
runs are in ``runs/``, release 1.2's record.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H2
     - The suspend inputs have no minimum delay and their skid registers
       sit at the pins, so every bit must be padded for the clock spread.
       A register clocked after the mean arrival costs hold cells on both
       registers that each bit feeds, and the tree's latencies after
       routing differed from the estimate at the tree by up to 30 ps.
     - serious
     - A delay cell (HB4xp67) in place of each data bit's port buffer, the
       input units early where the tree allows, and hold repaired only on
       the routed design, with a margin of 20 ps since sign-off read these
       paths 4 to 7 ps below the repair.
     - ``signoff`` hold in every mode and corner, least +10.3 ps, at
       ``susp1_data[19]`` (R3); the census's suspend group, 553 cells
       (R3); flat timing, hold +11.6 ps (R3)
   * - H2a
     - The slices' views are 1.1's, and a new top tree must meet their
       port budgets and clock pins as 1.1's did: the slice registers sit at
       their mean latency behind the pin, and the top's leaves aim at it.
     - serious
     - The tree builder reads the ECO slice's slow view with its longest
       clock path moved to the registers' mean latency, written again from
       the ECO slice and compared byte for byte with 1.1's view.
     - ``make final-v12`` (``cmp`` of the view); flat timing of the top
       with four routed slices, setup +35.2 ps and hold +11.6 ps (R3);
       ``signoff`` clocks, port skew 49.6 ps within 58.8 ps (R3)
   * - H2b
     - The chains are stitched again by place after the new placement. A
       chain could change length, lose its lockup latch or end on a
       synchronizer's first stage.
     - serious
     - The stitching script is 1.0's, unchanged: equal shares of the top's
       flops, a lockup latch at each clock change and where a chain leaves
       a slice, and a plain flop last.
     - ``make check-scan-top`` on the final netlist with the slices'
       netlists, every chain shifted through (R3); ``make
       check-floorplan`` (chains and lengths within 1%); ``signoff``
       crossings
   * - H2c
     - The static drop at the package's bump phases follows the top's
       placement and current, and straps or macro moves made for it take
       routing tracks (T29's straps quadrupled the overflow).
     - moderate
     - No strap or macro moved. The descriptor table in the eastmost logic
       column left rail pieces unfed (V9), so the grid is 1.1's.
     - ``signoff`` IR at the judged phase (R3); all 32 phases by ``make
       bump-phases`` (R3); ``bump_phase_drop`` stays pending
   * - H2d
     - Hold cells put in on the routed top move cells and reroute their
       nets, which can leave routing violations or break setup.
     - moderate
     - The repair on the routed top runs setup first, then hold only at the
       ends that miss the margin, then setup again, and routes every net
       whose pins changed.
     - ``signoff`` routing and DRC, no violation, and setup +37.1 ps (R3)
   * - H2e
     - The delay cells are of the kit's xp family, which the flow's list
       bars elsewhere for pin access.
     - minor
     - Hold repair alone may take them. Release 1.0's routed repair already
       placed 2,094 of them.
     - ``signoff`` DRC and LVS (R3)

Speed grade of 1.0 GHz (release 2.0)
------------------------------------

The crossbar of release 2.0 changes the architecture, so the plan's new
section was reviewed as the first plan was, by reviewers given only the
requirements and the plan. Four reviews worked the cases below by hand. The
crossbar's grant consistency held in every case they worked: one port
sending back to back to slices 0, 1, 1, 2, 0 against a second port and a
held slice, and a reset at each phase of a grant. Everything else that they
found is in the table, with the fix that the plan now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H3a
     - The launch output buffer of two entries, with read enables from
       registers, issues a read only while entries and reads in flight are
       fewer than two. With ready high a beat leaves in two cycles of three,
       so a full wave takes 12 cycles and the port carries 2.67 lanes a
       cycle.
     - serious
     - The register files' held read word is a third place with a valid
       flag. A read is issued while at most two of the three places are
       full, by the registered count.
     - ``test=workload`` (4 lanes a cycle, 8 beats a wave),
       ``test=backpressure``
   * - H3b
     - The next wave's descriptor is read a cycle before its first beat,
       while up to three beats of the previous wave still wait in the
       buffer under back-pressure. Those beats leave with the next wave's
       descriptor.
     - serious
     - Two descriptor registers, the current and the next wave's, and a bit
       in each place naming its wave's register.
     - ``test=descriptors``, ``test=backpressure`` (the scoreboard checks
       every beat's descriptor)
   * - H3c
     - A 32-bit count added in two 16-bit halves with a registered carry
       reads 0x0001_0000 in the cycle between the low half's wrap and the
       carry, below the value read before.
     - serious
     - Each count is one register, written whole in every cycle from a
       registered event; its upper bits take a sum prepared a cycle
       earlier, which is always current because the low six bits carry at
       most once in 16 cycles at four events a cycle.
     - ``test=workload`` and the reset runs (register read-back); the
       wrap itself is not reached by the bench
   * - H3d
     - A BIST start checked one to three cycles after the last accept sees
       empty skid buffers and zero counts while a record still sits in a
       send register or a slice's input register. March C- then runs while
       that record's push writes the link SRAM.
     - serious
     - The start condition is the OR of every valid bit from the skid
       buffers to the launch output, new stages included, never counters.
     - ``test=mbist`` (a start during traffic must be refused)
   * - H3e
     - With ``rst_n`` low across one edge only, the crossbar still grants in
       the cycle before the reset edge. A tap select that does not take the
       reset pushes a record accepted before the reset into the slice after
       it.
     - serious
     - Every new register that holds a valid, a select or an enable takes
       the reset, listed in the plan.
     - ``test=reset_random``, ``test=reset_core``
   * - H3f
     - A reset synchronizer copied for timing can leave reset a cycle apart
       from the first, so one port's arbiter copy runs a cycle early, and a
       port can stay open after the second edge. ``launch_valid`` lost its
       reset gate in one reading of X6.
     - serious
     - One synchronizer and a buffered tree; both ``suspK_ready`` and
       ``launch_valid`` keep their combinational reset gate.
     - ``test=reset_random``; flat timing of the reset paths after layout
   * - H3g
     - The arbiter copy in a port has 965 - 450 - 150 = 365 ps, not the 515
       ps of a tap, and the send register's clock gate would take its
       enable setup out of that.
     - moderate
     - No clock gate waits for the grant: the popped entry drives the data
       bus in the next cycle, the entries' gates are enabled by registered
       state alone, and the plan budgets 365 ps for the port's arbiter.
     - top synthesis and flat timing at 1,000 ps
   * - H3h
     - At 1,000 ps the port registers must sit within 50 ps of the mean
       clock arrival, and 1.2's input units were fed up to 45 ps early while
       routed latencies came out up to 30 ps off.
     - moderate
     - 50 ps stated; input units fed no more than 20 ps early.
     - ``signoff`` clocks (port skew) of ``csched_1ghz``
   * - H3i
     - ``HOLD_RESERVE`` = 7 was not derived, and the plan's list of six
       records counted records that have already taken their slot.
     - minor
     - A cycle table from the count to the arbiters: five records unseen,
       one spare for the free search's hand-back lag and one in hand.
     - ``test=storage_full``, ``test=skew`` (a slice kept near full)
   * - H3j
     - A free search in the cycle after the take leaves a push with no slot
       in that cycle; with two ready slots whose bits leave the bitmap only
       at the take, the next search finds the same slot again.
     - serious
     - Two ready slots a bank, one search a cycle, the found slot's bit
       cleared as it enters a ready register; the count is bitmap plus
       ready slots.
     - ``test=skew``, ``test=storage_full``; assertions in the free unit
   * - H3k
     - An over-age find held for rule 2 outlives its two-cycle cancel
       window: its ID's list closes into the full-list FIFO and restarts,
       and rule 2 then takes the newer list ahead of the full one.
     - serious
     - The held candidate is dropped whenever its ID is taken or closed,
       however long it was held.
     - ``test=age_flush`` (order within each ID)
   * - H3l
     - A new age limit reaches an ID only when the scan next visits it, up
       to 34 cycles later, not one cycle.
     - minor
     - The plan states the scan round; the bound of the interface
       specification (AGE_LIMIT + 64 cycles) still holds with two cycles
       more.
     - ``test=age_flush``
   * - H3m
     - The fullest-list tree, two cycles stale, names a list just taken and
       restarted with one record, which then leaves as a one-record wave
       under pressure.
     - moderate
     - IDs taken or closed in the tree's two cycles are masked out of its
       registered winners.
     - ``test=storage_full`` (wave sizes)
   * - H3n
     - Release 1.2's worst bump phase (2.383%) scaled to 1.0 GHz is about
       2.8% against 2.4%, before the west region gives width to the slices.
     - serious
     - The grid and the west region are designed at 1.0 GHz activity before
       the first layout; straps and moved stacks are judged at global
       route; the slice grows only by what its synthesis needs.
     - ``make bump-phases`` on 2.0's layout (not run yet)
   * - H3o
     - The top gains about 2,000 flops (send registers, output buffer, BIST
       copies), so it cannot start from 1.2's placement or chains.
     - moderate
     - A new layout of the top; ``[frozen]`` keeps only ports, pins, pin
       order and outline; chains are stitched again within 1%.
     - ``make check-scan-top``, ``signoff`` of ``csched_1ghz`` (not run
       yet)
   * - H3p
     - The plan kept every mode as it was, while X8 claims March C- at the
       core clock.
     - minor
     - ``mbist`` is timed at 1,000 ps in release 2.0.
     - ``signoff`` timing of ``csched_1ghz`` in ``mbist``
   * - H3q
     - The link loop's 621 ps, measured from the clock, was set against a
       670 ps budget for logic and wire alone.
     - minor
     - One basis: 910 ps from the clock to the address pins.
     - slice synthesis and layout at 1,000 ps
   * - H3r
     - Behind a held slice or a full skid buffer the suspend latency has no
       bound, so "four of five cycles" needs its conditions.
     - minor
     - The plan counts from acceptance, with no record ahead, no competing
       grant and ``hold`` low.
     - ``make check-latency`` on 2.0's RTL (not run yet)

RTL changes of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze stands for release 2.0. Each change answers path groups of run G0
(release 1.2's layouts at 1,000 ps, in the run record), a finding above, or a
miss of a later 2.0 layout, and each passed the twelve runs of release 1.1's
bench at 0.997 ns (``make bench-1ghz-all``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Answers
     - Files
   * - An arbiter copy at each port; the taps' selects registered, the data
       taken a cycle after the grant; no ``push_taken``; ``HOLD_RESERVE`` 7;
       configuration registered at the slice pins; port events registered
     - G4, G5, G9, G15, G16, G28, G31, G35, G45, G49, G57, G59, G65, G71;
       G2, G6, G7, G10, G22, G26; H3d, H3e, H3g, H3i
     - ``csched.v``, ``csched_slice.v``, ``csched_suspend_port.v``,
       ``csched_xbar_tap.v``, ``csched_xbar_arbiter.v``
   * - Over-age scan, fullest-list tree and full-list head pipelined; the
       former's choice a cycle ahead; two ready slots a bank
     - G11, G12, G17, G18, G20, G21, G23, G24, G32, G33, G42, G43, G44, G50,
       G53, G54, G61, G62, G67, G69; H3j, H3k, H3m
     - ``csched_slice_table.v``, ``csched_slice_free.v``,
       ``csched_slice_list_fifo.v``, ``csched_slice_former.v``
   * - The register files' read word as a place of the launch buffer;
       descriptor slots tagged per place; whole counters from registered
       events; BIST address and data copied at each memory
     - G3, G13, G14, G30, G34, G36, G37, G46, G48; H3a, H3b, H3c
     - ``csched_launch_reader.v``, ``csched_regs.v``, ``csched_march.v``,
       ``csched_mbist_ctrl.v``, ``csched_sram_lq.v``, ``csched_sram_desc.v``
   * - The suspend port's records stay in place behind a read pointer, with
       clock gates enabled by registered state alone
     - run W2's flat timing: ``susp2_valid`` to the head and spare gates'
       enables -183.6 and -162.2 ps, slice 3's ``hold`` to port 1's spare
       gate -82.2 ps
     - ``csched_suspend_port.v``
   * - The launch port's two output entries take turns behind pointers,
       with clock gates enabled by registered state alone
     - run W2's flat timing: ``launch_ready`` to the skid entries' gates
       -63.7 ps
     - ``csched_launch_reader.v``
   * - The popped entry drives the port's data bus, in place of a send
       register
     - run W6's first global route: 5,489 gcell edges over capacity at the
       strip's middle, where the send registers were drawn
     - ``csched_suspend_port.v``

