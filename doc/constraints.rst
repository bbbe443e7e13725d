Timing constraints
==================

Bisbeeite-LRX is timed at two levels, the link partition ``lrx_link`` and the
top ``lrx_top``, in two modes, ``func`` and ``shift``. The constraints are in
``flow/constraints``. Times are in ps and loads in fF, as the ASAP7 Liberty
files use them.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``lrx_link.func.sdc``, ``lrx_top.func.sdc``
     - sign-off, functional mode
   * - ``lrx_link.shift.sdc``, ``lrx_top.shift.sdc``
     - sign-off, scan shift
   * - ``lrx_link.flow.sdc``, ``lrx_top.flow.sdc``
     - the flow, and the functional files, which add their case analysis and
       then read it
   * - ``scan_chain_clock.tcl``
     - the shift files, to find the clock of each scan chain

The flow file leaves ``scan_en`` free, so that the flow also repairs hold on the
shift paths. At the partition ``test_mode`` is free as well. At the top the
flow file holds ``test_mode`` at 0, because it selects the clock muxes and the
tree must be built for the divided clocks.

Every port delay that counts from a register clock uses ``at_mean_arrival``
from the sign-off command's SDC library, so after the clock tree it refers to the register
nearest the mean clock arrival. Before the tree it gives the plain clock. If
your flow times with the constraints after clock tree synthesis, read the SDC
again at that point with ``clock_tree_built`` set to 1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Defined on
     - Period, func
     - Setup uncertainty
   * - ``lclk``
     - both
     - port ``lclk``
     - 888.9
     - 26.67
   * - ``lclk_d2``
     - partition
     - port ``lclk_d2``
     - 1777.8
     - 53.33
   * - ``lclk_d2``
     - top
     - the four ``g_col[n].u_clkgen/u_mux_d2/u_cell/Y``, divided by 2 from ``lclk``
     - 1777.8
     - 53.33
   * - ``lclk_d4``
     - partition
     - port ``lclk_d4``
     - 3555.6
     - 106.67
   * - ``lclk_d4``
     - top
     - the four ``g_col[n].u_clkgen/u_mux_d4/u_cell/Y``, divided by 4 from ``lclk``
     - 3555.6
     - 106.67
   * - ``rxclk`` (partition), ``rxclk0`` to ``rxclk3`` (top)
     - both
     - the receive clock ports
     - 888.9
     - 26.67
   * - ``sw0_clk`` to ``sw3_clk``
     - top
     - the output ports, divided by 1 from ``lclk_d4``
     - 3555.6
     - 106.67
   * - ``ring_clk``
     - top
     - port ``ring_clk``
     - 10000
     - 300

Hold uncertainty is 8 ps on every clock. Cell and net delays carry a derate of
0.95 early and 1.05 late. The SRAM ``fakeregfile_64x64`` has only a typical
view, so it gets 0.90 and 1.10. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output carries 5 fF, except the PHY control outputs, which carry
10 fF.

At the partition the three link clocks enter on their own pins, all with edges
at 0. They are one synchronous family and are timed fully against each other,
including the configuration path from ``lclk_d4`` to ``lclk``. The sign-off
configuration declares them related for the crossings check.

The top's column divider makes ``lclk_d2`` and ``lclk_d4`` reach the
partition's pins later than ``lclk``, so the partition gives both a source
latency (``link_clock_arrival.tcl``). ``lclk`` gets none, because the trunk
ahead of the divider is common to all three pins. The lags carry the 5% OCV
of the branches that the three do not share. The top's clock script checks
that the built tree delivers a lag inside each corner's values.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lag of ``lclk_d2`` and ``lclk_d4``, early
     - Late
   * - SS
     - 85
     - 117
   * - TT
     - 60
     - 84
   * - FF
     - 46
     - 66

The window is 32 ps wide at SS. The first one, 97 to 113 ps, was narrower
than the top could deliver: on the routed top of runs/013 the eight divided
pins lagged by 86.6 to 106.6 ps at SS, since ``lclk_d4`` came out up to
15 ps behind ``lclk_d2`` and the trim buffers move a clock in steps of about
16 ps. The divider's SLVT path scales from SS by about 0.72 to TT and 0.55
to FF, which sets the other corners' values.

The lags are the same in ``shift``, since the top's clock muxes take their
test input through a delay that matches the divider. Sign-off times one
corner a session and reads that corner's lags. A flow session with the slow
and fast corners loaded takes the slow lags for its late arrivals and the
fast ones for its early arrivals, so its hold repair on paths between the
three clocks is pessimistic by up to about 45 ps and never optimistic. The
partition's timing views leave the lags out, because the top's tree
delivers the real arrivals at the pins.

At the top the divided clocks are generated clocks on the outputs of the clock
muxes, with ``lclk`` at its pin as the master. The latency therefore runs
through the divider flop and the mux, which is how the real clock travels
while ``test_mode`` is low. Each pin carries exactly one generated clock. Do
not move them to the divider flop outputs, since the tree builder fails on a
generated clock at a register output. The switch clocks are ``lclk_d4``
forwarded to the output ports, and the switch budgets count from those ports.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Source of the figure
   * - ``phy<n>_rxd`` (top)
     - ``rxclk<n>``, from the pin
     - 578
     -
     - specification, PHY interface
   * - ``phy_rxd`` (partition)
     - ``rxclk``, from the pin
     - 618 (min -10)
     -
     - derived below
   * - ``phy_lane_off``, ``phy_train`` and the top's ``phy<n>_*`` outputs
     - ``lclk``, mean arrival
     -
     - 578
     - specification, PHY interface
   * - ``sw<n>_ready``, ``sw<n>_credit``, ``sw<n>_valid``, ``sw<n>_data``,
       ``sw<n>_flush``
     - ``sw<n>_clk``, from the port
     - 1600
     - 1600
     - specification, switch port
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``, mean arrival
     - 5000
     - 5000
     - specification, register ring
   * - ``lnk_valid``, ``lnk_data``
     - ``lclk_d2``, mean arrival
     -
     - 910
     - derived below
   * - ``lnk_locked`` to ``lnk_ebuf_err``, ``csr_rdata``
     - ``lclk_d4``, mean arrival
     -
     - 1775
     - derived below
   * - ``csr_rd``
     - ``lclk_d4``, mean arrival
     - 1775
     -
     - derived below
   * - ``csr_addr``
     - ``lclk_d4``, mean arrival, captured by ``lclk_d2``
     - 910
     -
     - derived below
   * - ``cfg_*``
     - ``lclk_d4``, mean arrival, captured by ``lclk``
     - 480
     -
     - derived below
   * - partition ``lrst_n``
     - ``lclk``, mean arrival
     - 480
     -
     - derived below
   * - ``scan_in``, ``scan_out``
     - the chain's clock, mean arrival
     - 444
     - 444
     - none: setup is dropped in ``func`` (see Exceptions), so only the hold
       check at 0 counts

Every minimum delay is 0 but the partition's ``phy_rxd``. The receive data
counts from the ``rxclk`` pin with no reference register, because the PHY
sends it with its own clock. The 578 ps then leaves about 284 ps at the slow
corner for the capture path less the capture clock's insertion.

The top puts a ``BUFx4f`` on every ``phy<n>_rxd`` port and on every
``rxclk<n>`` port, each in the band of rows under its partition, with a
route of about 3 um to the partition pin. Both cells are alike, so the data
and the clock gain about the same delay before the partition. The partition
takes the data at 618 ps from its ``rxclk`` pin, which keeps 40 ps of the
window for the top's buffer and wire on the data, and at -10 ps for hold,
which allows the top's clock buffer to be up to 10 ps slower than the data's
at the fast corner. Inside the partition each bit's matching delay is set so
that setup at SS and hold at FF keep about equal margins.

The top's constraints hold every pin to 320 ps of slew, the limit of the
kit's cells, with ``set_max_transition`` on the design in both modes. The
partition's timing views carry no limit on their input pins, so without it a
long top wire into a partition was neither repaired nor reported. In runs/014
the net from ``u_reset`` to ``u_link3``'s ``lrst_n`` arrived with 661.7 ps of
slew and 220 ps of wire delay, and flat timing failed setup by 31.4 ps there.

Partition north ports
~~~~~~~~~~~~~~~~~~~~~

In the top's floorplan each partition's north edge faces its own column of top
logic across the channel. The register or SRAM at the other end of every
``lnk_*``, ``cfg_*`` and ``csr_*`` pin sits in the strip directly above, about
5 to 20 um from the pin. A route of that length with one buffer costs well
under 30 ps, and both ends of each path are a register with a short route to
the pin. Neither side holds long logic, so the window is split evenly.

Each budget is built the same way. Take the capturing clock's period less its
setup uncertainty. Give the outside 100 ps for the clock skew between the top's
register and the partition's, which is the specification's skew limit both
within a domain and between ``lclk`` and its divided clocks. Split what is left
in half. The outside delay is the skew allowance plus one half.

.. list-table::
   :header-rows: 1

   * - Ports
     - Window
     - Less uncertainty and skew
     - Outside delay
     - Partition keeps
   * - ``lnk_valid``, ``lnk_data``, ``csr_addr``
     - 1777.8
     - 1777.8 - 53.3 - 100 = 1624.5
     - 100 + 812.2, so 910
     - 814
   * - ``lnk_*`` status, ``csr_rd``, ``csr_rdata``
     - 3555.6
     - 3555.6 - 106.7 - 100 = 3348.9
     - 100 + 1674.5, so 1775
     - 1674
   * - ``cfg_*``, ``lrst_n``
     - 888.9
     - 888.9 - 26.7 - 100 = 762.2
     - 100 + 381.1, so 480
     - 382

The counter address is launched by ``lclk_d4`` logic in the top and taken by
``lclk_d2`` registers in the partition on the ``lclk_d2`` edge in the middle
of the ``lclk_d4`` cycle, so its window is half an ``lclk_d4`` period. The
partition's ``lclk`` copy of the selected counter reads those registers one
``lclk`` period later.

The configuration is launched by ``lclk_d4`` registers in the top and captured
by ``lclk`` registers along the partition's north edge in one ``lclk`` period,
with no multicycle path. The 100 ps allowance covers the divider's extra
insertion, which makes the top's launch arrive later against the partition's
capture clock. The top reset controller's register that drives ``lrst_n`` must
stand in the link's column for the same split to hold.

These budgets appear twice, in ``lrx_link.flow.sdc`` and as ``[[timing.port]]``
entries in the partition's sign-off configuration. Change both together.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, mode
     - Reason
   * - case analysis ``scan_en`` = 0
     - both, ``func``
     - functional timing never sees the scan muxes switch
   * - case analysis ``test_mode`` = 0
     - both, ``func``; top flow file
     - functional mode never enters test, and at the top it selects the
       divided clocks
   * - case analysis ``scan_en`` = 1, ``test_mode`` = 1
     - both, ``shift``
     - the mode only shifts, with the clock muxes passing ``lclk`` and the
       divider held
   * - generated clocks on the mux outputs
     - top, ``func``
     - the divided clocks are made inside the block
   * - derate 0.90 and 1.10 on ``fakeregfile_64x64``
     - top, both modes
     - the SRAM has only a typical view
   * - ``set_max_delay -ignore_clock_latency 888.9`` and
       ``set_false_path -hold``, ``rxclk`` to ``lclk`` and back
     - partition, both modes
     - the elastic buffer's Gray pointer and qualified words cross
       forwards, and the retimed ``lclk`` reset enters the write side through
       a reset synchronizer
   * - ``set_max_delay -ignore_clock_latency 3555.6`` and
       ``set_false_path -hold``, ``ring_clk`` to ``lclk_d4`` and back
       (``lclk`` in shift)
     - top, both modes
     - the ring node's request and acknowledge pass two-stage synchronizers,
       with the data held still
   * - ``set_max_delay -ignore_clock_latency 888.9`` and
       ``set_false_path -hold`` from ``phy_rst_n``, ``phy<n>_rst_n`` and the
       top's ``lrst_n``
     - both, both modes
     - asynchronous resets that reach only reset synchronizers in ``func``,
       and the flops through the synchronizers' test bypass in ``shift``
   * - ``set_max_delay -ignore_clock_latency 3555.6`` and
       ``set_false_path -hold`` from ``ring_rst_n``
     - top, both modes
     - asynchronous reset of both sides of the ring node
   * - ``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*``
     - both, ``func`` and flow
     - with ``scan_en`` low these ports carry only the state of a chain's
       first or last flop, which the tester reads in ``shift`` alone, where
       they are timed at 5 ns; hold stays checked

The scan-port false paths are the only ones inside a clock. They hold
because the integration notes restrict the scan ports to shift mode: no logic
outside the block samples ``scan_out`` or drives ``scan_in`` with functional
data, and the scan shift simulation times nothing, so the shift constraints
carry the only setup check these ports need.

Each bound is the period of the capturing side, or of ``lclk_d4`` for the
ring, and no bound exceeds the specification's longest allowed maximum delay.
No clock groups are used, because they would remove these bounds. The
crossings themselves are listed with their schemes in the sign-off
configurations.

The top's sign-off report gives ``max_delays_ns`` as 4.4445, above the limit
``max_delay_ns = 3.5556``, and its ``sdc`` check still passes, because the two
are different figures. The limit is held against the longest single
``set_max_delay``, which is 3555.6 ps (the ring crossing and ``ring_rst_n``)
and equals it. ``max_delays_ns`` is the sum of the distinct ``set_max_delay``
values of both modes, 3.5556 + 0.8889 (the ``lclk`` bound on ``lrst_n`` and
``phy<n>_rst_n``). The check ``record`` compares it with ``runs/signoff.csv``
to catch a bound that changes. No limit applies to the sum, so no constraint
needs a change. The partition has only the 888.9 ps bound, so there both
figures are 0.8889.

Scan shift
----------

In ``shift`` every clock pin runs at 10 ns with 300 ps of setup uncertainty,
and every port has 5000 ps in and out. At the top the muxes pass ``lclk``, so
the divided clocks are ``lclk`` itself and are not defined. The switch clocks
are then ``lclk`` forwarded. The crossing bounds stay as in ``func``, since the
clocks still have no fixed phase.

Each scan port is timed against the clock of its chain. The procedure in
``scan_chain_clock.tcl`` follows a scan input to the registers that capture it,
or a scan output back to the register that launches it, and takes that
register's clock. Chains are stitched after placement, so before that a scan
port reaches no register and ``lclk`` is used.

Checking
--------

Run the early sign-off on a synthesized netlist, or on a placed database once
the flow has one::

    signoff run signoff/lrx_link.toml --early build/lrx_link/synth/1_2_yosys.v --out build/<folder> -j 2
    signoff run signoff/lrx_top.toml --early build/lrx_top/synth/1_2_yosys.v --out build/<folder> -j 2

Both levels reached SIGNOFF PARTIAL on the flow's first netlists, with sdc,
constrained and exceptions passing in both modes. The crossings check passed
at both levels on the same netlists read as databases. The top was checked
with ``lrx_link`` as a black box, so paths through the partition, the PHY reset
crossings into it and the scan chain clocks behind its pins were not judged.
Nothing after the clock tree has been checked yet: the reference registers that
``at_mean_arrival`` picks, the chain clock of stitched scan ports, and whether
the budgets close.
