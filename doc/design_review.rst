Bisbeeite-LRX design review
===========================

Before design work the plan was read against the requirements by readers who
had no part in writing it. They worked concrete cases through it, recomputed
its budgets and reported only faults that they could show with a failing case.
The plan in :doc:`plan` and the specification in :doc:`interface` carry every
fix below. Rows DR-01 to DR-17 come from that reading, and rows SR-1 to SR-5
from a second reading of the plan.

The last column names the run that covers each fix. Plain names are runs of the
sign-off bench, ``tests/model`` is the pytest of the reference model and
``tests/clkphase`` the clock-phase simulation. Timing means the sign-off
timing of a level in ``func`` at the corners named. Every bench run and the
model's tests pass (runs/003-bench-skew.rst). The partition's timing and clock
figures come from its whole sign-off runs (runs/006, runs/009), and the top's
from its first whole sign-off run and the project's flat timing and clock
script on the final layouts of both levels (runs/010, runs/011).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - One bit error on DBI lane 16 (bit 3) inverts data byte 3, so 0x5A is
       delivered as 0xA5. An inversion of eight bits keeps the byte's parity,
       and no counter moves.
     - serious
     - Each parity bit covers the byte as sent and its DBI bit. A failing DBI
       or parity lane shows as parity errors on all eight data lanes of its
       group.
     - ``dbi_parity``, ``tests/model``
   * - DR-02
     - With the receive buffer full, the first row of a beat is dropped and
       the second kept, so every later beat joins halves of two beats. Fill
       and drain run at the same rate, so stalls add up until overflow.
     - serious
     - The buffer admits and drops whole beats and counts dropped beats. It
       absorbs 32 beats of stall between trainings, and a sustained line rate
       is an integration rule for the switch.
     - ``stall``
   * - DR-03
     - The switch port is timed on the block's ``lclk_d4``, which no port
       carries. A switch one ``lclk`` cycle off samples a stale ready, loses
       a beat and leaks a credit at every rise of ready.
     - serious
     - Each link forwards its ``lclk_d4`` as ``sw<n>_clk``, and the 1.60 ns
       budgets count from that pin.
     - ``workload`` and ``stall`` with the switch model on ``sw<n>_clk``, top
       timing at SS and FF
   * - DR-04
     - The run state starts on the sequencer's timing while the lanes still
       carry training words. Training words reach the switch, and the first
       data word can land in any word of a beat.
     - serious
     - Training ends with a start-of-data word. Data is forwarded from the
       word after it as word 0 of a beat, and the host quiesces traffic before
       a retraining.
     - ``sod``
   * - DR-05
     - Lanes whose markers fall at counts 15 and 0 of the 16-word counter get
       a delay of 15, so a skew of one word fails a share of trainings.
     - serious
     - Phases are taken against a reference lane modulo 16 and folded into -8
       to 7. 16 is at least 2 x ``DESKEW_DEPTH`` + 2 at every accepted depth.
     - ``skew``, ``tests/model``
   * - DR-06
     - A divider held for the whole reset gives ``lclk_d2`` and ``lclk_d4`` no
       edges, so their synchronous resets never act. Switch valid, buffer
       pointers, credits and the sequencer keep stale or unknown state.
     - serious
     - The divider is held for the first 4 ``lclk`` cycles and then runs. The
       three link-clock resets stay asserted for at least two running
       ``lclk_d4`` cycles and are released in a fixed order.
     - ``reset_lclk``, ``reset_all``, ``tests/clkphase``
   * - DR-07
     - A PHY reset alone returns the write pointer to 0 while the read pointer
       stays at 6, so the read side sees a fill of 10 and replays stale
       entries. ``lrst_n`` alone is the mirror case, and a ring frame sent
       during ``lrst_n`` is accepted after it.
     - serious
     - Each reset enters both sides of every crossing it touches, and both
       pointers stay at 0 until both sides are out of reset. The sequencer
       retrains after a buffer reset or error. The ring node answers NOT_READY
       while its ``lclk_d4`` side is in reset.
     - ``reset_phy``, ``reset_lclk``, ``reset_ring``, ``reset_all``, ``ebuf``
   * - DR-08
     - The ``test_mode`` synchronizer and the divider's hold flops sit on scan
       chains. A scan load can start a divider during shift, or release two
       dividers one ``lclk`` cycle apart.
     - serious
     - The divider and the flops that hold it are not scanned, and the clock
       mux select comes straight from the ``test_mode`` pin. The netlist
       clock-phase run of runs/013 showed that this has to include the reset
       synchronizer ahead of the hold register: scanned, a load of 101 gave a
       one-cycle internal reset after shift and one ``lclk_d4`` period of two
       ``lclk`` cycles. It is off the chains since runs/014.
     - ``tests/clkphase``, after shift with and without a reset
   * - DR-09
     - With a divider in each partition, ``lclk_d2`` and ``lclk_d4`` are
       internal clocks. The partition's timing view has no arcs for
       ``lnk_data`` or ``csr_*``, so the top leaves them unconstrained, and
       those ports lack their clock at the boundary.
     - serious
     - One divider in the top. ``lclk_d2`` and ``lclk_d4`` enter each
       partition on clock pins.
     - top timing at SS and FF with the partition's views
   * - DR-10
     - Counting each ``lclk_d2`` and ``lclk_d4`` stage of the top as one cycle
       hid 4 to 6 cycles. With a separate pairing register the first word of a
       beat reaches the port after 23 to 26 cycles.
     - serious
     - The held first row and the SRAM output load the port register
       directly. A beat is transferred 20 to 23 cycles plus the fill after
       the first ``lclk`` edge that follows the capture of its word 0,
       depending on the beat phase (:doc:`interface`, Latency and
       throughput).
     - ``workload`` (``latency_cycles`` against 24)
   * - DR-11
     - At the top ``rxclk`` reaches no register, so the PHY window counts from
       the pin and the partition view's hold arc carries the whole ``rxclk``
       insertion. With a 200 ps tree, hold fails by about 94 ps at FF on all
       704 ``phy<n>_rxd`` bits.
     - serious
     - The receive budget is pin timing at both levels. A short ``rxclk``
       spine feeds the capture flops, and their data paths carry a matching
       delay.
     - partition and top timing at SS and FF
   * - DR-12
     - ``sw<n>_ready`` arrives 1,600 ps into an ``lclk_d4`` cycle, and the
       next ``lclk_d2`` edge at 1,777.8 ps leaves 124 ps for the port buffer,
       wire, logic and setup.
     - serious
     - Ready and credit feed only ``lclk_d4`` logic, and the read side works
       from registered ``lclk_d4`` state.
     - top timing at SS
   * - DR-13
     - The divider flop and mux take about 135 ps at SS rather than 40, so the
       ``lclk`` and divided leaves end up more than 100 ps apart.
     - minor
     - The ``lclk`` root carries a delay, and both divider flops are clocked
       by ``lclk``.
     - clock skew and insertion script
   * - DR-14
     - The SRAM view charges 1.345 pJ on each clock edge, about 3 mW a macro
       at the workload's rates, against the 2 mW budget.
     - minor
     - The top's IR share is designed for 3 mW a macro. The figure is an
       estimate from a typical-only view.
     - ``ir`` at the top
   * - DR-15
     - 176 capture flops of 1.35 um need 237.6 um of row and do not fit one row
       of the 114 um edge.
     - minor
     - The capture flops fill a band three rows deep.
     - partition floorplan check
   * - DR-16
     - The kit's model of ``fakeregfile_64x64`` is single-port and ORs each
       write into the old word, so reads go wrong once the buffer wraps past
       row 64.
     - minor
     - The project writes its own two-port model to the Liberty pins.
     - ``workload`` past 64 rows, on RTL and netlist
   * - DR-17
     - PHY outputs are timed from the mean arrival of the top's own ``lclk``
       registers. With those near the trunk's 250 ps and the partition flops
       at 500 ps, the outputs miss setup by about 115 ps.
     - minor
     - The top's ``lclk`` registers are clocked at the partitions' leaf
       latency.
     - top timing at SS, clock skew and insertion script
   * - SR-1
     - A PHY reset or an elastic-buffer overflow in mid-traffic sends bad beats
       on to the switch.
     - serious
     - Fixed. Each word leaves the elastic buffer with a valid bit, and the
       run state ends in ``lclk`` as soon as it is lost. The receive buffer's
       visible write pointer moves only by whole beats, so a cut beat is
       discarded.
     - ``reset_phy``, ``ebuf``
   * - SR-2
     - Training can wait forever for start of data.
     - serious
     - Fixed. ``phy<n>_train`` falls after the clean periods as the request
       for start of data, which the PHY contract specifies. A timeout of 64
       ``lclk_d4`` cycles retries, and after three attempts FAIL frees the
       link. Each link has
       its own sequencer, so links never wait on each other. Start of data is
       taken by a vote of 11 of the 20 lanes.
     - ``sod``
   * - SR-3
     - After ``lrst_n`` alone the block's credit count no longer matches the
       switch's buffer.
     - serious
     - Fixed. While ``sw<n>_flush`` is high the switch empties the port and
       cancels the credits it owes, and the block reloads its full credit
       count (``SW_CREDITS``) when it falls.
     - ``reset_lclk``
   * - SR-4
     - Starting at a fill of 4 seen through the synchronizer runs the elastic
       buffer at a true fill of 6 to 7 of 8.
     - serious
     - Fixed. Reading starts at a synchronized fill of 2, a true fill of 3 to
       5. Only the read side checks, with underflow at a synchronized fill of 0
       and overflow at 5 or more, which is flagged before any unread entry is
       overwritten.
     - ``ebuf``, ``tests/model``
   * - SR-5
     - The short ``rxclk`` spine of the capture flops cannot meet the 80 ps
       skew limit together with the 1,408 flops of the buffer's write side.
     - serious
     - Settled in the plan's ``rxclk`` budget. Capture flops at 180 to 210 ps,
       write side at 180 to 250 ps, and the data delay on the PHY inputs
       lengthened to match.
     - partition timing at SS and FF and its clock report (runs/006: capture
       band 186 to 194 ps, write side 240 to 255 ps, rxclk window 69 ps),
       and the project's clock script on the final layouts (runs/010)

Per-column dividers
-------------------

The first full pass moved the plan from one divider at the west end to one
divider in each link column (:doc:`plan`, Clocking). Before it was built, the
changed plan was read against the requirements by a reader who had no part in
it, with the same rules as above. Rows CR-01 to CR-08 come from that reading.
The first build of the changed plan is recorded in runs/013. There the
clock insertion and the pairs at flops that exchange data meet their
targets, while the lag check of CR-01 still misses at SS and FF and is listed
in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-01
     - One partition SDC cannot carry the divided clocks' lag *D* for two
       corners in one session, since source latency has no corner. With the
       SS lag loaded, hold at FF on paths from a divided clock to ``lclk`` is
       optimistic by about 41 ps.
     - serious
     - Sign-off times one corner a session, and the partition's constraints
       take that corner's lag (``link_clock_arrival.tcl``). The flow's
       two-corner session times hold against the slow late lag and the fast
       early lag, so its repair is pessimistic by about 45 ps on these paths
       and never optimistic.
     - partition sign-off timing at SS, TT and FF in both modes; the top's
       clock script compares the built lag with each corner's values
   * - CR-02
     - A two-corner session at the top takes the generated clocks' trunk and
       divider delay from the wrong corner and gives no common-path credit.
       An ``lclk`` to ``lclk_d2`` hold check read -155.5 ps there against
       -49.0 ps with the fast corner alone.
     - serious
     - None needed in the flow. Every back-end session of the top loads one
       corner (``load_corner``), and the flat timing and clock script run one
       corner a session.
     - top sign-off timing; ``make flat-timing``
   * - CR-03
     - The divider flops are ``lclk`` sinks about 200 ps ahead of every other
       ``lclk`` leaf, and the plan gave no rule for them or for the hold
       register's path to them. With the hold register at the leaf latency
       its setup margin is 412 ps, not more than 500 ps.
     - serious
     - The divider flops sit on the column taps and the hold register with
       the west end's ``lclk`` registers at the partitions' earliest leaf.
       The plan budgets the hold path at 412 ps. The clock script leaves the
       divider flops and the hold register out of the skew figures, with the
       reason, and prints their arrivals.
     - top timing of ``hold_q`` to the divider flops at SS and FF;
       ``make clock-report``
   * - CR-04
     - The lag bound at flops that exchange data mixed figures with and
       without OCV. With OCV the worst pair reads 114 ps, over 100 ps, and
       the configuration paths keep 748 ps, not 772 ps.
     - minor
     - The partition builds its divided trees toward its ``lclk`` mean less
       *D*, so the nominal lag at such pairs is near 0. The plan gives the
       derated worst case and the 748 ps.
     - ``make clock-report`` pairs at SS and FF; partition timing
   * - CR-05
     - A west-end ``lclk_d4`` register on column 0's divider that drove a
       column 3 ``lclk`` flop would share only part of the trunk and lag by
       up to 134 ps with OCV.
     - minor
     - No such path exists. The west end's ``lclk_d4`` registers (ring node,
       reset controller) reach only ``lclk_d4`` registers of other columns,
       in a whole ``lclk_d4`` period, and ``lclk`` registers of column 0.
       Every ``lclk_d4`` to ``lclk`` crossing into a partition launches from
       its own column's configuration registers.
     - flat timing in both modes
   * - CR-06
     - An ``lrst_n`` pulse of one or two ``lclk`` cycles holds the dividers
       for that long, which gives one ``lclk_d4`` and ``sw<n>_clk`` period of
       1777.8 or 2666.7 ps.
     - minor
     - None in the RTL, which is frozen. The minimum ``lrst_n`` length is
       200 ``lclk`` cycles (:doc:`interface`), so the hold always lasts 4
       cycles and a divided period is only ever stretched. The specification
       now says that a shorter pulse may give one short divided period.
     - ``tests/clkphase`` resets at the minimum length in each
       ``lclk_d4`` phase
   * - CR-07
     - In ``shift`` the muxes pass ``lclk``, and the partition's shorter
       divided trees would lead its ``lclk`` leaves by about 80 ps, which
       adds about 72 ps of hold delay to every path between them.
     - minor
     - Fixed in the top's tree. The muxes' test inputs take the column
       tap's ``lclk`` through a delay that matches the divider, so the lag
       is the same *D* in both modes, and the partition's constraints state
       it for ``shift`` too.
     - partition sign-off in ``shift``; ``make clock-report`` and
       ``make flat-timing`` in ``shift``
   * - CR-08
     - Zero-delay RTL starts the four dividers on the same edge whatever the
       hold register's route does, so the clock-phase simulation on RTL
       cannot show a divider that starts one ``lclk`` late.
     - minor
     - The clock-phase simulation also runs on the final netlists of both
       levels with delays from sign-off's parasitics at SS and FF, with
       ``lrst_n`` released in each ``lclk_d4`` phase, and with a reset in
       shift.
     - ``tests/clkphase`` on the final netlists

Release 1.2 change order
------------------------

Release 1.2 adds STATUS.LINK_DOWN to release 1.1 in metal alone. Before it was
built, the order for that change was read against the requirements, the
sign-off command's notes and release 1.1's sources, by a reader who had no
part in it, looking for ways in which the order as written would fail. Rows
ER-01 to ER-05 come from that reading, and the order was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER-01
     - Incremental global and detailed routing of the final database moves
       neighbouring nets and the clock trunks. The divided clocks' lag at the
       partition pins has 4.7 to 5.7 ps of margin, detailed routing alone has
       moved it by 5.5 to 6.5 ps before, and a metal-only change cannot trim
       it again.
     - serious
     - Only the patch's nets are routed, and every other net keeps its
       wiring. ``nets_rerouted`` is a goal of the changed top's sign-off at
       the patch's own net count, and the supply layers above the signal
       layers are listed in ``[frozen] layers``.
     - the changed top's ``frozen`` check and goals; ``make clock-report``
   * - ER-02
     - A patch that reuses gate and net names from synthesis fails on the
       final database, which holds the scan flops, three ECO rounds and the
       final stage's renamed nets.
     - serious
     - ``scripts/eco_terms.py`` finds each term that the patch needs by
       function in release 1.1's final netlist, from registers whose names
       survive, and ``equiv`` runs on the patched netlist.
     - ``equiv`` of the changed top
   * - ER-03
     - The first change planned, a flag for drops past a saturated 16-bit
       counter, needs 65,536 drops (about 233 us of simulation in every
       gate-level and mutant run) and a thirteenth bench run, where twelve
       is the limit.
     - serious
     - The change is a flag set when a running link drops out of RUN, which
       a short run reaches. Its sequence is part of one of the twelve runs.
     - the bench on the patched RTL and on the changed top's final netlist
   * - ER-04
     - The spare list fails any spare that has left its tie net, which is
       what a used spare looks like, so the hand-off and the spare list test
       fail on the changed top.
     - serious
     - The spare list reads the committed patch and takes as used exactly
       the spares that it names, wired as it says. New bad cases cover a used
       spare that the patch leaves out and a named spare still on its tie.
     - ``make spare-list-test`` and ``make handoff``
   * - ER-05
     - The changed top's configuration has no rows in ``runs/signoff.csv``,
       so its ``record`` check cannot run and a clean run fails.
     - serious
     - The rows are recorded from the first complete ECO build and committed
       before the clean run.
     - ``record`` in the clean run

Release 1.3 work order
----------------------

Release 1.3 respins both levels from synthesis with release 1.2's change in
the RTL and takes power down at the bench's ``workload`` run. Before it was
built, the order for that respin was read against the requirements, the
sign-off command's notes and release 1.2's sources, by a reader who had no
part in it, looking for ways in which the order as written would fail. Rows
PR-01 to PR-05 come from that reading, and the order was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-01
     - Views that carry the partition's OCV in their clock-to-output arcs
       are derated again by sign-off's own 5%. The ``phy_lane_off[20]`` arc
       of 367.3 ps, 385.6 ps at sign-off, becomes about 405 ps, and the
       top's worst setup of +18.97 ps falls to about -0.3 ps. A tolerance
       that accepts any pessimism would pass such views.
     - serious
     - OCV goes into the views' setup and hold checks. The arcs carry no
       derate of their own, and the fast view's early arcs come from the
       early path. A view figure may be at most 2 ps optimistic and 10 ps
       pessimistic against flat timing.
     - the comparison of views with flat timing, and the top's ``slack``
   * - PR-02
     - The release run keeps ``eco-base-check``, ``base-digests-test``,
       ``spare-list-test``, ``eco-patch-test``, ``mask-diff-test`` and
       ``eco-masks``, which expect release 1.1's digests, its net names and
       the release 1.2 layout. A respin from synthesis fails each of them,
       four hours into a clean run.
     - serious
     - Release 1.2's stages leave ``make signoff``. The metal-ECO tools and
       their tests are retargeted at release 1.3's layouts in the release
       commit, from a complete build ahead of the clean run.
     - the clean ``make signoff`` of release 1.3
   * - PR-03
     - Applying ``eco/rtl.diff`` and ``eco/tb.diff`` to the sources in place
       makes ``eco-src`` apply them a second time. Patch finds them applied,
       and CI's bench, mutant, coverage, clock-phase and four-state steps
       fail.
     - serious
     - The first commit takes the patches out of ``eco-src`` and points
       those steps at ``rtl/`` and ``signoff/lrx_top.toml``.
     - CI on that commit
   * - PR-04
     - Against plain flat timing, the ``phy2_lane_off[2]`` hold row reads
       18.5 ps optimistic after any view fix, because flat timing picks
       another reference register for the mean-arrival budget. A 2 ps
       tolerance can never be met there.
     - serious
     - The views are compared with flat timing read with sign-off's
       reference registers (``-reference_pin``).
     - the comparison of views with flat timing
   * - PR-05
     - The locked bench is release 1.3's, so a checkout of 5fc2bd5 fails
       sign-off's ``lock`` after about 3.5 hours of ``make signoff``, and
       release 1.2 could not be rebuilt as released.
     - serious
     - ``make release-1.2`` rebuilds release 1.2 from its commit and holds
       its final files to committed digests: release 1.1's base and the
       changed top's files from the build of runs/021. Its sign-off is not
       rerun.
     - ``make release-1.2``

The reading also moved three points of the order. The top's goal takes the
partitions at their target, the SRAMs as before and the top's own cells 10%
lower, because most of the top's power is fixed cost. The gating levers named
are the deskew shift register and the half-rate registers, since most other
registers were gated already. Vt and size recovery runs before the clock
tree, with the spares held, so that the capture centring and the lag trims
are set on the final cells.

Release 1.3 changes
-------------------

The changes that release 1.3 makes to the clocking plan and the capture
were read by a reader who had no part in them, against the plan, the
specification and a build of the changed partition. Rows CR13-01 to CR13-06
come from that reading. Rows CR13-07 to CR13-09 come from the clock report
on release 1.3's complete build (runs/029).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR13-01
     - Each of the gearbox's two gates drives one tree across the partition
       (``row_q`` spans 1.2 to 97.9 um) with three levels below the gate.
       The tree builder then puts two delay buffers at the root of the
       ungated ``lclk`` tree, and ``lclk`` runs 221.9 to 303.5 ps at SS
       against 184.4 to 252.5 ps in release 1.2. On release 1.2's top that
       is about 627 ps of insertion against 595 ps, and about 107 ps of skew
       against 100 ps.
     - serious
     - The gearbox gates each pair of data lanes on its own (16 gates of 16
       flops), so that each gated clock stays within its pair's columns. A
       partition built with it runs ``lclk`` from 180.0 to 256.8 ps at SS
       (runs/027), and the top built on it reads 92.8 ps of ``lclk`` skew
       at SS (runs/029). Its insertion still misses (CR13-07).
     - the partition's tree stage and ``make clock-report`` on a top built
       with it
   * - CR13-02
     - The smaller netlist sized a 122.04 x 61.02 um outline, and placement
       stopped at lane 4's capture columns, which a tap splits.
     - serious
     - The floorplan takes the frozen 122.58 x 61.29 um outline.
     - ``make check-floorplan``, ``make link-gplace``
   * - CR13-03
     - With the setup uncertainty raised for the recovery, the design starts
       at -12.8 ps, and ``set_max_delay`` paths, which carry no
       uncertainty, are recovered to -4.5 ps. The ``scan_en`` buffers reach
       375 ps of slew, and global routing repairs 74 slew violations and
       adds 115 buffers.
     - minor
     - Open. Sign-off passes after the later repair. The recovery is to
       leave the ``scan_en`` and ``phy_rst_n`` fanout alone and to stop
       where the raised view starts below zero.
     - the tree stage's and global route's logs
   * - CR13-04
     - The recovery swaps the 176 ``phy_rxd`` input buffers from LVT to
       RVT, which costs each capture bit about 5 ps of its window.
     - minor
     - The input buffers are held out of the recovery and stay LVT. The
       routed capture bits then read +22.2 ps of setup at SS and +17.9 ps of
       hold at FF (runs/027).
     - the ECO's ``window_route.txt``
   * - CR13-05
     - The matching delay's centring alternates between one cell added and
       one taken out from round 4 to 8, and ends on an addition that is not
       timed again.
     - minor
     - Open. No bit failed after the ECO. The loop is to act only on a bit
       one step or more off centre and to time once more after its last
       round.
     - the tree stage's log
   * - CR13-06
     - The settings' comment gives the delay cells' ratio of fast to slow
       delay on equal edges (0.55), where the window depends on the fast
       corner's quickest edge against the slow corner's slowest (0.44 with
       OCV, against 0.45 for ``BUFx4f`` in LVT).
     - minor
     - The comment gives the ratio that the window uses, as runs/025 does.
     - none, wording
   * - CR13-07
     - ``lclk`` insertion at SS is 614.7 ps against 595, 38.6 ps more than
       release 1.2's. The flat clock report puts the partition pins at
       329.4 to 335.4 ps and the latest leaf, behind a deskew gate of
       ``u_link0``, 279.3 ps after its pin, against 301.0 to 316.6 ps and
       259.5 ps in release 1.2. Timed alone with its sign-off parasitics,
       the partition's latest leaf moved only from 276.0 to 281.7 ps. The
       top's clock gets 29 to 39 ps later from global to detailed routing
       (12 to 17 ps in release 1.2) with trunk nets of the same length and
       layers.
     - serious
     - Open. Where the rest of the 38.6 ps arises, between the top's trunk
       and the partition's first clock buffers, is to be found first, and
       the top's tree and lag trims then set against the routed delay.
     - ``make clock-report``
   * - CR13-08
     - ``rxclk`` skew at SS is 89.8 ps against 80 in every copy. The capture
       spine's delay loop stops while the mean is still below its 205 ps
       target by less than half a step, so it took three buffers (mean
       196.4 ps) where release 1.2 took four (213.7 ps), and the capture
       flops start at 191.5 ps against 210.7. The partition's flow checks
       no 80 ps limit on ``rxclk``.
     - serious
     - The capture spine reaches its target from above (00c918d). The
       partition built with it has four spine buffers (mean 216.7 ps),
       58.5 ps of ``rxclk`` skew in its flow and SIGNOFF PASS (runs/030).
       The clock report on a top built with it has not run.
     - ``make clock-report``, the partition's final summary
   * - CR13-09
     - ``u_link0``'s divided clocks lag ``lclk`` 21 to 25 ps less in shift
       than in func at SS, against 6 to 11 ps in release 1.2 and 4 to 11
       ps at the other three copies. Before its trims the ECO read 93.2 and
       95.6 ps in func and 68.0 and 74.4 ps in shift (release 1.2: 102.5,
       104.8, 91.5 and 98.7). It predicted 0.6 ps of margin after one
       ``lclk_d2`` trim buffer and then read 82.7 and 82.8 ps in shift, and
       the clock report reads 80.3 and 78.3 ps at SS against 85 to 117 ps,
       and misses at TT and FF too.
     - serious
     - The tree stage stopped column 0's ``lclk`` lead delay and its
       test-input delay one buffer short, and aimed the test input at the
       nominal lag instead of the func arrival. Both now reach their targets
       (04bde4b), and the tree stage gives column 0 two test-input buffers
       like the other columns (runs/030). The clock report on a top built
       with it has not run.
     - ``make clock-report``, the top ECO's lag lines

RTL repairs
-----------

Five faults of the RTL were repaired together (runs/031). The repaired RTL,
the bench's new runs and the specification's new text were read by one
reviewer who had no part in them, working cases cycle by cycle on both
divider models. Rows RR-01 to RR-05 come from that reading, RR-06 and RR-07
from the gear's proof and from the first layout of the repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RR-01
     - ``meet_seq`` fails on the repaired RTL at the release phase whose
       fourth ``lclk`` edge is an ``lclk_d4`` edge. The bench's release check
       took the ``sw<n>_clk`` rise on that edge as D1, which the early
       release of the old RTL had hidden.
     - serious
     - The check waits for the first ``sw<n>_clk`` rise after the fourth
       ``lclk`` edge.
     - ``meet_seq``, ``release_phase``
   * - RR-02
     - ``meet_count`` expects a counter read of *R* - 5 or *R* - 4 after a
       CLEAR; the repaired RTL returns *R* - 6 from the ``lclk`` copy.
     - serious
     - The bench expects exactly *R* - 6, which also catches a mutant of the
       copy's load phase that survived the looser check.
     - ``meet_count``
   * - RR-03
     - While the partition's ``lclk`` side was in reset the status copies
       loaded on every edge, an ``lclk_d4`` edge among them, one cycle
       before the ``lclk_d4`` side entered reset.
     - minor
     - The copies load in reset only while both sides are in reset.
     - ``make clkrace``, ``make fourstate``
   * - RR-04
     - The list of bench cases still said 16 beats after a flush.
     - minor
     - Corrected to 17.
     - ``reset_lclk``
   * - RR-05
     - ``make signoff`` lost the metal-ECO steps without a word, and the
       new script was not in the tree.
     - minor
     - The README says why the steps left and at which commit they run, and
       ``tests/clkrace`` is committed.
     - README
   * - RR-06
     - The gear's proof passes a copy of the gear without the parking of a
       row completed on an ``lclk_d2`` edge, since the proof takes every
       flop's value from before the step. It differs from release 1.2's
       gear only after an ``lrst_n`` pulse shorter than four cycles.
     - minor
     - None in the proof, which cannot see a fault of event-driven
       simulation; ``make clkrace`` covers the parking. The pulse is below
       the specified minimum of ``lrst_n``.
     - ``make clkrace``, ``make equiv``
   * - RR-07
     - Taken straight from the ``lrst_n`` port, the partition's ``lclk_d2``
       and ``lclk_d4`` reset retimes had a window of under 93 ps at FF
       within the port's 480 ps budget and missed hold by 31 and 32 ps
       after routing.
     - serious
     - They are retimed from a second ``lclk`` copy of ``lrst_n``, which
       changes only between ``lclk_d2`` edges.
     - the partition's ``slack``
