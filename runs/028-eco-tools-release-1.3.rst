Metal-ECO tools on release 1.3's first build
============================================

Release 1.3 has STATUS.LINK_DOWN in the RTL, so the metal-ECO tools, which
were built for release 1.2's patch on release 1.1's top, were retargeted at
release 1.3's layouts and put back into ``make signoff``. This record covers
their runs on the final files of release 1.3's first build (runs/027, the
top on the partition with two gearbox gates) and then on the release's
complete build (the partition gated by pairs of lanes and the top rebuilt on
it), each read through links to that build's stage folders. No stage of
either level was rebuilt.

Base and terms
--------------

Release 1.1's digests fail on this build, as they must (78 errors, every
file and most GDS cells). ``eco/base_digests.txt`` now holds the first
build's 8 files and 440 GDS cells (190 in the partition, 250 at the top),
and ``make eco-base-check`` passes on it::

    base_digests: lrx_top/final/6_final.odb: same, 0229a8ef4ed76596b844ea8d05686538a14e6a894e1655986444738137dad054
    base_digests: lrx_top/final/6_final.gds: same in the layout and all 250 cells
    base_digests: PASS

With the flag in the RTL there is no tie cell on STATUS bit 10, and the
sequencer's state has no net for RUN alone. ``eco_terms.py`` now finds the
read point by cutting each input on the flag's nets and probing it, and
takes the drop from a net that computes it or its inverse. In every column
the read point is ``g_col[n].u_cfg/_3981_/A2`` on ``g_col[n].seq_status[10]``,
the pin that release 1.1's tie cell held. Column 0 has only the inverse of
the drop (``_0916_``), so its copy takes the group's second inverter. The
script run on the changed top fails, since its read path no longer reads the
synthesized flag::

    eco_terms: error: column 0: 0 pins bring LINK_DOWN itself into STATUS bit 10, expected 1

Trial patch
-----------

The first routing of ``eco/trial.eco`` (41 nets, 17 spares) left one router
marker, and the rule check of the spliced result found 19 markers on patch
nets: 14 corner-spacing markers between patch and held nets, and 5 at one
place on M4 of ``g_col[0].u_seq/trial_down`` alone, a 63 nm jog between a
V3 and a V4 via::

    eco_metal:   Lef58SpacingEndOfLine: g_col[0].u_seq/trial_down at (84.5930, 69.7920) - (84.6130, 69.8160) on Layer M4
    eco_metal:   Metal Spacing: g_col[0].u_seq/trial_down at (84.5930, 69.7920) - (84.6130, 69.8160) on Layer M4

The mend takes only corner spacing, so the patch went to round 2, which
stopped at once: the markers on ``trial_down`` touch no held net, so there
is no held corner to put a square on::

    eco_metal: route FAIL (.../avoid.txt: no held shape has a corner at the marker M4 84593 69792 84613 69792 g_col[0].u_seq/trial_down)

The router's checker finds these markers in the stage's windows (each patch
net's extent and 1 um) and not in a 2 um window around the place. The
stage now blocks the place of a marker between patch nets alone on its
layer, half a wire width around it, for the rounds that follow. Round 2
then routed the column another way, and the mend cleared the two
corner-spacing markers that it left.

.. list-table::
   :header-rows: 1

   * - Round
     - Before the change
     - After the change
   * - 1, rule check of the spliced result
     - 19 markers (14 corner spacing, 5 on ``trial_down`` alone)
     - the same
   * - 2, route
     - failed, no held corner at the ``trial_down`` markers
     - 15 corner squares, 3 places blocked, 1 router marker
   * - 2, rule check
     -
     - 2 corner-spacing markers, both mended, then 0
   * - stage
     - failed after 648 s
     - passed after 1442 s

The comparison with the start passed (101,100 instances and 35,921 nets
outside the patch), with 41 patch nets rerouted, 202.7 um of wire added and
no antenna violation. ``make eco-masks`` found only the top cell changed, on
M2 to M7 and V1 to V6 (12 cell layers), and M1, V0, V7, M8, V8, M9, every
base layer and every cell below the top equal.

Steps on the first build
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``eco-base-check`` (script run directly)
     - PASS, 8 files and 440 GDS cells
     - 14 s
   * - ``eco-metal``, 4 routing threads
     - PASS, 2 rounds
     - 1,442 s
   * - ``eco-final``
     - done
     - 166 s
   * - ``eco-masks``
     - PASS, 12 cell layers of the top differ, all signal layers
     - 15 s
   * - ``spare-list-test``
     - 23 passed, 0 failed; the changed top lists 17 spares used
     - 30 s
   * - ``base-digests-test``
     - 8 passed, 0 failed
     - 58 s
   * - ``eco-patch-test``
     - 27 passed, 0 failed
     - 139 s
   * - ``mask-diff-test``
     - 4 passed, 0 failed (5 with the base-layer case added later)
     - 32 s
   * - ``eco-generate``
     - wrote both files again, equal to the committed ones
     - 35 s

The steps took about 32 minutes in all, most of it the patch's routing.
``eco-metal``, ``eco-final`` and ``eco-masks`` ran through make with
``eco-base-check`` marked as made (``make -o eco-base-check``), because the
first build's partition stages are older than the current partition sources
and ``RERUN_DRY=1 make eco-base-check`` named ``link-synth`` to
``link-final`` and ``top-synth`` as stages that would run. The top's
stages from its floorplan to ``top-final`` were all kept.

The spare list test now holds both lists to the grid, 32 groups of 12 in the
partition and 35 at the top, and fails on a wrong count (``21 passed, 1
failed`` with 33 groups asked of the partition).

Release build
-------------

``make eco-generate`` wrote ``eco/base_digests.txt`` and ``eco/trial.eco``
again from the complete build in 33 s. The top's synthesis is the same as
the first build's, so the patch takes the same groups, drops and read
points, with that build's reset nets and clock leaves. The spare list test's
own patch takes ``u_ring/ack_data[6]``'s leaf of that build
(``clknet_4_7__leaf_lclk_d4_col0``). The steps then ran through make, and
every stage from ``link-synth`` to ``top-final`` was kept::

    base_digests: lrx_top/final/6_final.gds: same in the layout and all 246 cells
    base_digests: PASS
    eco_metal: rule check of 41 windows: 14 markers on patch nets
    eco_metal: 14 patch wires extended, wrote .../metal/mended.json
    eco_metal: rule check of 41 windows: 0 markers on patch nets
    eco-metal: done in 513 s
    eco-final: done in 155 s
    mask_diff: PASS (12 cell layers differ)

All 14 markers were corner spacing, so the patch routed in one round and the
place block did not act. The comparison passed on 101,188 instances and
35,613 nets outside the patch, with 41 patch nets and 202.5 um of wire
added.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``eco-base-check``
     - PASS, 8 files and 434 GDS cells (188 in the partition, 246 at the top)
     - about 14 s
   * - ``eco-metal``, 4 routing threads
     - PASS, 1 round
     - 513 s
   * - ``eco-final``
     - done
     - 155 s
   * - ``eco-masks``
     - PASS, M2 to M7 and V1 to V6 of the top cell
     - about 17 s
   * - ``spare-list-test``
     - 23 passed, 0 failed; 17 spares used on the changed top
     - 30 s
   * - ``base-digests-test``
     - 8 passed, 0 failed
     - 59 s
   * - ``eco-patch-test``
     - 27 passed, 0 failed
     - 131 s
   * - ``mask-diff-test``
     - 5 passed, 0 failed
     - 47 s

The ECO steps of ``make signoff`` took about 16 minutes on this build. The
base check and the mask comparison ran inside one ``make eco-masks`` of
699 s, so their times are the remainder after the two stages.
Before the new digests were written, ``make eco-masks`` under
``RERUN_DRY=1`` compared the complete build's top with the first build's
changed top and failed on every changed cell, as it must.

Not run
-------

The patch's routing ran at 4 threads on this shared machine, where
``make signoff`` routes it at 8, and the router's result can differ with the
thread count. The steps ran one by one through make, not within a
``make signoff`` run. The trial had no whole sign-off
(``make eco-signoff``), no gate-level simulation and no equivalence check.
The block of a marker between patch nets alone acted only on the first
build, and no test on bad inputs covers it.
