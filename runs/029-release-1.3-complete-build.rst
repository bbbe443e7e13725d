Release 1.3, complete build
===========================

The complete build of release 1.3 takes the partition gated by pairs of
lanes (43bd12d, runs/027) and the top built on it through their whole
sign-off runs and the project's checks. The partition's stages are those of
the 43bd12d build, which the stage runner kept because no input of theirs
changed since. The top was built from synthesis at 7e1f55d, on views whose
slew and clock-lag tables ``make pin-slews`` had read from release 1.3's
first top (runs/027) with this partition's views. The figures were then
recorded with ``signoff run --only placement,slack,power,routing,record
--record`` at both levels (7e1f55d and 4ddea77), and the metal-ECO tools
were retargeted at this build (runs/028).

Partition
---------

With the new record the partition's whole sign-off passes::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lrx_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of runs/027's second build: 14.716 mW at the
workload, setup +22.2 ps at SS and hold +3.7 ps at FF, 23,580 synthesized
cells and 4,623.8 um2 of cell area. Scan shift passes through its 16
chains on the final netlist.

Top
---

The top's tree put the four partitions' ``lclk`` pins at 292.0 to 306.3 ps
at SS (flow estimate), as on the first build, while the partition's own
``lclk`` leaves now come 180.0 to 256.8 ps after its pin instead of 221.9
to 303.5 ps. The ECO's last round left the PHY outputs at 16.4 ps of setup
at SS with no delay buffer ahead of the top's ``lclk`` registers.

The top's whole sign-off::

    PASS  mutants      2 of 2 items passed, 2047 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row lrx_top:levels: remove the row
    PASS  goals        4 of 4 items passed, 0 s
    OPEN  record       16 of 17 items passed, 0 s
            fail power_mw: 116.44, recorded as 127.14 (within 2.54) [open: ...]
    SIGNOFF FAIL lrx_top (not signed off): 28 passed; failed: levels; open: record; ...

``levels`` failed only on its pending row, which the partition's PASS made
void, and ``record`` only on ``power_mw``, which was then recorded. Both
rows left ``tb/pending``. The clean ``make signoff`` is the run that shows
both levels passing together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/021)
     - First build (runs/027)
     - Complete build
   * - ``power_mw`` (mW)
     - 127.14
     - 114.87
     - 116.44
   * - partitions / SRAMs (estimate) / the top's own cells (mW)
     - 69.45 / 50.90 / 6.79
     - 57.26 / 50.89 / 6.72
     - 58.86 / 50.89 / 6.69
   * - setup at SS, hold at FF, through the views (ps)
     - +19.0, +8.7
     - +20.5, +10.7
     - +16.6, +9.8
   * - flat timing, setup at SS and hold at FF (ps)
     - +59.2, +7.5
     - +40.0, +2.6
     - +53.0, +3.7
   * - IR drop (VDD, estimate)
     - 1.67%
     - 1.38%
     - 1.42%
   * - ``lclk`` insertion and skew at SS, clock report (ps)
     - 576.1, 93.1
     - 669.7, 102.6 (fail)
     - 614.7, 92.8 (insertion fails)
   * - narrowest divided-clock lag margin at SS
     - 5.7 ps
     - ``u_link0`` ``lclk_d4`` in shift at 82.3 ps against 85 ps (fail)
     - ``u_link0`` ``lclk_d4`` in shift at 78.3 ps against 85 ps (fail)
   * - cell area (um2), wire (um)
     - 4,678.3, 319,664
     - 4,698, not recorded
     - 4,661.9, 317,687

Flat timing passes in both modes at SS and FF. Its worst setup is the
``phy0_train`` output at SS (+53.0 ps), and its worst hold a scan input of
each partition's elastic buffer at FF (+3.7 ps, ``g_entry[7].word_q[53]``),
the partition's own worst hold. The ``phy<n>_rxd`` capture reads +66.0 ps
of setup at SS and +17.6 ps of hold at SS (+23.8 ps at FF) from the top's
ports. All 80 of the top's chains shift end to end on its final netlist.

The clock report
----------------

The clock report fails three targets of doc/plan.rst, each at the same
places in both modes::

    func   SS      insertion lclk         595     614.7     FAIL    from lclk, latest u_link0/u_deskew/g_entry[1].g_group[0].word_q[39]$_DFF_P_/CLK
    func   SS      skew rxclk0            80      89.8      FAIL    1605 registers at u_link0, 229.1 to 319.0 ps, latest u_link0/u_ebuf/g_entry[7].word_q[13]$_DFF_P_/CLK
    shift  SS      lag lclk_d2 u_link0    85-117  80.3      FAIL    at the pins, lclk 335.4 ps, lclk_d2 415.7 ps
    shift  SS      lag lclk_d4 u_link0    85-117  78.3      FAIL    at the pins, lclk 335.4 ps, lclk_d4 413.7 ps
    shift  FF      lag lclk_d4 u_link0    46-66   40.6      FAIL    at the pins, lclk 239.7 ps, lclk_d4 280.4 ps
    shift  TT      lag lclk_d4 u_link0    60-84   54.5      FAIL    at the pins, lclk 272.7 ps, lclk_d4 327.2 ps

The gearbox's late branch of runs/027 is gone (``lclk`` skew 92.8 ps against
102.6), but the insertion still misses by 19.7 ps, and the shift lag of
``u_link0`` misses at every corner as on the first build. These figures
were read from the reports and logs:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Release 1.2 (runs/021)
     - Complete build
   * - top's ``lclk`` at the partition pins, global route after the trims (flow)
     - 290.0 to 299.8 ps
     - 286.5 to 309.5 ps
   * - the same after detailed routing (flow)
     - 306.0 to 311.5 ps
     - 323.3 to 338.5 ps
   * - the same, flat, clock report
     - 301.0 to 316.6 ps
     - 329.4 to 335.4 ps
   * - latest ``lclk`` leaf inside the partition, flat
     - 259.5 ps (``u_link3/u_xbar``)
     - 279.3 ps (``u_link0/u_deskew``)
   * - partition's ``rxclk`` arrivals, its own flow
     - 210.7 to 264.0 ps (53.3 ps of skew)
     - 191.5 to 270.3 ps (78.8 ps)

The insertion is 38.6 ps more than release 1.2's. The top's clock gets
29 to 39 ps later at the partition pins from global to detailed routing,
against 12 to 17 ps in release 1.2, with the trunk nets as long as
release 1.2's and on the same layers, so the routed clock is about 20 ps
later than the estimate on which the tree and the lag trims were set.
Timed alone in ``sta`` with its sign-off parasitics at SS and the SDC's
drive, the partition's latest ``lclk`` leaf moved only from 276.0 ps
(``u_xbar/delay[59]``) to 281.7 ps (``u_deskew/g_entry[1].g_group[0]``),
and reading the SEQ Liberty without the clock gates' enable condition, as
the clock report does, gives the same 281.7 ps. So most of the increase
lies at the top or at the boundary, and where exactly was not found.

At ``u_link0`` the divided clocks lag ``lclk`` 21 to 25 ps less in shift
than in func at SS, against 6 to 11 ps in release 1.2 and 4 to 11 ps at
the other copies. The ECO's lag step found the copy 17.0 ps outside its
windows, predicted 0.6 ps of margin with one ``lclk_d2`` trim buffer, and
read less after it::

    lrx_top: u_link0 lags: slow func lclk_d2 93.2, slow func lclk_d4 95.6, slow shift lclk_d2 68.0, slow shift lclk_d4 74.4, ...
    lrx_top: u_link0: trim buffers and pin driver flavour lclk 0 SL, lclk_d2 1 SL, lclk_d4 0 R, margin to the lag windows 0.6 ps (-17.0 ps untrimmed)
    lrx_top: u_link0 lags: slow func lclk_d2 107.7, slow func lclk_d4 104.0, slow shift lclk_d2 82.7, slow shift lclk_d4 82.8, ...

A spread of 21 to 25 ps leaves the 32 ps window at SS little room for the
shifts that routing and extraction bring, so the spread itself has to come
down.

The ``rxclk`` skew is the partition's own. The tree stage's capture spine
stops adding delay buffers once its mean is within half a step of the
205 ps target, and this build stopped below it::

    cts: rxclk_capture 176 registers, 3 delay buffers, mean 196.4 ps, target 205.0 ps

Release 1.2's took four buffers (mean 213.7 ps), so the capture flops now
start at 191.5 ps against 210.7, while the write side ends at 270.3 ps
(264.0). The partition's flow checks no 80 ps limit on ``rxclk``, and its
own summary reads 78.8 ps of skew. None of the three misses was mended in
this build.

``make view-flat`` passes on this build, the views' tables being those of
7e1f55d::

    view_flat: PASS, 57 figures of 52 rows within at most 2 ps optimistic and 10 ps pessimistic

The most optimistic figure is ``phy0_rxd[11]`` into ``u_link0`` at SS
(+0.67 ps), and the most pessimistic the hold of ``scan_in[1]`` into
``u_link0`` at FF (8.60 ps). The top's worst setup at SS reads +16.61 ps
through the views and +18.78 ps flat with the same reference registers
(``phy0_train``).

The level report passes at both levels: SLVT 18.2% of the partition's
cells and 16.3% of the top's, IR drop 0.45% in the partition and 1.42%
(VDD) and 1.04% (VSS) at the top. The level report's own test passes 7 of
7. ``make handoff`` wrote all 26 files from these layouts. The release
picture (``make release-picture``, runs/lrx_top_r13_final.png) frames the
12 deskew and 16 gearbox gates in each copy, the top's 20 clock gates and
its 455 spare cells.

The top's power by unit, from ``scripts/power_breakdown.py`` on this
build's sign-off files, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 (runs/022)
     - Complete build
   * - partitions ``u_link0`` to ``u_link3``
     - 4 × 17.363
     - 4 × 14.716
   * - SRAMs, four columns (estimate)
     - 50.897
     - 50.894
   * - switch ports
     - 1.202
     - 1.181
   * - receive buffers, four columns
     - 1.470
     - 1.471
   * - sequencers, configuration, ring node, reset
     - 0.346
     - 0.348
   * - dividers and clock muxes
     - 0.071
     - 0.070
   * - port buffers
     - 1.462
     - 1.330
   * - clock tree, all top clocks
     - 2.239
     - 2.285
   * - total
     - 127.141
     - 116.444

Slews of this top
-----------------

The views' tables were read from the first top. ``make pin-slews`` on
this top (in a scratch copy, so that no stage input changed) moves the
partition's data and clock pins by at most 4.8 ps (``lclk_d2`` at SS) and
the clock-pin lags by at most 0.10 ps, and the quasi-static ``scan_in``,
``scan_en`` and configuration pins by up to 120 ps. The views were not
written again from these tables, because that would rebuild the top. The
next build of either level is to take them.

Clock phases on the final netlists and DRC draws
------------------------------------------------

``make clkphase-netlist`` and sign-off's ``drc`` with seeds 2, 3 and 4
(each with its own ``--out``) ran on this build, whose final files
``eco/base_digests.txt`` holds, so that a clean run's ``eco-base-check``
shows whether they count for it. The clock-phase simulation with SDF from
sign-off's parasitics passed every check at both corners, in 1 h 31 min::

    clkphase-netlist SS shift: 181 passed, 0 failed, 0 SDF errors
    clkphase-netlist SS minimum: 156 passed, 0 failed, 0 SDF errors
    clkphase-netlist SS short: 343 passed, 0 failed, 0 SDF errors
    clkphase-netlist FF shift: 181 passed, 0 failed, 0 SDF errors
    clkphase-netlist FF minimum: 156 passed, 0 failed, 0 SDF errors
    clkphase-netlist FF short: 343 passed, 0 failed, 0 SDF errors
    clkphase-netlist: PASS

Each DRC draw passed (3 of 3 items, 1,094 s, 1,263 s and 1,162 s), on 121
of the die's 605 windows each, as the whole run's draw did.

Not run
-------

The clean ``make signoff`` from an empty build folder has not run on
release 1.3. The top's whole sign-off was not run again after the record.
