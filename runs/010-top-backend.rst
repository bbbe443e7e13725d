Top back end, one corner a session
==================================

The top's clock tree of runs/007 was rebuilt and taken to the GDS with every
back-end session loading one corner: the tree, setup repair and a first hold
repair at SS, hold repair again at FF in stages of its own (``cts_hold``,
``groute_hold``), and global routing with setup and hold repair at SS in
between. With both corners loaded, OpenSTA gave the divided and forwarded
clocks the slow latency up to the divider at the fast corner as well.

Tree
----

- The ``lclk`` pin of ``u_link0`` came 36 ps after the other three. Its half
  buffer drove the pins of ``u_link0`` and ``u_link1`` and the root of column
  0, which the tree builder had moved 140 um west to its registers, through
  one 45 fF net. Each partition pin now has a driver beside it, and each
  column root a tap on the trunk row. The pins then sat within 5 ps.
- The stage's constraints sourced the platform's RC, which takes clock wires
  at about 51 ohm/um, after the trunks had been balanced on M5's figure. The
  reports and the repair saw the tree about 110 ps later than the balance
  had. M5's figure is now set again after every read of the constraints.
- The divider's hold register (``u_reset/hold_q``) was clocked at the
  partitions' leaf latency and reached the divider flops on the ``lclk`` pin
  within one period::

      u_reset/hold_count[2]$_SDFFE_PP0P_/D   871.72 1069.21 -197.49 (VIOLATED)
      u_reset/hold_q$_DFF_P_/D                871.18 1057.20 -186.02 (VIOLATED)

  At placement the path met by 17 ps, and on global routes it missed by
  106 ps. Moving the reset synchronizer and the hold registers onto the
  ``lclk`` pin beside the divider closed it, but then nine of the top's 18
  ``lclk`` registers sat at 25 ps and the rest at about 700 ps, and the mean
  arrival that times the PHY outputs picked a synchronizer flop::

      u_link0/phy_train ... phy0_train (output port clocked by lclk)
      890.0 ^ u_reset/u_sync/stage_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -651.6   slack (VIOLATED)

  The four hold registers now hang on the ``lclk`` trunk's root after its
  delay (about 145 ps at SS), between the divider and the leaves, so that
  both their input from the synchronizer and their output to the divider keep
  several hundred ps. The synchronizer stays with the leaf registers.
- The fast-corner hold session had put hold delay on nets that the
  synchronized reset shares with the hold registers' inputs, since it sees no
  slow setup. Hold repair now leaves the input cones of the divider and its
  hold registers untouched, and gives their other loads a buffer of their own.
- SRAM clocks driven straight from the column roots came 170 ps before the
  registers of their column, and read data into the ``lclk_d4`` switch
  registers missed hold by 61 ps at SS. Each SRAM clock now gets chained
  buffers up to its column's register mean (84 buffers for 16 SRAMs).
- The ``lclk`` root lead over the divided trunks is 60 ps. At 15 ps the
  divided leaves lagged less, but the hold register path missed by 46 ps even
  at placement.

SRAM orientation
----------------

The first detailed route of this tree stopped converging at about 15,900
markers after four iterations, with about 3,150 each of end-of-line, spacing
and keep-out markers on M4::

    violation type: Metal Spacing
        srcs: net:net68 net:net69
        bbox = (29.7850, 76.4100) - (29.7970, 76.4340) on Layer M4

Each sat at an SRAM pin. Turned R90, the SRAMs' M4 pins lay along their
south edges 96 nm apart, and every wire that the router brought to them along
the horizontal M4 tracks came 12 nm from the next pin. The run was stopped.
The SRAMs now stand R0 with their pins facing west, each pin on an M4 and an
M5 track, 8.64 um above the partitions, and M5 straps cross their M4 rails.
The top was placed again from the floorplan.

Clock-tree fixes found on global routes
---------------------------------------

- On global routes the leaves came about 130 ps later than at placement, and
  the synchronizer's path into the hold registers on the trunk's root missed
  setup by 79 ps. The global-route stage moves the four hold registers to the
  tap of column 0 (about 350 ps later), which left no setup miss at SS.
- A setup repair on global routes stopped with ODB-0440 on a buffer that it
  had just inserted. That repair now runs without buffering moves.
- The tree's own buffers drive nets of their names, which Icarus rejects in
  the final netlist. The final stage renames those 170 nets.

Routed result
-------------

Detailed routing (8 threads) converged from 6,450 markers to none in five
iterations, with no antenna violation. After global routing the flow read no
setup miss at SS (+29.5 ps) and hold at least +11.4 ps at SS and +12.5 ps at
FF. The final layout holds 29,896 standard cells of the top's own (RVT 82.6%,
LVT 5.5%, SLVT 11.8%) at 70% utilization of the core.

The first whole ``signoff run signoff/lrx_top.toml`` (12 threads) gave::

    FAIL  macros       10 of 11 items passed, 218 s
            fail lef/lrx_link: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  electrical   0 of 13 items passed, 284 s
            fail slew/func/SS: 104 pins over; worst hold7457/Y 1.476 ns (at most 0.32), ...
            fail capacitance/func/SS: 40 pins over; worst hold7457/Y 59.99 fF (at most 23.04), ...
    FAIL  slack        27 of 36 items passed, 286 s
            fail output_setup/func/SS: -1.2329 ns (at least 0), u_link2/phy_lane_off[16] to phy2_lane_off[16]; 92 of 2165 endpoints miss
            fail hold/func/SS: -0.14588 ns (at least 0), scan_in[2] to u_link0/scan_in[2]; 13 of 13697 endpoints miss
            fail hold/shift/FF: -0.058155 ns (at least 0), u_reset/d4_toggle$_SDFF_PP0_/QN to u_reset/toggle_seen_q$_DFF_P_/D; 237 of 13693 endpoints miss
    FAIL  crossings    7 of 9 items passed, 290 s
            fail unlisted/func: 68 crossings with no [[crossing]] entry: phy0_rst_n (asynchronous) to u_link0.phy_rst_n ...
    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 480 s
    FAIL  ir           0 of 2 items passed, 522 s
            fail drop/VDD: 7.4313 % (at most 2), 52 mV at ctrunk_lclk_tap0 (83.106, 65.07)
    FAIL  clocks       12 of 16 items passed, 838 s
            fail tree/func: lclk: drives 2 registers with no tree between
            fail slew/func/TT: 65.54 ps (at most 60), u_reset/hold_count[1]$_SDFFE_PP0P_/CLK; 4 of 5373 pins over

Diagnosis of each miss, for the next run:

- macros: the top was placed on the placed partition's abstract
  (``build/lrx_link/abstract``) and routed on the routed one, while the
  configuration names the routed LEF. The top must be floorplanned on the
  routed partition's views.
- electrical and output setup: the fast-corner hold stage put HB4 delay cells
  straight on the PHY control outputs (``phy<n>_lane_off``, ``phy<n>_train``)
  to meet their 0 ns minimum budget, and at SS they drive the 10 fF port load
  with up to 1.48 ns of slew. These outputs need a buffer at the port and hold
  delay ahead of it, repaired with setup seen.
- func hold on ``scan_in``: the scan inputs into the partitions' ``rxclk``
  chains meet hold at FF in the flow but miss by up to 146 ps at SS, where no
  hold stage looked at the flow's func constraints with those port delays.
- shift hold: in shift every domain runs on ``lclk``, and the divided trees'
  extra latency over the ``lclk`` tree shows on lclk_d4 to lclk paths such as
  ``d4_toggle`` to ``toggle_seen_q``. The flow repairs hold in func only.
- crossings: the scan inputs and the PHY resets that pass straight into the
  partitions need entries of their own, and the ``other`` entry for the resets
  in shift matches nothing.
- ir: 7.4% VDD drop against 2.0%, worst at the west end of the trunk row.
  Not diagnosed in this run.
- clocks: the divider flops sit on the ``lclk`` pin with no buffer, which
  sign-off counts as no tree, and the four hold registers on the column tap
  net reach 65.5 ps of slew at TT.

Flat timing across both levels
------------------------------

The project's flat timing (``scripts/flat_sta.sh flat_timing``, one session
a mode and corner, both levels' sign-off netlists and SPEF) in shift::

    shift  SS      hold   lclk      -38.3   -115.4  36       FAIL    46711 endpoints, worst at u_reset/toggle_seen_q$_DFF_P_/D
    shift  FF      hold   lclk      -58.2   -4012.5  611     FAIL    46711 endpoints, worst at u_reset/toggle_seen_q$_DFF_P_/D
    shift  SS      hold   phy0_rxd  274.6   0.0     0        pass    176 endpoints from rxclk0

Flat timing reads 611 shift hold misses at FF against the 237 that the top's
own run reads, since it also sees the partitions' flops behind the divided
clock pins. Setup in shift and the ``phy<n>_rxd`` checks from the partition
pins pass. In func::

    func  SS      hold   lclk_d2   -178.1   -153988.9  1032     FAIL    5581 endpoints, worst at u_link2/u_gear/lnk_data[194]$_DFF_P_/D
    func  SS      hold   lclk_d4   -126.7   -51801.9   713      FAIL    9366 endpoints, worst at u_link2/u_csr/lnk_train_ok$_SDFF_PN0_/D
    func  SS      setup  lclk      -1072.2  -32938.5   42       FAIL    32409 endpoints, worst at phy2_lane_off[16]
    func  FF      hold   lclk_d2   -91.2    -73689.5   1032     FAIL    5581 endpoints, worst at u_link2/u_gear/lnk_data[65]$_DFF_P_/D

The hold misses inside the partitions are DR-13's hazard: the partition was
closed with its clock pins aligned, and the top delivers the divided clocks
later than ``lclk``. The project's clock script (func, every corner) shows
it directly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - SS
     - TT
     - FF
   * - ``lclk`` insertion
     - 595
     - 852.0
     - 645.7
     - 523.1
   * - ``lclk_d2`` / ``lclk_d4`` insertion
     - 714
     - 986.3 / 979.5
     - 721.9 / 710.9
     - 569.8 / 556.5
   * - ``lclk`` skew
     - 100
     - 222.1
     - 158.7
     - 121.2
   * - ``lclk_d2`` / ``lclk_d4`` skew
     - 100
     - 161.1 / 160.4
     - 120.3 / 120.3
     - 97.6 / 96.9
   * - ``rxclk`` insertion / skew
     - 350 / 80
     - 281.0 / 79.1
     - 196.2 / 57.7
     - 150.2 / 46.6
   * - ``lclk`` to ``lclk_d2`` pairs
     - 100
     - 163.2
     - 105.0
     - 72.5
   * - ``lclk`` to ``lclk_d4`` pairs
     - 100
     - 188.6
     - 121.2
     - 84.1

The ``lclk`` skew comes from the top's reset-controller registers at 852 ps
against partition flops from 630 ps. In shift the script
reads the same ``lclk`` figures, and the divided trees, now on ``lclk``
through the test mux, lag it at the reset controller's outputs by 177.7 ps
(``lclk_d2``) and 139.6 ps (``lclk_d4``) at SS and 118.3 and 95.9 ps at FF.
The SDC sets no clock-path slew limit, so the script reads no clock slew. The next run should shorten the trunks (about
350 ps to the partition pins against the plan's 250), give the divided trunks
a smaller lag or the partition a matching hold margin, and repair hold in
shift.
