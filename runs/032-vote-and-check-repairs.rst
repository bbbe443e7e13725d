Start-of-data vote, training check and a new layout of both levels
==================================================================

Driving the top's ports as the specification allows showed two more faults
of the partition's RTL after release 1.4's repairs. Both were mended in
a43eecd, each has a run of the bench that fails on the RTL of 007038e and
passes on the mended RTL, and both levels were laid out again from
synthesis with every repair of release 1.4 and these two. The same build
carries two flow changes: the partition's tree stage balances its gated
branches, and the top's ECO places the buffers of a partition pin at that
pin.

Start-of-data vote
------------------

The vote was disarmed only by a fall of ``cfg_run``, a started run or a word
without its valid bit. A start-of-data word with 10 or more lanes in error is
a valid word that fails the vote, so the vote stayed armed over the far
end's data, and a data word with ``8'hC3`` on 11 or more lanes then started
a run framed from the word after it. The gear now keeps the marker slot from
the pattern's marker words (11 of 20 lanes, the same vote as the start of
data) and disarms the vote on any valid word of the start-of-data step that
is neither the pattern word of its slot nor a start-of-data word. A missed
start of data therefore always ends in the start-of-data timeout and a new
training. The partition sends the per-group marker and fill counts from
``link_dbi`` to ``link_gear`` for this.

Training check after a new setting
----------------------------------

``settle_q`` loaded on the edge after a lane's bit offset or word delay
changed, because ``setting_q`` holds the previous cycle's setting, and
``armed_q`` cleared one edge later. The deskew applies a new delay to the
next word that leaves it, so one word with the new delay reached the check
while it was still armed. A lane's check now also disarms on the edge on
which ``setting_q`` differs from the current setting. The sequencer writes
the word delays 7 to 10 words after the latest lane's marker at the deskew
output, so the first word with a new delay falls on a lane's own marker slot
only for a lane 5 words early, which only ``DESKEW_DEPTH`` 6 allows.
``LRX_DESKEW_DEPTH`` now overrides the package's depth (007038e), and ``make
bench-depths`` builds the bench at each accepted depth.

.. list-table:: The new bench runs
   :header-rows: 1

   * - Run
     - RTL of 007038e
     - Mended RTL (a43eecd and later)
   * - ``sod_miss``
     - a data word 9 starts a run on link 1, beats framed from data word 10
       (``word 0 is word 2 of expected beat 26``), 866 errors; the same at
       data words 47 (a marker slot) and 57
     - passes; the sequencer trains again 64 to 65 ``lclk_d4`` cycles after
       ``phy_train`` falls
   * - ``train_delay`` at depth 4 (sign-off bench)
     - passes: the window is not reached at this depth
     - passes, 32 retrainings of every link, every TERR 0
   * - ``train_delay`` at depth 6 (``make bench-depths``)
     - ``TERR16 of the lane 5 words early moved from 0 to 1`` (link 0, pattern
       phase 2) and ``TERR7`` on link 2 (phase 10)
     - passes, and at depths 2, 3 and 5

The partition's mutant draw on this layout's RTL left five survivors. Three
now have runs that catch them: ``mark_vote`` (a marker word on exactly 11
and on 10 lanes, which catches a lost bit of a group's marker count),
``settle_lane`` (pairs of links that differ only in which lane is early,
which catches a settle count that steps by two on one lane) and
``stop_beat`` (a STOP at each point of a beat with a parity error in every
word, which catches a word index that starts at 2). Each fails on a copy of
the RTL with its mutant and passes on the RTL. The other two change no port
of the top in any reachable case: ``link_csr.sv:157`` (``lnk_phase`` not
cleared by ``rst_d4_n``) differs only while the same reset holds the
sequencer in IDLE and ``lnk_locked`` low, and ``lrx_rstsync.sv:19``
(``test_mode`` stuck at 0 in the write side's link reset) moves that reset by
three ``rxclk`` edges in test mode only, where the data path's timing is not
specified.

The top's draw of the whole run left three control survivors. One,
``link_csr.sv:144`` (``ebuf_ok_hold`` stuck at 1 on link 1), lets a link
leave the LOCK step with an empty elastic buffer. ``ebuf_lock`` stops
``rxclk`` on links 0 and 1 together at each point after a training's
markers and wants both to end training on the same edge with the same
STATUS. On a copy of the RTL with the mutant in ``u_link1`` alone it fails at
one stop position (``phy_train fell 144.0 lclk cycles apart, STATUS 2106
and 1106``), so its margin is small. The other two change no port:
``top_rxbuf.sv:170`` (``next_ready`` stuck at 1 on link 0) only adds a read
of row 0 that is read again before the port register loads, and
``link_dbi.sv:158`` (bit 1 of the settle count's decrement inverted on link
3's lane 0) counts 8, 5, 6, 7, 4, 1, 2, 3, 0, which is 8 steps from the load
of 8 as the design's count is, where only zero or not zero is read. A copy
of the RTL with both runs every bench run to BENCH PASS. With ``ebuf_lock``
in the extra bench (20554ef), a run of the bench, coverage and mutants of
each level passes: the top's draw catches all 30 and 18 of 20 in control,
and the partition's stays at 28 of 30 and 20 of 20.

``make clkrace`` first failed on ``stop_beat``: link 3 delivered 158 beats
before a STOP with the flop divider and 159 with the same-step model. From
the bench's clock definitions, ``ring_clk`` and ``lclk`` rise in the same
picosecond at 11,527.7 and 11,567.7 ns, in that run's second round, and in a
shared step the ring crossing into ``lclk_d4`` resolves by the simulator's
order of the divider's clocks. The bench now moves such a ``ring_clk`` edge
2 ps later (841775f), and ``make clkrace`` passes 28 of 28 runs with equal
output, and 29 of 29 with ``ebuf_lock``.

Partition tree: gated branches
------------------------------

Release 1.4's top failed the clock report at SS on ``lclk`` insertion
(665.3 ps) and skew (122.4 ps), latest behind the CSR's hold gate
``u_csr/u_hold_gate``, which the tree hung from a leaf buffer with three
buffers after it. The tree stage (``flow/scripts/cts.tcl``) now balances
the gated branches after ``clock_tree_synthesis``. For each ``lclk`` clock
gate it compares the mean arrival of the gate's registers with the mean of
the ungated registers (the target), moves a late gate up the tree one
driver at a time while that brings its registers nearer the target, and puts
delay buffers ahead of an early gate. A gate may end within 15 ps of the
target (``gate_tolerance``). In this build:

.. code-block:: text

   cts: gate u_csr/u_hold_gate/u_icg 180 registers, 305.7 ps to 273.4 ps, 1 levels up, target 264.6 ps
   cts: lclk_gate_19 40 registers, 1 delay buffers, mean 269.1 ps, target 264.6 ps
   cts: gate u_deskew/g_entry\[0\].g_group\[1\].u_gate/u_icg 40 registers, 248.1 ps to 269.1 ps, 0 levels up, target 264.6 ps

.. list-table:: Partition ``lclk`` at SS on the flow's extraction
   :header-rows: 1

   * - Build
     - Insertion from the pin, min to max
     - Skew
   * - release 1.4 (7437075), route
     - 205 to 306 ps
     - 100.6 ps
   * - release 1.5, route
     - 199.8 to 286.4 ps
     - 86.6 ps
   * - release 1.5, final
     - 199.3 to 285.2 ps
     - 85.9 ps

Top ECO: buffers at the partition pin
-------------------------------------

Release 1.4's top failed ``electrical`` on ``u_link0/scan_in[3]`` and
``[11]`` (0.436 ns against 0.32 at SS). The hold buffers that the top's ECO
inserts ahead of a partition pin were placed at the partition's origin,
(18.6, 3.2) um, with about 170 um of wire from there to the pin at
(137.7, 64.4) um. ``flow/scripts/top_eco.tcl`` now places hold and slew buffers
for a partition pin at the pin. The new top's ECO rounds left no pin over
the slew limit (``0 pins over the slew limit`` after its last round), and
sign-off's ``electrical`` passes 13 of 13, so the six pending rows left.

Partition routing and ECO
-------------------------

After detailed routing the partition read ``lclk`` setup -39.3 ps on one
endpoint and ``rxclk`` -4.0 ps on 8 at SS on the flow's extraction. The
scripted ECO (``link-eco``) centres the receive capture and mends the
rest: the final stage reads ``lclk`` +29.5 ps and ``rxclk`` +11.7 ps, and
sign-off reads +11.7 ps of setup at SS and +4.5 ps of hold at FF. The flow's
own fast-corner report still reads ``lclk_d4`` hold -2.6 ps on one endpoint,
which sign-off's parasitics and OCV do not show.

Sign-off
--------

Both levels were built from synthesis in one build folder that started
empty on this machine, at 8 threads for the partition and 4 for the top,
from the RTL of a43eecd. The partition's placement ran before ffbc921,
whose flow changes start at the tree stage, so the partition's tree and
later stages and every stage of the top ran on ffbc921's sources. ``RERUN_DRY=1
make top-final`` at the release commit finds the inputs of every stage of
both levels unchanged. The whole sign-off of each level
ran with ``--record`` and the bench of 2ba3258 (the partition's on 841775f,
whose sources differ only in ``tb/pending``).

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ps)
     - Power (TT)
     - Notes
   * - partition
     - SIGNOFF PASS, 27 checks (``record`` wrote its figures)
     - +11.7 (SS) / +4.5 (FF)
     - 15.27 mW
     - cell area 4,927.1 um2, 24,721 synthesized cells; mutants 28 of 30,
       control 20 of 20
   * - top on that partition
     - SIGNOFF PASS, 29 checks (``record`` wrote its figures)
     - +15.1 / +10.2
     - 118.64 mW (SRAMs from a typical-only view: estimate)
     - ``electrical`` 13 of 13; mutants 30 of 30, control 17 of 20

A first whole run of the partition, before the new bench runs, failed only
``record`` (wire length 191,780 um against 187,350 recorded). A first run of
the top failed ``electrical`` on the six pending slew rows, under which
nothing failed any more; the rows left ``tb/pending`` and the run was
stopped and started again.

.. list-table:: The project's checks on the final layouts
   :header-rows: 1

   * - Check
     - Release 1.4 (7437075)
     - Release 1.5
   * - clock report, ``lclk`` insertion / skew at SS
     - 665.3 / 122.4 ps, fails
     - 638.4 / 119.5 ps, fails
   * - latest ``lclk`` register at SS
     - ``u_link3/u_csr/offset_hold[58]``
     - ``u_link3/u_gear/first_word_q[0]``
   * - ``rxclk`` skew at SS
     - 75.1 ps
     - 64.2 ps
   * - ``lclk`` at TT / FF
     - 510.8 / 427.9 ps
     - 494.0 / 416.8 ps
   * - flat timing, func setup at SS / hold at FF
     - +18.2 / +8.1 ps
     - +51.6 / +6.0 ps
   * - ``phy<n>_rxd`` from the top's ports, setup at SS / hold
     - +59.8 / +27.4 ps
     - +55.5 / +18.0 ps
   * - views against flat, 57 figures
     - not run
     - at most 0.52 ps optimistic, 9.92 ps pessimistic
   * - scan shift, partition / top chains
     - 16 / 80
     - 16 / 80

The clock report still fails at SS. The gated branches are now level with
the rest of the partition's tree, and the latest register is an ungated gear
flop, so what is left is the span of the partition's tree (199.3 to 285.2 ps
on the flow's extraction, more with sign-off's parasitics and OCV) on top of
the 307.8 to 324.3 ps at which the partition pins receive ``lclk``. Meeting
595 ps needs a shorter partition tree or less delay ahead of the pins, which
the divided clocks' lag at those pins (88.9 to 102.4 ps against 85 to 117)
leaves little room for. No fix is in this release, and the row in
``tb/pending`` carries the new figures.

Not run on these layouts: ``make clkphase-netlist``, the DRC seeds 2 to 4,
``make power-breakdown`` and a clean ``make signoff``.

.. figure:: lrx_top_r15_final.png

   The routed top of release 1.5 (``build/lrx_top/final/layout.png``).

.. figure:: lrx_link_r15_final.png

   The routed partition of release 1.5 (``build/lrx_link/final/layout.png``).
