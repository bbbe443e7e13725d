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
