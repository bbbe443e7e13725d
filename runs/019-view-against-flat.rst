The partition's timing views against flat timing
================================================

Release 1.1's build (756b2e2) reads the top's worst setup path, output
``phy3_lane_off[20]`` launched in ``u_link3``, at +19.0 ps in sign-off
(func, SS) and at +59.1 ps in flat timing. This run traces the 40 ps and then
compares the views with flat timing on the hold paths that cross the
partition boundary at FF. No flow script, view or constraint was changed and
nothing was rebuilt.

Every figure below comes from sessions on the build's own files, one corner
a session, with ``report_checks -format full_clock_expanded -fields {slew cap
input_pins}``. The top was timed in openroad as sign-off times it (the
sign-off layout and parasitics, the partition's view of the corner,
``lrx_top.func.sdc``, clocks propagated, OCV). Those sessions gave sign-off's
own slacks to the last digit (+18.958 ps at SS, +20.086 ps at FF). The flat
sessions in sta read the inputs that ``make flat-timing`` reads, in the same
order, and gave its +59.149 ps. The partition was timed alone in openroad as
``abstract.tcl`` reads it (final database and SPEF, func SDC without the
driving cell, ``link_view`` set). Views written in those sessions equal the
build's views, apart from the order of two timing groups on one pin.

The two setup paths
-------------------

Through the view, in sign-off's setting::

    ctrunk_lclk_pin3/Y (BUFx16f_ASAP7_75t_SL)     17.6297   20.3154   23.0857  340.4749
    u_link3/lclk (lrx_link)                                 21.0111    2.0994  342.5743
    u_link3/phy_lane_off[20] (lrx_link)           2.8492    22.3174  385.6335  728.2079
    port_buffer_613/Y (BUFx4f_ASAP7_75t_R)        10.1482   43.6211   43.6385  772.0096
    phy3_lane_off[20] (out)                                           1.0197  773.0292
    u_reset/hold_q$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)       10.6099    0.4915 1396.6572
                       -578.0000  791.9872   output external delay
                                   18.9580   slack (MET)

Flat::

    ctrunk_lclk_pin3/Y (BUFx16f_ASAP7_75t_SL)                17.6198   19.9759  337.3652
    u_link3/clkbuf_regs_0_/A (BUFx12f_ASAP7_75t_R)            37.4507   10.2978  347.6630
    u_link3/u_xbar/phy_lane_off[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)  23.8126   1.0454  559.3354
    u_link3/u_xbar/phy_lane_off[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  46.3817  95.9917  655.3271
    u_link3/output873/Y (BUFx2_ASAP7_75t_L)        2.8427   23.2386   34.8738  730.8626
    port_buffer_613/Y (BUFx4f_ASAP7_75t_R)        10.1482   43.3645   43.9943  775.7720
    phy3_lane_off[20] (out)                                           1.0196  776.7917
    u_link1/u_xbar/out_data[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   22.9998   0.9803 1440.6107
                       -578.0000  835.9407   output external delay
                                   59.1491   slack (MET)

Both paths share the trunk up to ``ctrunk_lclk_split`` and read it alike.
Both read the capture clock at the reference register with the launch's
late delays on that trunk, and take no common-path credit.

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Sign-off, view
     - Flat
     - Flat less sign-off
   * - ``lclk`` to ``ctrunk_lclk_pin3/Y``
     - 340.47
     - 337.37
     - -3.10
   * - ``ctrunk_lclk_pin3/Y`` to the partition's output pin
     - 387.74 (2.10 of wire, 385.63 of view arc)
     - 393.49
     - +5.75
   * - Output pin to ``phy3_lane_off[20]``
     - 44.82
     - 45.93
     - +1.11
   * - Data arrival
     - 773.03
     - 776.79
     - +3.76
   * - Reference register for the 578 ps budget
     - ``u_reset/hold_q$_DFF_P_/CLK``, 507.76
     - ``u_link1/u_xbar/out_data[93]$_DFF_P_/CLK``, 551.71
     - +43.95
   * - Slack
     - +18.96
     - +59.15
     - +40.19

Cause
-----

The difference lies in the budget, not in the partition. The output delay
counts from the register that ``at_mean_arrival`` picks nearest the mean
``lclk`` arrival. At the top the partitions are blocks, and the mean covers
only the top's own registers:

.. code-block:: text

   sign-off setting: lclk mean 405.81 ps over 24 registers, reference u_reset/hold_q$_DFF_P_/CLK
   flat:             lclk mean 512.60 ps over 15756 registers, reference u_link1/u_xbar/out_data[93]$_DFF_P_/CLK

In flat timing the netlist is one design, so the mean takes in every
partition flop and lands 44 ps later. Read in the flat session against
sign-off's reference register (``set_output_delay -reference_pin
u_reset/hold_q$_DFF_P_/CLK``), the same path gives +15.2 ps.

The view itself agrees with the routed partition within 3.8 ps. The arc
from ``lclk`` to ``phy_lane_off[20]`` is 367.3 ps at the top's 2.85 fF,
which sign-off raises by its 5% to 385.63 ps. It was written with clocks
propagated and without the driving cell or any source latency on ``lclk``.
Inside it, the tree takes 203.4 ps to
``u_xbar/phy_lane_off[20]$_DFF_P_/CLK`` (213.5 ps with the late derate),
timed from an ideal edge at the pin. The view's ``max_clock_tree_path`` of
219.3 ps is the latest ``lclk`` leaf, not this one. In place the tree
reads 221.97 ps from ``ctrunk_lclk_pin3/Y`` to the flop, against 215.63 ps
through the view (2.10 ps of wire to the pin and 213.5 ps inside). The flat
figure is the right one, because the top delivers the clock with a 21 ps
slew and drives the partition's input net as RC, where the view is timed
from a 0 ps edge at its pin and hands the top a lumped 17.4 fF. The lumped
load makes ``ctrunk_lclk_pin3`` 3.1 ps slower in sign-off, and the output
side reads 1.1 ps more in flat, so the view is 3.8 ps optimistic at this
endpoint. Flat timing reads no source latency on ``lclk`` either.

Which figure is right
---------------------

Sign-off's +19.0 ps is the budget as the design defines it.
doc/design_review.rst (DR-17) and doc/plan.rst time the PHY outputs from the
mean arrival of the top's own ``lclk`` registers. The hand-off's
``lrx_top.ports.csv`` and ``lrx_top.func.sdc`` name ``u_reset/hold_q$_DFF_P_/CLK`` for
``phy3_lane_off[20]``. Flat timing reads the same SDC but resolves each
mean-arrival budget over both levels' registers, so it moves the reference
of every such port. For outputs that is 44 ps of setup credit at SS, which is
why flat timing reads the top's worst path 40 ps better. At FF the same
shift makes flat timing read the PHY control output hold 18.5 ps worse and
the scan input hold 18.5 ps better. The flat figure for this endpoint,
against the reference that sign-off and the hand-off use, is +15.2 ps.

Hold at FF through the views
----------------------------

Since the arcs differ, ten of sign-off's worst hold paths across the
boundary (func, FF) were timed flat: the worst into the SRAMs, into top
flops and to a port from the partition's outputs, and the worst of each
kind of input. Each difference (sign-off less flat) is split at the top's
last clock and data drivers ahead of the partition, so it shows what the
view or its pin model gives or takes. The share of flat timing's other
reference register is shown apart.

.. list-table::
   :header-rows: 1

   * - Path (func, FF)
     - Sign-off (ps)
     - Flat (ps)
     - View and pins (ps)
     - Reference register (ps)
   * - ``u_link2/lnk_valid`` to ``g_col[2]`` ``g_ram[2]`` ``wen_in``
     - +20.09
     - +17.22
     - 2.86 (clock to output)
     - none
   * - ``u_link2/lnk_valid`` to ``g_col[2]`` ``g_ram[0]`` ``wen_in``
     - +23.19
     - +20.33
     - 2.86 (clock to output)
     - none
   * - ``u_link0/lnk_valid`` to ``g_col[0]`` ``g_ram[1]`` ``wen_in``
     - +24.03
     - +20.28
     - 3.75 (clock to output)
     - none
   * - ``u_link2/lnk_data[93]`` to ``g_col[2]`` ``g_ram[1]`` ``wdata_in[29]``
     - +26.73
     - +23.54
     - 3.19 (clock to output)
     - none
   * - ``u_link0/lnk_offset[32]`` to ``g_col[0].u_cfg/cfg_bitoff[32]``
     - +58.83
     - +55.37
     - 3.47 (clock to output)
     - none
   * - ``u_link1/lnk_phase[16]`` to ``g_col[1].u_seq/folded_q[16]``
     - +60.84
     - +57.25
     - 3.59 (clock to output)
     - none
   * - ``u_link2/phy_lane_off[2]`` to ``phy2_lane_off[2]``
     - +89.80
     - +61.46
     - 9.87 (7.77 clock to output, 2.10 clock pin load)
     - 18.46
   * - ``phy1_rxd[37]`` into ``u_link1/phy_rxd[37]``
     - +53.59
     - +36.12
     - 17.47 (18.89 hold constraint, -1.41 pins)
     - none
   * - ``g_col[3].u_cfg/cfg_sel[27]`` into ``u_link3/cfg_sel[27]``
     - +78.08
     - +74.07
     - 4.01 (5.83 hold constraint, -1.82 clock pin)
     - none
   * - ``scan_in[1]`` into ``u_link0/scan_in[1]``
     - +62.50
     - +91.71
     - -10.77 (-8.95 hold constraint, -1.82 clock pin)
     - -18.45

The required times of the first six rows are equal in both settings, the
common-path credit included, so there the whole difference is the data's
arrival.

The views are optimistic for hold at FF by 2.9 to 9.9 ps at the outputs
(2.7 to 7.8 ps of it in the clock to output arcs) and by up to 18.9 ps in
the input hold constraints. Only
``scan_in[1]`` is pessimistic, because the view keeps the largest margin of
the pin's endpoints and the flat path ends at another flop. Every row still
passes flat, and the worst of them, the ``lnk_valid`` write enable, keeps
+17.2 ps. Flat timing's own worst hold at FF stays +7.5 ps inside
``u_link1/u_deskew``.

Two things make the views optimistic. ``write_timing_model`` sets the
derates aside while it writes, so the setup and hold constraints hold no OCV
of the partition's own tree and input logic. Sign-off's
``set_timing_derate -cell_delay`` then derates the view's delay arcs but not
its checks. At ``phy_rxd[37]`` the partition's 107 ps capture tree and 178
ps input path carry 5% each in flat, about 14 of the 18.9 ps. The rest comes
from the ideal edges that the view is timed with at its pins. The clock to
output arcs hold the late arrival without derates, and sign-off's 5% early
derate on them stays a few ps above the partition's own early path. The
same gap shows in setup at SS on ``phy0_rxd[11]`` into ``u_link0``
(``setup_rising`` 217.72 ps in the slow view, timed as it stands):

.. code-block:: text

   sign-off setting:  +85.09 ps (view, u_link0/phy_rxd[11])
   flat:              +65.85 ps (u_link0/u_capture/cap_data[11]$_DFF_P_/D)

That is 19.2 ps of optimism. The ``phy<n>_rxd`` figures in the README and
runs/018 (+65.9 ps setup, +36.1 ps hold) are flat ones.

A change to ``abstract.tcl`` that would correct it, not made in this
run: after ``write_timing_model``, with the derates back in force, the
session could time each input pin's setup and hold and each output's early
and late clock arrival, then write those values into the view's
``setup_rising`` and ``hold_rising`` values and its fast clock to output
tables (the early arrival divided by 0.95, since sign-off derates the
arc). ``set_input_transition`` on the clock and data ports, at about the
slews the top delivers (21 ps on ``lclk`` at SS), would take the ideal
edges out while the driving cell stays out. Whether
``write_timing_model`` keeps an input transition was not tried.

Note that a view written after any timing in the same session keeps the
late derate in its arcs. One written after ``report_checks`` read
``phy_lane_off[20]`` 27.8 ps later at 1.44 fF (390.88 against 363.10 ps).
``abstract.tcl`` writes the view straight after ``read_spef``, so its views
are free of it.

Timed endpoints
---------------

Sign-off's ``constrained`` check counted 31,683 timed endpoints at the top in
this build (``report.json``, figure ``timed_endpoints``). That count is the
top's own, with the partitions as views, so it holds none of their inner
paths. runs/signoff.csv holds 31,689. That value was recorded with runs/013
(commit 808e27d). The later ``--record`` runs took ``--only
placement,slack,power,routing,record``, which leaves ``constrained`` out, so
that row was never measured again. The record check passes it within 634.

Not run or not checked
----------------------

- Only func was timed. The shift sessions and the typical corner were not
  compared, and neither were the partition pins of the other copies beyond
  the rows above.
- The input setup comparison covers ``phy0_rxd[11]`` at SS alone. The
  setup constraints of ``cfg_*``, ``csr_*`` and ``lrst_n`` were not compared.
- Both settings time the capture side of a mean-arrival output from the late
  arrival at the reference register. That is how OpenSTA times a
  ``-reference_pin``, and it was not traced further.
- The split of the input constraints' gap between the derate and the pin
  edges is an estimate from one path.
- The proposed change to ``abstract.tcl`` was not written or tried.
