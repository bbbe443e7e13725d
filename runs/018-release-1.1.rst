Release 1.1: spare cells, an exact rebuild and the clean sign-off of 756b2e2
============================================================================

This run is ``make signoff`` of commit 756b2e2 from a clean checkout with an
empty build folder, at 8 threads for the partition and 4 for the top (8 for
the top's detailed routing and ECO rounds). Both levels gave SIGNOFF PASS (28
and 30 checks) and every step of the target passed after 4 h 57 min. The
commit is release 1.1. It adds spare cells to both levels, removes the two causes that made
two builds of one commit differ, gives the top's ECO a finer step for the
divided clocks' lag, and delays the partition's scan inputs for a hold miss
that the spares brought up. A second build of the same commit, run beside
it, gave the same final databases at both levels.

An exact rebuild
----------------

The partitions of runs/016 and runs/017 were built from identical inputs and
came out different (setup +16.1 against +19.2 ps at SS). The new script
``scripts/compare_builds.sh`` compares two build folders stage by stage: each
stage database byte for byte, and where two differ, as DEF and again without
the routers' pin access points, then the final netlist, DEF and SPEF. On the
two builds it gave:

.. code-block:: text

   compare: lrx_link/place same
   compare: lrx_link/cts differs, 4 lines of lrx_link_cts.a.def differ; first of them:
       <     - rxclk_match_103_14 BUFx4f_ASAP7_75t_L + PLACED ( 18252 2160 ) N ;
       >     - rxclk_match_103_14 BUFx4f_ASAP7_75t_L + PLACED ( 18252 2160 ) FN ;
       <     - rxclk_match_13_11 BUFx4f_ASAP7_75t_L + PLACED ( 77814 7020 ) FN ;
       >     - rxclk_match_13_11 BUFx4f_ASAP7_75t_L + PLACED ( 77814 7020 ) N ;
   compare: lrx_link/groute differs, 384 lines of lrx_link_groute.a.def differ; first of them:
   compare: 8 same, 0 differ only in pin access points, 8 differ, 1 missing
   compare: FAIL

Every stage through placement was equal, and the tree stage's logs were equal
line for line, ``[INFO DPL-0020] Mirrored 13793 instances`` included. Only two
matching-delay buffers in the capture band had opposite orientations, and the
routes that followed diverged from them. The tree stage ended with
``optimize_mirroring``. Its source collects the nets in a map keyed by the
net's address, sorts them by length with an unstable sort, and tries the cells
on the nets' edges in that order. Each flip moves the boxes of the nets that
follow, so nets of equal length visited in another order flip other cells. The
addresses differ from one run to the next at any thread count. Which of the
two layouts a build gets is chance, and the fresh build of 66c59c2 happened to
match runs/016.

``mirror_cells`` (``flow/scripts/common.tcl``) replaces it in the partition's
placement and tree stages and in the top's tree stage. It visits the movable
cells in name order, leaves out nets of more than 100 pins, and keeps a flip
only where the half-perimeter of the cell's nets gets shorter.

Two builds of the partition were then run side by side in two checkouts
of commit 3f03f30, which has ``mirror_cells``, from synthesis through the ECO.
Every database through the tree stage was equal. The global route, detailed
route and ECO databases had equal DEFs, guides and access point places, yet
differed in a region of 1.4 MB. With the access points removed the two
databases of each stage were equal byte for byte, so the difference lies in
the access points alone, which pin access makes in threads. The final
stages of both levels now drop the access points before they write
``6_final.odb``, because the sign-off and the hand-off do not read them and a
later router run makes them again. The final stage was then run in both
checkouts at d783428, which drops them:

.. code-block:: text

   compare: lrx_link/cts same
   compare: lrx_link/groute differs only in its pin access points
   compare: lrx_link/route differs only in its pin access points
   compare: lrx_link/eco differs only in its pin access points
   compare: lrx_link/final/6_final.odb same
   compare: lrx_link/final/6_final.v same
   compare: lrx_link/final/6_final.def same
   compare: lrx_link/final/6_final.spef same
   compare: 14 same, 3 differ only in pin access points, 0 differ, 0 missing
   compare: PASS

Spare cells
-----------

The new spares stage of each level runs on the placed and repaired layout,
before the tree. It lays the groups of the mix in doc/plan.rst on a
grid over the regions it finds in the database, legalizes them and holds
them FIRM:

.. code-block:: text

   spares: 416 spare and tie cells in 32 groups
   spares: 32 groups; every one of 6021 registers lies within 15.8 um (Manhattan) of a group
   lrx_top: spare regions: strip 2.16 66.15 540.324 105.03, west 2.16 3.24 17.496 64.53
   lrx_top: 455 spare and tie cells in 35 groups
   lrx_top: 35 groups; every one of 5399 registers lies within 26.3 um (Manhattan) of a group

Every sign-off check took the spares as they are, the tied ``SDFHx1`` flop
included, with no entry in either configuration: ``equiv``, ``rtl``,
``structure``, ``gatesim``, ``clocks`` and ``constrained`` passed at both
levels. ``scripts/spare_list.py`` writes each level's list into the hand-off
and checks every group against the mix, its tie net, its open outputs and
its placement status. Its test (``make spare-list-test``, 13 cases) is a
step of ``make signoff``.

A partition hold miss at a scan input
-------------------------------------

The first clean build with spares (d783428) failed the partition's sign-off
on one path:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 109 s
         fail hold/func/FF: -0.002103 ns (at least 0), scan_in[13] to u_ebuf/g_entry[6].word_q[90]$_DFF_P_/SI; 1 of 11995 endpoints miss, by 0.002103 ns in all

Sign-off times the scan inputs from a reference register that it picks by
arrival (``u_ebuf/g_entry[2].word_q[115]`` here, its clock at 121.6 ps), with
OCV and without common-path credit, against the capture flop's clock at
148.5 ps. The flow had repaired the path to its 10 ps hold margin on its own
timing. In runs/017 the same kind of path, a scan input in ``u_xbar``, had
passed by 4.9 ps, so the spares only moved it over the edge. The partition's
ECO now puts two ``BUFx2`` ahead of the first flop of each of the 16 chains
(32 buffers). These ports have no setup check in func and about 5 ns in
shift. That build was stopped, and the clean run below was started again at
756b2e2.

Two builds of the release commit
--------------------------------

The clean run's build was compared with a second build of 756b2e2 made
beside it on the same machine, in another checkout, at the same thread
counts. In that checkout the partition's stages from synthesis through the
detailed route had been run at 3f03f30 and kept, since their stamps showed
the same file contents at 756b2e2, and everything from the partition's ECO
on ran at 756b2e2. Every stage database of both levels, the final netlists,
DEFs and SPEFs, and the final GDS of both levels were equal (the GDS compared
cell by cell, since their headers hold the time of writing):

.. code-block:: text

   compare: lrx_link/final/6_final.odb same
   compare: lrx_top/eco same
   compare: lrx_top/final/6_final.odb same
   compare: lrx_top/final/6_final.v same
   compare: lrx_top/final/6_final.gds same in every cell and shape
   compare: 40 same, 0 differ only in pin access points, 0 differ, 0 missing
   compare: PASS

The partition's timing views and sign-off's parasitics were equal too, the
SPEF's date line aside. Both builds ran on one machine, so a second machine
was not tried. In this pair even the intermediate databases had equal access
points, so their order varies only from time to time.

The divided clocks' lag
-----------------------

Round 0 of the top's ECO can now swap a pin driver (``BUFx16f_ASAP7_75t_SL``)
to LVT or RVT in place, besides adding trim buffers. The swap keeps the
footprint and the pins, so no net is routed again. The steps were measured
per column on the routed top of runs/017, one flavour at a time in all four
columns, with the four scan sessions that the ECO runs: 3.6 (L) and 10.1 ps
(R) for ``lclk``, 6.7 to 8.2 and 18.8 to 23.8 ps for ``lclk_d2``, and 3.0 to
6.6 and 8.5 to 18.5 ps for ``lclk_d4`` at SS, about a third of that at FF.
Func and shift moved alike within 0.03 ps, and a swap moved no other pin.
The round also weighs TT, which it estimates as 0.389 SS + 0.589 FF, a fit
to the 16 flat lags of runs/017 within 0.2 ps. In this run it chose:

.. code-block:: text

   u_link0: trim buffers and pin driver flavour lclk 0 SL, lclk_d2 0 L, lclk_d4 0 SL, margin to the lag windows 5.8 ps (3.8 ps untrimmed)
   u_link1: trim buffers and pin driver flavour lclk 0 R, lclk_d2 0 L, lclk_d4 0 SL, margin to the lag windows 7.0 ps (4.7 ps untrimmed)
   u_link2: trim buffers and pin driver flavour lclk 0 SL, lclk_d2 0 SL, lclk_d4 0 SL, margin to the lag windows 5.3 ps (5.3 ps untrimmed)
   u_link3: trim buffers and pin driver flavour lclk 1 SL, lclk_d2 0 SL, lclk_d4 1 SL, margin to the lag windows 5.9 ps (-7.7 ps untrimmed)

The scan after the round read every lag within 0.9 ps of its prediction.
The narrowest margins that the clock script read on the final layouts:

.. list-table::
   :header-rows: 1

   * - Corner, both modes
     - runs/017
     - fresh build of 66c59c2 (as reported)
     - this run
   * - SS
     - 4.3 ps
     - 2.8 ps
     - 5.7 ps (``u_link2`` ``lclk_d2``, func)
   * - TT
     - 2.8 ps
     - 1.9 ps
     - 4.7 ps (``u_link2`` ``lclk_d2``, func)
   * - FF
     - 2.4 ps
     - 1.8 ps
     - 4.8 ps (``u_link2`` ``lclk_d2``, func)

Two builds of one commit now give the same lags, so the rebuild spread that
these margins must cover is zero. ``u_link2`` took nothing, since no choice
added 2 ps to its 5.3 ps. The runs/017 figures are from its own clock report;
those of the fresh build are the ones reported for it, since that build was
not kept here.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/017 (0bcb53c)
     - this run (756b2e2)
   * - Partition sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Partition setup / hold (sign-off)
     - +19.2 / +4.9 ps
     - +21.4 (``phy_rxd`` capture, SS) / +7.5 ps (``u_align`` into ``u_deskew``, FF)
   * - Partition cell area, placed cells, power
     - 4,701 um2, 32,399, 17.30 mW
     - 4,756 um2, 32,890, 17.36 mW
   * - Partition IR drop, VDD / VSS
     - 0.36% / 0.36%
     - 0.47% / 0.41%
   * - Top sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Top setup / hold (sign-off)
     - +22.2 / +10.8 ps
     - +19.0 (``phy3_lane_off[20]`` from ``u_link3``, func SS) / +8.7 ps (into ``g_col[1].u_rxbuf``, FF)
   * - Top cell area, placed cells, power
     - 4,636 um2, 32,338, 126.9 mW
     - 4,678 um2, 32,684, 127.1 mW
   * - Top IR drop, VDD / VSS
     - 1.67% / 1.22%
     - 1.67% / 1.22%
   * - Flat setup / hold, worst of both modes
     - +18.6 / +4.9 ps
     - +59.1 (``phy3_lane_off[20]``, func SS) / +7.5 ps (a scan input in ``u_link1/u_deskew``, FF)
   * - ``phy<n>_rxd`` setup at SS / hold at FF, from the top's ports
     - +65.7 / +30.7 ps
     - +65.9 / +36.1 ps
   * - lclk insertion / skew at SS
     - 586.2 / 94.1 ps
     - 576.1 / 93.1 ps
   * - lclk_d2, lclk_d4 insertion at SS (func)
     - 615.6, 625.8 ps
     - 602.1, 620.6 ps
   * - rxclk skew at SS
     - 61.3 ps
     - 62.7 ps
   * - lclk to lclk_d2 / lclk_d4 pairs, func SS
     - 52.5 / 60.1 ps
     - 71.4 / 66.6 ps
   * - Divided clocks' lag at the partition pins, SS / TT / FF
     - 96.4 to 112.7, 66.8 to 81.2, 49.8 to 63.6 ps
     - 95.5 to 111.3, 69.3 to 79.3, 52.2 to 61.2 ps
   * - Clock report
     - PASS
     - PASS, 150 rows

The other steps passed: four-state 73 of 73, clock-phase on RTL 618 of 618,
scan shift 16 partition chains and 80 top chains, the level report of both
levels, the hand-off's 26 files, the level report's own test (7 of 7) and
the spare list's test (13 of 13). Each level's ``record`` check passed
against the figures of runs/017. The figures were then recorded from this
build with ``signoff run --only placement,slack,power,routing,record
--record`` at both levels.

Clock phases on the final netlists
----------------------------------

``make clkphase-netlist`` ran in the second build of 756b2e2, whose final
netlists of both levels and sign-off parasitics at SS and FF equal those of
the clean run (the SPEFs apart from their date line). It passed every check
at both corners, in 2 h 23 min beside the two builds:

.. code-block:: text

   clkphase-netlist: SS shift 181 passed, 0 failed; SS minimum 156 passed, 0 failed; SS short 343 passed, 0 failed; FF shift 181 passed, 0 failed; FF minimum 156 passed, 0 failed; FF short 343 passed, 0 failed;
   clkphase-netlist: PASS

Not run or not checked
----------------------

- The two builds ran on one machine. A second machine was not available.
- The steps of the trims and driver swaps come from the routed top of
  runs/017, and the ECO's TT lag is a fit to that build's flat lags. The
  clock script times TT itself on the final layouts.
- Flat timing reads the top's worst setup path, ``phy3_lane_off[20]`` from
  ``u_link3``, at +59.1 ps where sign-off reads +19.0 ps through the
  partition's timing view. The difference was not traced.
- The spare flop takes no scan chain, and no ECO with the spares was tried.
