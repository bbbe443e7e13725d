Top closure: RTL naming, scan synchronizer, column gates and a two-round ECO
============================================================================

This run rebuilt the partition against a wider window for the divided
clocks' lag, and the top from synthesis with four changes: packed registers
in two top modules (for the ``rtl`` check), the reset synchronizer ahead of
the divider hold kept off the scan chains, the column clock gates on roots
of their own, and a hold and slew ECO in two rounds. The flow is that of
commit e3366a1; the figures below come from its whole sign-off runs and
from the project's scripts on both final layouts.

The rtl check
-------------

Sign-off's ``rtl`` check of runs/013 failed on 182 registers and 122
partition inputs::

    registers: 182 of 4969 registers' next states differ from the RTL:
      g_col[0].u_seq.folded_q[1][0], g_col[0].u_seq.folded_q[1][1], ...
    400 registers of the RTL have no partner: g_col[2].seq_status[6], ...
    422 registers of the final netlist have no partner:
      g_col[0].u_cfg.cfg_delay[0], ...

The synthesized netlist named the 80 flops of each sequencer's ``folded_q``
(twenty elements of four bits, an unpacked array) ``folded_q[0..4][0..15]``,
five by sixteen, and the ring node's ``line_data`` likewise in two indices.
The check pairs registers by name, so ``folded_q[1][0]`` of the netlist met
another bit of the RTL and every register downstream (the configuration
delays into the partitions, the status and read data) lost its partner.
Both arrays are now packed (``rtl/top_seq.sv``, ``rtl/top_ring.sv``), and
synthesis names their flops with one index. The check passes on this run's
layout. The ring node's output stage now carries the name of the port that
it drives (``ring_out_data``), so the crossing entry for the read data names
it.

Clock phase after scan shift
----------------------------

The netlist clock-phase run of runs/013 gave one ``lclk_d4`` period of two
``lclk`` cycles after leaving shift, at all 21 probe points. A zero-delay run
of the same netlist with a state monitor showed the cause. The top's reset
synchronizer ``u_reset/u_sync`` sat on chain 64 behind ``rst_link_n``, a held
``scan_in`` loaded it with 101, and the 0 that reached its last stage at the
first functional edge made a one-cycle internal reset. That reset held the
dividers one edge after they had restarted, with ``lclk_d4`` one cycle into
its period, so its next rise came two cycles early. Forcing the same state at
the exit made the RTL run fail in the same way (84 of 618 checks), and on the
netlist, with the synchronizer's scan enable tied low, all six scenarios
passed their rule checks. The scan stitch now keeps the synchronizer off the
chains with the divider and its hold register (15 flops in all). DR-08 in
:doc:`../doc/design_review` is extended accordingly.

Partition
---------

The partition was closed against a lag window of 85 to 117 ps at SS (60 to
84 at TT, 46 to 66 at FF) in place of 97 to 113, because the routed top of
runs/013 delivered 86.6 to 106.6 ps over its eight divided pins. Its stages
ran again from synthesis in this checkout, with the committed constraints.

The capture ECO on the routed partition took out 124 matching buffers
(``eco: routed capture window, worst setup -11.2 ps at SS, worst hold 33.9
ps at FF``, then ``worst setup 24.1 ps at SS, worst hold 32.3 ps at FF``).
The whole sign-off run says SIGNOFF PASS with 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/013
     - This run
   * - Setup, func SS
     - +24.6 ps
     - +24.1 ps (``phy_rxd[128]``)
   * - Hold, func and shift, FF / SS
     - +5.5 / +12.0 ps
     - +1.0 / +13.2 ps (scan inputs)
   * - rxclk latency, clock skew
     - 248 ps, 69.8 ps
     - 251 ps, 72.6 ps
   * - IR drop, VDD / VSS
     - 0.39% / 0.38%
     - 0.36% / 0.36%
   * - Power at the workload (TT)
     - 17.25 mW
     - 17.22 mW
   * - Cell area, utilization
     - 4,662 um2, 65.8%
     - 4,697 um2, 66.3%
   * - Mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The hold margin at FF fell to +1.0 ps, on a scan path inside ``u_dbi``
(``g_lane[7].setting_q[5]`` to ``out_data[63]`` SI), which sign-off passes.

Top: clock tree
---------------

Below a leaf of a column tree, the registers behind clock gates came about
70 ps after the ungated ones on the final layout of runs/013, read on
sign-off's parasitics at SS::

    lclk_d2  u_rxbuf/hold_row    (gated, 256 a column)   612.6 to 638.6 ps
    lclk_d2  u_rxbuf/dropped     (ungated)               524.9 to 538.2 ps
    lclk_d4  u_swport/sw_data    (gated, 512 a column)   601.2 to 637.1 ps
    lclk_d4  u_seq/folded_q      (ungated)               520.1 to 558.0 ps

That spread alone made the divided clocks' skew 114 and 117 ps, since the
tree builder does not balance gated branches. Each column's clock gates now
hang on a root of their own beside the column root, and both roots are
delayed to the partitions' leaf latency. On the final layout the top's
``lclk_d2`` registers span 519.7 to 567.8 ps and its ``lclk_d4`` registers
506.1 to 554.6 ps (flow extraction, SS).

Placement and the tree stage now repair slew with ``test_mode`` free. The
flow holds it at 0, so its 540 um net with 21 loads was never buffered, and
sign-off read 1.365 ns of slew at the clock muxes' select. The global-route
stage trims ``lclk_d2`` and ``lclk_d4`` at each partition pin as well as
``lclk``; in this run all eight divided lags were inside the window on global
routes (94 to 112 ps), so only ``u_link0``'s ``lclk`` took a trim.

Top: ECO
--------

The ECO runs in two rounds, each scanning every mode and corner on extracted
parasitics and rerouting every signal net. The first round delays the top's
``lclk`` registers where the PHY outputs miss setup, which moves the reference
register of the scan ports' budgets, and the second repairs hold on its
result. Each round also relieves nets over the slew limit: a hold buffer
gets a stronger buffer behind it, any other driver a buffer halfway to its
loads.

The ECO's own figures, on its extraction at each mode and corner alone
(worst setup at SS, worst hold at FF and SS in each mode):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, func SS
     - Hold, func FF / SS
     - Hold, shift FF / SS
     - Pins over the slew limit
     - Cells added
   * - routed
     - -44.7 ps (``phy2_lane_off[0]``)
     - +7.9 / +12.5 ps
     - +12.3 / +26.6 ps
     - 36
     -
   * - after round 1
     - +18.9 ps
     - +10.2 / +43.8 ps
     - +16.4 / +50.1 ps
     - 1
     - 108 hold (six at each of 18 chain heads), 36 slew, 3 clock delay
   * - after round 2
     - +20.2 ps
     - +10.6 / +41.6 ps
     - +16.6 / +50.0 ps
     - 2 (by 0.9 and 0.7 ps)
     - 1 slew

Both rounds routed with no router marker. The two pins over the slew limit
after the second round are hold buffers whose loads that round's route moved
(0.3209 and 0.3207 ns against 0.32 at sign-off). The scan lists only pins
already over the limit, so a route can push a pin that sat just under it
over; a margin on that list is the next step.

The first full attempt of the ECO stage wrote its first round and then
stopped with ``invalid command name "il"`` at line 301 of ``top_eco.tcl``,
because the script had been edited while the session ran and OpenROAD reads a
script as it goes. The stage ran again from the start on the committed
script.

Sign-off then read the heads of two top chains at -42.3 ps of hold in shift
at SS (``scan_in[67]`` to ``g_col[0].u_rxbuf/hold_row[131]`` SI), where the
ECO's own session had read +50 ps. Sign-off takes these paths from a
reference register that it picks by arrival (here
``g_col[1].u_swport/sw_data[326]``, clocked 89 ps before the capture flop),
with 5% OCV and no common-path credit, since the launch is a port. The
ECO's sessions time without OCV: ``set_timing_derate`` before or after the
constraints, with or without ``on_chip_variation``, changed no slack in
them. In a plain OpenSTA session on the partition's routed netlist and
sign-off's SPEF, the same commands do move slack (setup at SS +51.9 ps
without them, +24.1 ps with them, which is sign-off's figure), so the cause
lies in the flow's OpenROAD sessions and was not found. The partition's own
flow sessions, whose constraints carry the same derates, were not checked. The first
round now puts six hold buffers (about 108 ps at SS and 54 ps at FF) behind
each scan_in port ahead of the top's own 18 chain heads, whose setup in shift
has about 5 ns.

While the stage was restarted, a killed ``make`` had removed the stamp of the
tree stage before it wrote anything. The stamp was written again by the stage
runner over the unchanged inputs with a null command, since ``cts.odb`` came
from those inputs at 23:57.

Top: sign-off and the project's checks
--------------------------------------

The whole sign-off run of the top passed 27 checks, left ``ir`` and
``electrical`` open under their pending rows, and failed ``record``
(``hold_slack_ns: 0.010559, recorded as -0.036285``, ``synth_cells: 25628,
recorded as 25106``). The figures were then recorded with ``signoff run
--only size,slack,record --record``. The project's scripts ran on both final
layouts with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/013
     - This run
   * - Setup, worst
     - +29.5 ps
     - +20.2 ps (PHY outputs, func SS)
   * - Hold, func FF / shift SS
     - +9.7 / -36.3 ps
     - +10.6 / +47.0 ps
   * - Pins over the slew limit at SS
     - 62
     - 2 (0.3209 and 0.3207 ns against 0.32)
   * - rtl check
     - 182 registers and 122 partition inputs differ
     - passed
   * - Crossings
     - passed
     - passed, with the read-data entry renamed
   * - Static IR drop, VDD / VSS
     - 32.8% / 1.22%
     - 32.2% / 1.21%
   * - Power at the workload (estimate)
     - 126.8 mW
     - 126.6 mW
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Checks passed
     - 24, SIGNOFF FAIL
     - 27; ``ir``, ``electrical`` open
   * - Flat setup, func SS / FF
     - +31.2 / +166.9 ps
     - -31.4 / +157.1 ps
   * - Flat hold, func SS / FF
     - +15.5 / +2.4 ps
     - +36.2 / +1.0 ps
   * - Flat hold, shift SS / FF
     - -60.7 / -42.5 ps
     - +36.3 / +1.0 ps
   * - Insertion at SS, lclk / lclk_d2 / lclk_d4
     - 575.3 / 638.6 / 637.1 ps
     - 570.3 / 616.7 / 603.9 ps
   * - Skew at SS, lclk_d2 / lclk_d4 / rxclk
     - 114.0 / 117.0 / 80.5 ps
     - 57.5 / 50.7 / 83.4 ps
   * - Divided lag at the partition pins, SS
     - 86.6 to 106.6 ps (window 97 to 113)
     - 97.7 to 112.4 ps (window 85 to 117)
   * - Scan chains shifted end to end
     - 16 and 80
     - 16 and 80

Flat timing now fails setup at SS on one path, from the reset controller's
``u_reset/rst_link_n`` into ``u_link3`` (and ``u_link2``)::

    u_reset/rst_link_n$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)   530.1
    ...  eco_lclk_col0_delay_2 .. _0                            475.0
    u_link3/hold6602/Y (BUFx2_ASAP7_75t_R)        345.6        1258.5
    u_link3/lclk_rst_n$_DFF_P_/D                               1373.2
                                                  -31.4  slack (VIOLATED)

The ECO's three delay buffers ahead of the top's ``lclk`` registers, which
time the PHY outputs, also clock ``rst_link_n``, and its net to the far
partition arrives through 345.6 ps at the partition's first input buffer.
The top's own sign-off times the path through the partition's view and
passes it. The rxclk skew of 83.4 ps lies inside each partition (229.7 to
313.1 ps, the write side's latest register against the capture spine) and
was 80.5 ps in runs/013.

Power grid
----------

``ir`` still fails: ``drop/VDD: 32.215 % (at most 2), 226 mV at
port_buffer_706 (538.92, 1.35)``. The M8 strap along the band of PHY port
buffers did not help, because nothing joins it to the band's rails. The
partitions' grid halo clears the core grid's M5, M6 and M7 straps from the
band, which lies between the core's south edge and the partitions, so the
rails there reach M5 only in the channels, and the M8 strap meets no M7 strap
outside them. The fix is a set of vertical straps through the band (or a
smaller south halo for the partitions' grid) with the connections from M2 to
M8; it needs the top rebuilt from its power grid and was not made in this
run.

Not run or not checked in this run
----------------------------------

- ``make signoff`` from a clean checkout.
- The partition's flow sessions were not checked for the same missing
  effect of ``set_timing_derate``.
- The clock-phase run on the final netlists (SDF at SS and FF) had finished
  only its power-up reset scenario (29 checks passed at each corner) when
  this record was written; after a shift without a reset and after a shift with an ``lrst_n`` pulse, the two cases that failed in runs/013, every check passed at SS and FF (112 and 113 checks in all with the first scenario); the later scenarios had not finished.
- The clock script's ``func`` figures at FF and TT had not finished; the
  table gives ``shift`` at FF.
