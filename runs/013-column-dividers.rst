Column dividers, receive window and port buffers
================================================

This run rebuilt both levels for the clock structure of :doc:`../doc/plan`
(Clocking): one divider in each link column, fed from that column's tap of a
single ``lclk`` trunk, with the partition closed against the lag of the
divided clocks that the top delivers. The same run gave the partition a
receive budget that leaves the top room for its port buffers, and put a
buffer at every switching port of the top.

Partition: the receive window
-----------------------------

The partition of runs/009 met the ``phy_rxd`` capture with +4.2 ps of setup
at SS and +21.2 ps of hold at FF. Reading every bit at both corners in
sessions of one corner each on sign-off's parasitics showed that no bit was
short of window, but none was centred: the bits with long matching chains
sat at the setup end and those with short chains at the hold end. Each
bit's setup at SS and hold at FF together came to 71 to 126 ps.

With the budget moved to 618 ps and -10 ps at the partition's pin, the same
RVT chains left each bit 0 to 47 ps in all, and the first build missed setup
by 65 ps on 143 bits after the tree. The cause was the scaling of the chain
between corners. One ``BUFx4f`` of the chain took 30.3 ps at SS and 12.7 ps
at FF with OCV, a ratio of 0.42, while the capture spine keeps 0.61::

    SS  rxclk_match_50_0/Y (BUFx4f_ASAP7_75t_R)   37.7   696.7
    ...                                           27.9  1082.9  data arrival
                                                        -68.1  slack (VIOLATED)
    FF  (14 buffers)                                     185.9  data arrival
                                                         68.2  slack (MET)

Every buffer added for hold at FF therefore cost 2.4 times its hold gain in
setup at SS. The chains are now LVT (ratio 0.52 with OCV), the clock tree
stage sizes each bit's chain so that the two margins come out about equal,
and it legalizes the chain before each measurement, since a chain stacked on
its flop read about 4 ps a buffer faster at SS.

.. list-table::
   :header-rows: 1

   * - Capture window, per bit
     - Setup at SS, worst
     - Hold at FF, worst
     - Setup and hold together
   * - runs/009 (578 ps, RVT), routed
     - +4.2
     - +21.5
     - 71 to 126
   * - 618 ps, RVT, after the tree
     - -68.1
     - +31.5
     - 0 to 47
   * - 618 ps, LVT, after the tree
     - +3.0
     - +34.9
     - 60 to 86
   * - 618 ps, LVT, routed
     - -16.4
     - +37.8
     - 52 to 80
   * - after the capture ECO
     - +24.6
     - +31.5
     -

On the routed partition the bits came out at the hold end again, 8 of them
short of setup (``setup/func/SS: -0.016432 ns ... phy_rxd[129]``), because
routing lengthened the slow corner's data more than the fast corner's. A
scripted ECO on the routed partition (``flow/scripts/eco.tcl``) reads every
bit on extracted parasitics and takes matching buffers out where setup has
less margin than hold. It took out 140. Rerouting only the changed nets
stopped with ``checkConnectivity break, net scan_in[12]`` on a net that it
had not touched and then crashed, so the ECO routes every signal net again
on the new guides, with no router marker.

Partition: sign-off
-------------------

The divided trees are built toward the ``lclk`` mean less the lag of 105 ps
(``cts: lclk_d2 258 registers, 1 delay buffers, mean 137.6 ps, target
135.8 ps``). The whole sign-off run on the layout after the ECO says SIGNOFF
PASS with 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/009
     - This run
   * - Setup, func SS
     - +4.2 ps
     - +24.6 ps
   * - Hold, func FF / SS
     - +2.9 / +15.4 ps
     - +5.5 / +12.0 ps
   * - Hold, shift FF
     - 
     - +5.5 ps
   * - rxclk latency, skew
     - 242 ps, 68.6 ps
     - 248 ps, 69.8 ps
   * - IR drop
     - 0.43%
     - 0.39% VDD, 0.38% VSS
   * - Power at the workload (TT)
     - 16.39 mW
     - 17.25 mW
   * - Cell area, utilization
     - 4,487 um2
     - 4,662 um2, 65.8%
   * - DRC, LVS, gate-level runs
     - passed
     - passed, 24 of 24 gate-level runs

Top: clock tree
---------------

The top now has one SLVT trunk from the ``lclk`` pin buffer to four balanced
column taps, with each column's divider beside its tap. On placement
parasitics the ``lclk`` pins sat at 295 to 308 ps at SS and the divided pins
100 to 116 ps after them, after the lags had been trimmed in steps of about
13 ps toward the partition's 105 ps.

Three things had to change before the tree held together:

- The column trees of the divided clocks (up to 3,944 registers across a
  125 um column) came out about 230 ps deep in RVT, so the top's
  ``lclk_d2`` and ``lclk_d4`` registers sat about 100 ps after the
  partitions' divided leaves, which are built short to meet ``lclk``'s.
  With SLVT clock buffers they sit 20 to 40 ps after them.
- The ``phy<n>_train`` and ``phy<n>_lane_off`` outputs now pass a port buffer
  (25 ps at SS) that the partition's 578 ps output budget does not leave
  room for, and missed setup by 15.6 ps on global routes. The top's own
  ``lclk`` registers, whose mean arrival times these outputs, are now
  clocked 35 ps after the partitions' earliest ``lclk`` leaf.
- On global routes the trunk went to the upper layers and ``lclk`` reached
  the partition pins about 17 ps earlier than on placement parasitics, while
  the dividers' short nets kept their delay, so the lags grew to 115 to
  122 ps against the partition's late value of 113 ps. The global-route
  stage trims them again with buffers ahead of the ``lclk`` pin drivers.
  Made in the database directly and routed again in full, they stopped the
  next repair with ``[ERROR EST-0104] inconsistent parasitics state``; put
  in through the resizer's ``insert_buffer`` they first stopped it with a
  floating-point exception in ``dpl::Opendp::pointOffMacro``, since the
  detailed placer's grid was not set up in that session, and now follow a
  placement pass.

Top: port buffers and GRT-0183
------------------------------

Every switching port now has a buffer beside it (2,902 in the first
placement pass and 160 scan ports in the second), the PHY ports' in a band of
rows under the partitions. The repair inside the incremental global route
stopped again with the error of runs/011::

    [ERROR GRT-0183] Net net6177: heap underflow during 3D maze routing.

``net6177`` joined ``wire6178`` (a long-wire buffer that ``repair_design``
had just put in) to ``wire2251`` on the net from the ``scan_in[51]`` port
buffer on the west edge to ``u_link3/scan_in[3]``, 450 um away. The new
buffer stood at (103.95, 3.24) um, on the south edge of ``u_link0``, where
its pin lies inside the partition's obstruction and the maze router finds
no way to it. Slew and capacitance are therefore repaired with a margin of
20% at placement and after the tree, and not at all on global routes, where
only setup (without buffering) and hold are repaired.

Top: routing and hold ECO
-------------------------

On the routed top, timed on extracted parasitics in each mode and corner,
the PHY outputs missed setup by 14.2 ps at SS (the lclk pin trims of the
global-route stage came after the top's registers had been placed in time),
and four scan inputs missed hold (``u_reset/d4_toggle`` SI at -56.2 ps in
shift at SS). The scripted ECO (``flow/scripts/top_eco.tcl``) put two delay
buffers ahead of the top's ``lclk`` registers and seven hold buffers ahead of
the endpoints, and routed every signal net again with no router marker. Its
own check afterwards read setup +29.5 ps and hold +25.1 ps (SS) and +9.7 ps
(FF) in ``func``, and -1.4 ps at FF in ``shift`` on one scan input. Sign-off
then read the shift scan path from ``scan_in[67]`` at -36.3 ps: it picks the
reference register of the scan ports' budget by arrival, and the delayed
``lclk`` registers moved that choice. A second round of the ECO would take
it; none was run.

Top: sign-off and the project's checks
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/011
     - This run
   * - Setup, worst
     - +29.9 ps
     - +29.5 ps (PHY outputs, func SS)
   * - Hold, func FF / shift SS
     - -6.2 / -10.9 ps (FF)
     - +9.7 / -36.3 ps
   * - Flat hold inside the partitions, func SS / FF
     - -65.0 / -33.0 ps
     - +39.9 / +9.4 ps
   * - Flat hold, shift SS
     - -101.6 ps
     - -60.7 ps, one scan path at the top
   * - Insertion at SS, lclk / lclk_d2 / lclk_d4
     - 830.9 / 887.5 / 917.9 ps
     - 575.3 / 638.6 / 637.1 ps
   * - Skew at SS, lclk_d2 / lclk_d4
     - 140.6 / 148.9 ps
     - 114.0 / 117.0 ps
   * - lclk against the divided clocks, func SS / shift SS
     - 88.6 / 152.2 ps
     - 81.1 / 73.1 ps
   * - Ports without a buffer
     - 830
     - 0
   * - Pins over the slew limit at SS
     - 37 (behind ``ring_rst_n``)
     - 62 (on nets held constant in ``func``, worst the clock muxes' ``test_mode`` select)
   * - Static IR drop, VDD / VSS
     - 1.60% / 1.21%
     - 32.8% / 1.22%
   * - Power at the workload (estimate)
     - 122.1 mW
     - 126.8 mW
   * - Checks passed
     - 27, SIGNOFF OPEN
     - 24, SIGNOFF FAIL

The sign-off run failed three checks that had passed before:

- ``ir``: ``drop/VDD: 32.797 % (at most 2), 230 mV at port_buffer_707
  (537.786, 1.35)``. The rails of the new band under the partitions reach the
  grid only in the channels between partitions, since the M7 stubs in the
  band meet no M8 strap, and ``u_link3`` ends at the core's east edge, so the
  band's east end is 123 um from the nearest channel. The power-grid stage
  now lays an M8 strap of each rail along the band (VDD at 1.16 to 1.56 um,
  VSS at 0.64 to 1.04 um). It was run through that stage, which reports every
  shape connected, and not through the rest of the flow or sign-off.
- ``sdc``: ``input_delay/func: scan_in[0] ... no [[timing.port]] gives
  input_ns``. The scan ports' functional entry had been dropped from
  ``signoff/lrx_top.toml`` in favour of the SDC's false path on setup, which
  an early run on the synthesized netlist, with the chains not yet stitched,
  had accepted. The entry is back, and ``signoff run --only sdc`` on the
  same layout then passed 27 of 27 items.
- ``rtl``: ``182 of 4969 registers' next states differ from the RTL`` and
  ``122 of 4032 macro inputs differ``, on the sequencers' fold registers and
  the configuration delays into the partitions, and on the ring node's line
  data, which the check lists both as only in the RTL and as only in the
  netlist. ``equiv`` (final netlist against synthesis) and all 24 gate-level
  bench runs pass. The cause was not found in this run. The unmatched names
  pair up: the check takes the RTL registers by the top-level nets that they
  drive (``cfg_delay``, ``g_col[n].seq_status``, ``ring_out_data``) and the
  netlist's by instance (``g_col[n].u_cfg.cfg_delay``, ``g_col[n].u_seq.errors``),
  and the 64 differing fold registers are elements of the unpacked array
  ``folded_q``, so a naming or index mismatch between the two readings is
  the first thing to rule out.

The clock script's lag check reads the divided clocks at 86.6 to 106.6 ps
behind ``lclk`` at the partition pins at SS, against the 97 to 113 ps the
partition was closed with, and 48.6 to 57.9 ps at FF against 57 to 67 ps.
The global-route trims moved ``lclk`` alone, while ``lclk_d4`` lagged
``lclk_d2`` by about 15 ps, and the divider's SLVT path scales from SS to FF
by about 0.55 rather than the 0.59 assumed. Flat timing, which times the real
arrivals, still passes in ``func``. The skew of the divided clocks at SS
(114.0 and 117.0 ps) comes from the top's column registers, which reach
about 638 ps against the partitions' earliest divided leaves at about 525 ps
(20 to 40 ps apart on placement parasitics after the tree).

The clock-phase simulation on the final netlists with SDF from sign-off's
parasitics (``make clkphase-netlist``) ran at SS and FF through four
scenarios. After the power-up reset, and after a shift that leaves the reset
synchronizer cleared, every check passed. After leaving shift without a
reset, and with an ``lrst_n`` pulse after the shift, all 21 probe points
showed one divided period of 2 lclk cycles across the divider hold
(``divided period across a hold shorter than nominal (2 lclk cycles) at edge
411``), with no phase or edge error and the four columns in one phase, at
both corners. On RTL the same scenarios pass; on the netlist the scan load
also sets the reset synchronizer, whose state after a shift the RTL run does
not model, which is the first thing to check.

Not run in this session: the netlist clock-phase scenarios of minimum resets
and short pulses, a second ECO round, the rest of the flow after the
band strap, the clock-phase simulation on the final netlists to its end, and
``make signoff`` from a clean checkout.

The flow stages ran from the scripts of this commit, with these exceptions:
the partition's stages up to detailed routing ran in a copy of the checkout
before the partition's SDC gained the scan ports' false path on setup (a
looser constraint), and the top's tree stage ran with a trim step estimate of
10 ps, now 16 ps for the global-route trims, and on the partition's views
from before its capture ECO, whose LEF is the same.
