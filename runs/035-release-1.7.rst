Release 1.7: the divider hold laid out, and the partition's power and slew
==========================================================================

Release 1.7 lays both levels out once from synthesis on the RTL of 803fc56,
which mends the divider hold of the top's reset controller, with every
earlier repair. The build ran from an empty build folder on this machine
(15 cores, 2.0 GHz): ``make link-views``, then ``make top-final``, then each
step of ``make signoff`` on its own, with the partition's and the top's
whole sign-off run with ``--record``.

The divider hold
----------------

With ``lrst_n`` asserted from time 0, ``hold_count`` in ``top_reset`` could
power up at 4 and never raise ``hold_q``, so the four column dividers kept
their power-up phases through the reset. ``hold_q`` now also rises for one
cycle in every four while the reset lasts, in the cycle before an
``lclk_d4`` edge, which leaves a divider in phase as it is. ``make powerup``
runs the bench's ``powerup`` test from deposited power-up states and random
starts.

.. list-table:: ``make powerup``
   :header-rows: 1

   * - Starts
     - RTL of 61f0699
     - RTL of 803fc56
   * - 5 deposited failing states
     - 5 fail
     - 5 pass
   * - random starts 1 to 100
     - 100 pass
     - 100 pass
   * - random starts 101 to 1000
     - 8 fail (136, 138, 148, 305, 375, 408, 652, 972)
     - 900 pass

The first error before the mend was "link 2: sw_clk is 0 with sw0_clk 1 just
after lclk rose" at 21.828 ns, followed by a D1 mismatch and ``sw_flush``
falling after D10. On this build's RTL, ``make powerup`` passed 105 of 105
again, and the top's bench (``bench-top``) passed 20 of 20 with ``powerup``
among its runs.

The partition's flow
--------------------

Three changes to the partition's flow, each aimed at one of release 1.6's
misses (runs/033):

- After the tree is built, the 519 leaf clock buffers (no buffer among
  their loads) are swapped from ``BUFx12f_ASAP7_75t_SL`` to
  ``BUFx6f_ASAP7_75t_SL``. ``make power-estimate`` at CTS read 14.269 mW
  against 15.630 mW with ``BUFx12f`` leaves, of which the clock buffers
  3.770 against 5.066 mW, with ``lclk`` at SS reaching its registers 168.8
  to 208.1 ps after the pin.
- ``link-eco`` lifts the case analysis on ``scan_en`` and ``test_mode`` and
  upsizes a buffer or inverter that drives 8 or more pins until its slowest
  pin is under 288 ps at SS, on the routed extraction. On this build it
  upsized one driver, the one of release 1.6's miss::

      eco: place2256 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, 57 pins, 243.7 ps of slew after

- The new stage ``link-trim`` runs on ``eco.odb`` and the ECO's extraction.
  It swaps the Vt of the BUF and HB cells on the data path of a capture bit
  under the setup floor (1 ps at SS) or the hold floor (15 ps at FF), one
  cell at a time, and then swaps a capture flop still under the setup floor
  to a faster Vt, whose setup time is shorter. No routing changes.

.. list-table:: Receive capture window on the routed partition (flow's timer, ps)
   :header-rows: 1

   * - Step
     - Worst setup at SS
     - Worst hold at FF
   * - routed (``link-route``)
     - -17.0
     - 12.0
   * - after the ECO's centring and reroute
     - -3.3
     - 12.1
   * - after 25 data-path Vt swaps
     - -0.4 (``cap_data[165]``)
     - 15.3
   * - after ``cap_data[165]`` to ``SDFHx1_ASAP7_75t_L``
     - +1.0
     - 15.3

The first ``link-eco`` of this build wrote ``eco.odb`` after extraction,
which drops the detailed router's patches, and the partition's sign-off then
failed ``routing`` (Min_Area on M2 to M5, 7,766 markers on M2), ``drc``
(V1.M2.EN.2, 10,576 markers in 36 windows) and ``lvs`` (8 shapes of the
database missing from the GDS). From 521b18f, ``link-eco`` writes its
database before it extracts, and the Vt trims moved to ``link-trim``. The
rebuilt ECO gave the same cells, and timing views equal byte for byte to the
first ones, so the top, begun on those views, was kept.

The partition's sign-off
------------------------

::

    SIGNOFF PASS lrx_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: The partition's sign-off (``signoff run signoff/lrx_link.toml -j 6 --record``)
   :header-rows: 1

   * - Figure
     - Release 1.6 (runs/033)
     - Release 1.7
   * - setup at SS, func
     - -2.6 ps (``phy_rxd[45]``)
     - +1.0 ps (``phy_rxd[81]`` into ``cap_data[81]``)
   * - hold at FF
     - +6.5 ps
     - +6.4 ps
   * - worst slew at SS
     - 0.349 ns on 57 scan-enable pins
     - 0.290 ns (``u_gear/_1312_/A1``)
   * - ``power_mw`` at the workload, TT
     - 15.81 mW
     - 14.415 mW (clock 3.83, sequential 6.76, combinational 3.82)
   * - cell area
     - 4,771.5 um2
     - 4,712.7 um2
   * - IR drop
     -
     - 0.33%
   * - gatesim
     - 24 of 24
     - 24 of 24, from seed1, seed2, seed3 and ones
   * - mutants, control
     -
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     -
     - 99.5% and 99.1%

The two mutant survivors are those of runs/033 (``lrx_rstsync.sv:19`` and
``link_csr.sv:157``), listed in the README's weaknesses.

The top
-------

``make top-final`` laid the top out from its floorplan on the partition's
views in 3 h 8 min (``top-cts`` 1,655 s, ``top-route`` 1,555 s at 12
threads, ``top-eco`` 4,860 s in its three rounds, the rest at 8 threads).
The partition took 1 h 50 min to ``link-final`` from an empty folder, and
the views 10 min more. The flow's own report of the final top, on its
extraction at SS alone: setup +18.7 ps (``lclk``), 38,571 um2 of cells at 69% utilization, SLVT 16.7% of the
standard cells. The top's ECO added 96 hold buffers (16 scan chain heads at
6 each) and 29 slew buffers in its first hold round.

The top's whole sign-off (``signoff run signoff/lrx_top.toml --out
build/signoff/lrx_top -j 14 --record``, after the partition's run) was
stopped after 36 minutes, at the end of the session's time, with
``mutants``, ``levels``, ``goals`` and ``record`` still running or
not begun. The checks that had ended::

    PASS  bench        20 of 20 items passed, 548 s
    PASS  electrical   13 of 13 items passed, 597 s
    PASS  slack        36 of 36 items passed, 604 s
    PASS  crossings    11 of 11 items passed, 617 s
    PASS  routing      6 of 6 items passed, 744 s
    PASS  coverage     3 of 3 items passed, 756 s
    PASS  power        8 of 8 items passed, 775 s
            note: each lrx_link counts with the 14.41 mW of its own run
    FAIL  gatesim      24 of 25 items passed, 792 s
            fail pending/final/*: nothing fails under the pending row lrx_top:gatesim:final/*: remove the row
    PASS  lvs          7 of 7 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  clocks       16 of 16 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2117 s

with lock, placement, size, grid, structure, design, macros, equiv,
parasitics, corners, rtl, exceptions, constrained and sdc passed as well. Every
gate-level run of the top passed on the final netlist from every random
start, the cause of release 1.6's failures being gone with the divider hold
mend, so the ``gatesim`` row of ``tb/pending`` is removed. The run ended
before its figures were printed, so the top's ``power_mw``, slacks and die
area are not recorded, and runs/signoff.csv keeps release 1.6's top.

Other steps
-----------

On the RTL of this build: ``make fourstate`` 73 of 73, ``make clkphase``
618 of 618, ``make clkrace`` 31 of 31, ``make powerup`` 105 of 105, ``make
equiv`` 8 of 8, ``make bench-depths`` 5 of 5 depths. ``make
scan-final-link`` shifted all 16 partition chains of the final netlist.

On the final netlists: ``make scan-final`` shifted all 16 partition chains
and all 80 top chains. ``signoff run signoff/lrx_link.toml --only drc
--seed N`` passed for seeds 2, 3 and 4 (723, 781 and 780 s). The partition's
half of ``make level-report`` passed: SLVT 20.2% of cells (limit 32%),
cell utilization 66.2%, IR drop 0.326%.

Not run
-------

- The end of the top's whole sign-off (``mutants``,
  ``levels``, ``goals``, ``record``), and so its verdict.
- ``make flat-timing``, ``make clock-report``, ``make view-flat``, ``make
  clkphase-netlist``, the top's half of ``make level-report``, ``make
  handoff``, ``make level-report-test``, the top's DRC seeds and ``make
  power-breakdown``, which read the top's sign-off folder.
- ``make signoff`` as one command, and CI on this commit.
