Five RTL repairs and a new layout of both levels
================================================

Driving the top's ports as the specification allows showed five faults of
the RTL. Each was mended where its cause occurs, each has a run of the bench
that fails on the RTL of 290de7f and passes on the repaired RTL, and both
levels were laid out again from synthesis with all five repairs.

Divided-clock crossings
-----------------------

``lclk_d2`` and ``lclk_d4`` come from flops on ``lclk``. In event-driven
simulation they rise after every ``lclk`` flop has taken the edge, so a
divided-clock register that reads an ``lclk`` register took, on a shared
edge, the value launched on that same edge. In the layout the divided clocks
arrive 85 to 117 ps after ``lclk`` (SS), hold is closed at the shared edge,
and the register takes the value from before it. A structural search of the
flattened RTL (Yosys, every ``lclk_d2`` or ``lclk_d4`` flop traced back to
its ``lclk`` sources) found 16 such crossings: the top's reset release and
``d4_toggle``, the partition's ``lnk_data`` and ``lnk_valid``, its seven
status outputs, ``csr_rdata`` and the two retimed resets. Every source is now
a register that never changes on a shared edge:

- ``top_reset``: a phase counter started by the divider hold marks the
  coming ``lclk_d2`` and ``lclk_d4`` edges. ``toggle_clear_q`` skips
  ``lclk_d4`` edges and the reset flops assert only between ``lclk_d2``
  edges.
- ``link_gear``: ``row_q`` loads only between ``lclk_d2`` edges. A row that
  completes in a cycle ending on one parks its second word and loads one
  cycle later, which the ``lclk_d2`` flop sees on the edge on which it saw
  the row in the layout before, so the latency of the layout is kept.
- ``link_csr``: the status bits and the selected counter are copied on the
  ``lclk`` edge before each ``lclk_d4`` edge, and the counter address is taken
  by ``lclk_d2`` in the middle of the ``lclk_d4`` cycle (placement read
  -1435 ps from the port into the copy before this).
- ``lrx_link``: the ``lclk_d2`` and ``lclk_d4`` resets are retimed from a
  second ``lclk`` copy of ``lrst_n``. Taken straight from the port, they
  missed hold by 31 and 32 ps after routing in the first layout of the
  repairs, whose window was under 93 ps at FF within the 480 ps budget.

``make clkrace`` runs every bench run with the RTL's divider and with a
model whose clocks rise in the same step as ``lclk`` (blocking assignments),
as in the gates, and wants both to pass with equal output. On 290de7f's RTL
13 of 18 runs differ; on the repaired RTL 23 of 23 pass with equal output.
The exact latency of a run's first beat is now 24, 27, 26 and 25 ``lclk``
cycles at beat phases 0 to 3 (``t`` + 20 + *F*), as the gates gave before:
27 cycles less a fill of 4, rounded up for the ``rxclk`` phase, is 24, the
bound. A counter read after a CLEAR returns *R* - 6 (before, *R* - 5 or
*R* - 4 in the RTL only).

Other repairs
-------------

- Credit loop: ``sw_valid`` is a register, so a credit sampled on edge *T*
  carries a transfer from *T* + 1. The block now holds 17 credits
  (``SW_CREDITS``), and a switch that returns each credit by the 16th edge
  after its transfer keeps the port at one beat per cycle.
- Stall: a first row that meets a full buffer while the oldest beat waits at
  the port is written in place of that beat's held row 0, and the beat is
  kept if the oldest beat leaves on the same edge (seen at the second row).
- Start-of-data vote: a word without its valid bit disarms it, so a data
  word after a start-of-data word lost to a PHY reset cannot start a run;
  the start-of-data timeout retrains.
- Training check: it stays off for 64 ``lclk`` cycles after ``cfg_train``
  rises. The far end must deliver the pattern at the pins within 16 words of
  ``phy<n>_train`` rising, which the specification now states.

.. list-table:: The new bench runs
   :header-rows: 1

   * - Run
     - RTL of 290de7f
     - Repaired RTL
   * - ``release_phase``
     - ``sw_flush fell after D10 ... expected after D11`` on every link
     - passes
   * - ``credit_loop``
     - 241 transfers in 256 cycles, DROPPED 13
     - passes
   * - ``stall_phase``
     - DROPPED 1 at beat phases 2 and 3
     - passes
   * - ``sod_reset``
     - beats framed two words off after a data word started the run
     - passes
   * - ``train_data``
     - TERR3 2 after a clean training (one of 24 trainings)
     - passes

Three existing checks of the bench had figures of the old RTL. The release
check took an ``sw_clk`` rise on the fourth ``lclk`` edge as D1, which hid
the early release at that phase; it now waits for the first rise after the
fourth edge. The counter read after a CLEAR expects *R* - 6 exactly, and the
exact latency uses ``t`` + 20 + *F*. The reference model follows the four
behaviours (125 tests, the five new ones fail on the old model). The gear's
proof now holds the repaired gear to release 1.2's with the vote disarm
under a miter that drives a real ``lclk_d2``. A copy of the gear without the
parking is equivalent under the proof's semantics, in which every flop takes
the value from before the step, so the proof cannot see the crossing fault;
``make clkrace`` does.

Not covered: ``train_data`` fails on the old RTL in one of its 24
trainings only, and a short ``lrst_n`` pulse (under four cycles, below the
specified minimum) gives a gear trace that differs from release 1.2's.

Layouts
-------

Both levels were built from synthesis in one build folder that started
empty on this machine (``build/`` a link to a folder under ``/var/cache``),
at 8 threads for the partition and 4 for the top, each stage redone when
its inputs' content changed, so that its results are those of 12f540f's
tree. For 7437075 the build was copied, and the partition's stages from its
routed ECO on and every stage of the top from its floorplan on were redone,
because the ECO step changed their inputs.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Build
     - Verdict
     - Setup / hold (ps)
     - Power (TT)
     - Notes
   * - partition at 12f540f
     - 26 passed; failed ``slack`` and ``record``
     - -7.6 (SS) / +7.9 (FF)
     - 15.121 mW
     - the miss is ``cfg_sel[8]`` into ``u_xbar/cfg_sel_q[8]``
   * - top on that partition
     - 28 passed; failed ``levels`` and ``record`` (cell area 4,782.2 um2
       against 4,661.9)
     - +31.2 / +5.9
     - 118.13 mW (SRAMs from a typical-only view: estimate)
     - mutants: all 30 caught, control 15 of 20
   * - partition at 7437075
     - SIGNOFF PASS, 28 checks (after its figures were recorded)
     - +13.5 (SS) / +7.7 (FF)
     - 15.119 mW
     - cell area 4,907.1 um2, 24,484 synthesized cells, 187,350 um of wire
   * - top on the partition of 7437075
     - 28 passed; failed ``electrical`` (run with ``--record``, which wrote its figures)
     - +25.1 / +8.8
     - 118.12 mW (estimate, as above)
     - ``u_link0/scan_in[3]`` and ``[11]`` reach 0.436 ns of slew against 0.32 at SS (0.403 at TT, 0.388 at FF); mutants 30 of 30, control 15 of 20

The partition's miss at 12f540f was an input path with six buffers, five of
them hold buffers, which left 91.3 ps of hold at FF in both modes (timed
from the final database with sign-off's constraints). The hold repair before
routing works with both corners loaded and had buffered an input that has
ample hold at FF alone. ``link-eco`` now takes hold buffers out of each path
that comes within 20 ps of setup at SS, the slowest first, while the worst
hold through each at FF keeps 30 ps, and only where the buffer drives the
path's next pin alone. It took ``hold7696`` (54.7 ps at SS, 21.7 at FF) from
``cfg_sel[8]`` and ``hold7226`` (41.3 and 17.0 ps) from ``cfg_sel[9]``; the
flow then read +13.5 ps of setup at SS on ``lclk`` and sign-off the same.

Mutant survivors of the partition's draw (its bars pass): ``lrx_rstsync.sv:19``
(``test_mode`` stuck at 0 in a reset synchronizer), ``link_csr.sv:157``
(``rst_d4_n`` stuck at 1), ``link_gear.sv:79`` (a constant of
``word_index_q`` on ``run_start``), ``link_dbi.sv:153`` (a bit of
``position_q`` at a marker) and ``link_align.sv:116`` (``seen_q`` stuck at
1). The top's draw on the partition of 12f540f left ``top_rxbuf.sv:170``
(``next_ready`` stuck at 1), ``link_csr.sv:144`` (``ebuf_ok_hold`` stuck at
1) and ``link_dbi.sv:138`` (a bit of ``settle_q``'s decrement). No test was
added for them in this release.

Clock report
------------

``scripts/flat_sta.sh clock_report`` on the top of 12f540f with its
sign-off parasitics fails at SS in both modes: ``lclk`` insertion 648.0 ps
against 595 and ``lclk`` skew 117.8 ps against 100 (530.1 to 648.0 ps over
17,046 registers). Every other figure passes at every corner: the ``rxclk``
skew (74.7 ps at SS against 80 in every copy), the divided clocks' lag at the
partition pins and the ``lclk`` to ``lclk_d2`` and ``lclk_d4`` pairs. The latest register is ``u_link1/u_csr/offset_hold[58]``, one of the CSR's
copies that the repairs added behind the clock gate ``u_csr/u_hold_gate``.
The partition's tree hangs that gate from a leaf buffer and puts three more
buffers after it, which reach the copy 275 ps after the partition's pin at
SS on the partition's own extraction. The partition's flow reads its
``lclk`` insertion at SS as 205 to 306 ps (100.6 ps of skew) and holds the
tree to no skew limit. No fix is in this release.

On the top of 7437075 the report fails the same way and by more: ``lclk``
insertion 665.3 ps and skew 122.4 ps at SS in both modes (542.9 to 665.3 ps),
latest at ``u_link3/u_csr/offset_hold[58]``. At TT and FF ``lclk`` passes
(510.8 and 427.9 ps, skew 86.7 and 69.2 ps), and the ``rxclk`` skew is 75.1
ps against 80 at SS.

Flat timing and scan on the layouts of 7437075
----------------------------------------------

``make flat-timing`` (run as ``scripts/flat_sta.sh flat_timing`` at 2 jobs)
passes in both modes at SS and FF: func setup +18.2 ps at SS (at
``u_link1/u_csr/u_hold_gate/u_icg/ENA``), hold +8.1 ps at FF (a scan input
in ``u_link0/u_deskew``), ``phy<n>_rxd`` setup +59.8 ps at SS and hold
+27.4 ps at FF from the top's ports. ``make scan-final`` shifts through all
16 partition chains and 80 top chains of the final netlists.

.. figure:: lrx_top_r14_final.png

   The routed top of 7437075 (``build/lrx_top/final/layout.png``): the four
   partitions along the south edge, each link's column of logic and four
   SRAMs above them, the column dividers, the west-end reset logic and the
   spare cell groups.

.. figure:: lrx_link_r14_final.png

   The routed partition of 7437075 (``build/lrx_link/final/layout.png``).
