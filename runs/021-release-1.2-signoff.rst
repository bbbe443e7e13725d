Release 1.2: corner spacing mended, and the clean sign-off
==========================================================

Release 1.2 adds STATUS.LINK_DOWN to each link column of release 1.1's top in
metal alone (runs/020). Its first ECO builds left corner-spacing markers on
M2 and M3 between the patch's nets and held nets. This record covers the fix,
the ``frozen`` check's view of the new V1 vias, and the clean ``make signoff``
of the release commit.

Corner spacing
--------------

M2 and M3 want 20 nm between convex corners that face each other diagonally,
where the plain spacing is 18 nm. Every marker left by the first round is a
pair of line ends on neighbouring tracks that miss each other by 1 to 3 nm
along the track, so their corners lie 18.0 to 18.3 nm apart. The detailed
router checks no corner spacing against the held nets, which stand as
special wiring in its session, and the squares and keep-outs of runs/020
only moved the places around.

The KLayout deck flags M2.S.6 and M3.S.6 only where two shapes do not run
beside each other (its projection check at 20 nm takes out every pair with a
long edge), and the LEF rule is a corner-to-corner rule. Two shapes whose
ends overlap along the track are at the plain 18 nm spacing, which both
allow. The stage therefore mends each corner-spacing marker in the routed
wires: the patch wire's line end runs on along its track until it is 2 nm
past the held shape's end (``eco_metal.py mend``). Only the patch net's wire
grows, by 3 to 5 nm, and the held net is untouched. The mended result is
spliced and checked again, and a marker that is no corner spacing, or one
where no patch wire has a corner, fails the mend. ``eco-patch-test`` adds
six cases for it (a good mend, a spacing marker, a marker away from the
wire, an unreadable line, an empty report and a missing one).

On release 1.1's rebuilt top in the build folder of runs/018 (the second
build below) the first routing round gave the same 22 markers as before, and the mend cleared all
of them::

    eco_metal: rule check of 50 windows: 22 markers on patch nets
    eco_metal: mended net2638 on M2: shape 75590 74358 75595 74376 runs on to 75585
    eco_metal: mended g_col[1].u_seq/_0959_ on M2: shape 162095 69300 162100 69318 runs on to 162105
    eco_metal: 22 patch wires extended, wrote .../metal/mended.json
    eco_metal: rule check of 50 windows: 0 markers on patch nets
    eco-metal: done in 622 s

The frozen check and the new V1 vias
------------------------------------

The whole sign-off of that build passed 30 checks, ``routing`` (6 of 6) and
``drc`` (3 of 3) among them, and failed ``frozen`` on M1::

    FAIL  frozen       10 of 11 items passed, 64 s
            fail layer/M1: 50 changes: clknet_4_1__leaf_lclk_d4_col3 (VIA12 new at 421.029 70.785), ...

``[frozen] layers`` had held M1 since the commit after the first ECO build,
which had frozen only M8, V8 and M9, so this was the first sign-off with M1
in the list. Each of the 50 patch nets lands on a spare's or the read path's
M1 pin through a new V1 via, and the check counts a via as a change on its
bottom layer. The via's M1 enclosure lies inside the pin, so the M1 mask
stays as it was (``eco-masks``). The configuration now lists the 50 patch
nets under ``except`` with that reason, so M1 stays frozen for every other
net and for the rails. The check then passed 12 of 12 items
(``layer/M1: frozen.except allows 50 changes``).

Surviving mutants
-----------------

The release 1.1 draw left three control mutants, and release 1.2's draw the
same three. The release 1.2 bench (``eco/tb.diff``, commit 799d6b6, after
the clean run's commit) now catches the aligner's seen flag
(``link_align.sv:126``). With the flag inverted, a lane that has confirmed
its marker once never checks it again and never loses lock. ``skew`` now
trains every link twice with the marker of each lane but one held lane sent
1 to 15 bits late, takes the late copies away while the held lane keeps the
sequencer in LOCK, and then wants a first-attempt training and the true
offset, word delay and select in every LANE register. The mutant reads::

    link 2: STATUS after a first training reads 2006, expected 1006 under mask 34ff

The same mutation placed by hand on each of the 80 lanes failed ``skew``
each time. A scratch probe of the RTL (not part of the bench) showed, at
seed 2, that every moved lane had locked on its copy before the move and on
the true marker before the release.

The other two change no output in functional mode, so no test was written:

- ``top_rxbuf.sv:154`` (``next_ready`` stuck at 1 in the read enable) adds
  reads on ``lclk_d2`` edges where the read row is not sampled. The hold
  register loads only on a fresh first-half read, and the switch data only
  on a taken beat, which needs the second half. Both are equal in every
  cycle with ``scan_en`` low. With ``scan_en`` high the clock gates run
  free and the switch data can differ, which is why the prover did not
  close it.
- ``link_dbi.sv:120`` (bit 1 of the settle count's decrement inverted)
  counts 8, 5, 6, 7, 4, 1, 2, 3, 0 from its load value, eight steps with no
  early zero, so ``settle_q != 0``, its only use, is the same. A search of
  both counters from reset, with and without reloads, found no state where
  one is zero and the other is not.

.. list-table::
   :header-rows: 1

   * - Draw of ``lrx_top_eco``
     - Bench of the clean run
     - Bench of 799d6b6
   * - All modules
     - 30 of 30
     - 30 of 30
   * - Control
     - 17 of 20
     - 18 of 20
   * - Twelve runs together
     - 14.5 s
     - 16.8 s

The bench of 799d6b6 passed ``bench`` (20 of 20) and ``gatesim`` (24 of 24)
on the second build's changed top, and ``mutants`` and ``coverage`` (lines
99.7%, branches 98.5%) in a run of its own. The clean run below used the
earlier bench.

The clean run
-------------

This run is ``make signoff`` of commit 5fc2bd5 from a clean checkout with an
empty build folder, at the pinned thread counts (8 for the partition, 4 for
the top, 8 for the top's detailed routing, ECO rounds and the patch's
routing). Every step passed after 3 h 39 min, the clock-phase simulation on
the final netlists and the bench runs below running beside it. The commit is
release 1.2.

The base came out as release 1.1 to the last byte::

    base_digests: lrx_top/final/6_final.odb: same, 71d2113a9a91d120b810c10e4f2991d95510e8b2033e78123eb87ab72f3724e0
    base_digests: lrx_top/final/6_final.gds: same in the layout and all 240 cells
    base_digests: PASS

The patch's routing met the same 22 markers as the second build, and the
mend cleared them. The ECO database, DEF and netlist equal the second
build's byte for byte. The changed top's whole sign-off::

    PASS  frozen       12 of 12 items passed, 51 s
            note: layer/M1: frozen.except allows 50 changes
    PASS  routing      6 of 6 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1810 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lrx_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``link-signoff``
     - SIGNOFF PASS, 28 passed; setup +21.4 ps, hold +7.5 ps, as in runs/018
   * - ``eco-base-check``
     - PASS, 8 files and 414 GDS cells equal to ``eco/base_digests.txt``
   * - ``eco-metal``, ``eco-final``
     - 585 s and 157 s; 22 corner-spacing markers in round 1, 22 line ends
       mended, 0 markers
   * - ``eco-signoff``
     - SIGNOFF PASS, 31 passed; 0 cells added, removed, moved or resized,
       50 nets rerouted
   * - ``flat-timing``
     - pass in both modes at SS and FF; func setup +59.2 ps at SS, hold
       +7.5 ps at FF
   * - ``clock-report``
     - 150 rows pass; ``lclk_d4`` at SS 620.5 ps insertion and 68.4 ps skew
       over 4,672 registers; lag margins 5.7, 4.7 and 4.8 ps at SS, TT and FF
   * - ``fourstate``, ``clkphase``
     - 73 of 73, 618 of 618, on the patched RTL
   * - ``scan-final``
     - 16 partition chains and 80 top chains pass
   * - ``level-report``
     - pass at both levels
   * - ``handoff``
     - 26 files, 543.8 MB
   * - ``eco-masks``
     - M2 to M7 and V1 to V6 differ, only in the top cell (12 cell layers);
       every base layer, M1, V7, M8, V8 and M9 equal
   * - tests on bad inputs
     - level report 7, spare list 21, base digests 8, patch stage 24, mask
       comparison 4, all passed

The gate-level runs of ``gatesim`` show the LINK_DOWN sequence on the
changed top's final netlist (``final/run.test=reset_phy,seed=7.seed1.log``)::

    [     832.7 ns] reset_phy: LINK_DOWN: set after a drop on link 1 under AUTO, back in RUN
    [    1942.7 ns] reset_phy: LINK_DOWN: set after a drop on edge W+1 of a CLEAR on link 1
    [    2372.7 ns] reset_phy: LINK_DOWN: clear after a drop on edge W of a CLEAR on link 1
    [    2672.7 ns] reset_phy: LINK_DOWN: cleared by a later CLEAR on link 1
    [    3122.7 ns] reset_phy: LINK_DOWN: set after a TRAIN on the edge of a drop on link 1
    [    3752.7 ns] reset_phy: LINK_DOWN: set after a STOP on the edge of a drop on link 1
    [    5292.7 ns] reset_phy: LINK_DOWN: set after a drop on link 2 with AUTO clear, left in IDLE
    BENCH PASS

The changed top's figures equal the rows recorded from the first ECO build
(runs/020): setup +18.97 ps at SS, hold +8.66 ps at FF, 127.14 mW,
319,664 um of wire and 31,691 timed endpoints.

Beside the run, on the second build's identical layout:

- ``make clkphase-netlist`` passed 680 checks at each of SS and FF (181,
  156 and 343 in the shift, minimum and short scenarios), 1 h 25 min.
- ``signoff run --only drc --seed 2`` passed on another 121 of the 605
  windows (1,104 s).
- The bench of 799d6b6 passed ``bench`` and ``gatesim``, with the new
  lock-loss rounds in the gate-level logs::

      [   45542.7 ns] skew: round 0: markers moved back after lock, 22 within their word and 54 into an earlier one, with lanes 2, 9, 16 and 3 held
      [   60202.7 ns] skew: round 1: markers moved back after lock, 21 within their word and 55 into an earlier one, with lanes 12, 19, 6 and 13 held

Not done
--------

- The deck ran on 121 of the die's 605 windows in each of the two draws.
  The router's rule check covers the whole die (``routing``), and the
  stage's own check covers a window around each patch net.
- The partition's views stay optimistic for hold at FF (runs/019), since
  the partition is frozen for this release.
- The LINK_DOWN flops are on no scan chain.
- The partition's own draw keeps the survivors of runs/004. The two left in
  the top's draw change no output in functional mode, as argued above.
