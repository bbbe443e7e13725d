Post-route extraction that agrees with sign-off
===============================================

runs/011 left the flow's own timing after detailed routing out of use: it read
the partitions' clock pins in the top at about 300 ps at SS against
sign-off's 560. No flow stage was run again for this record. The comparison
ran on the existing routed databases (``build/lrx_top/final/6_final.odb`` on
the partition views of ``build/lrx_link/views_keep``, and
``build/lrx_link/final/6_final.odb``) with the func constraints of commit
4b5a5d5, clocks propagated, in one openroad session for each way of getting
parasitics.

Cause
-----

In the top, ``extract_parasitics`` was never read back. It fills the
database, but the timer keeps the parasitics it already had, and in a fresh
session there are none. ``top_route.tcl``, ``top_final.tcl`` and
``top_report.tcl`` therefore timed every wire as zero. After the extraction
33,191 drivers had no parasitics (33,008 of them on extracted nets). Reading
the SPEF back in the same session left 202 without, the same 202 that
sign-off's SPEF leaves without (183 ``clkload`` dummies and 19 other
drivers). The pins then read the same as sign-off's to 0.01 ps::

    before  lclk     slow  u_link0/lclk       323.4   (build/lrx_top/final/clock_tree_slow.txt)
    before  lclk_d4  slow  u_link0/lclk_d4    294.1
    after   lclk     slow  u_link0/lclk       564.6   (top_report.tcl with extract.tcl)
    after   lclk_d4  slow  u_link0/lclk_d4    576.7
    sign-off SPEF          u_link0/lclk 564.6, u_link0/lclk_d4 576.7

The extracted values were right all along. Net by net the flow's SPEFs equal
sign-off's at both levels: 33,008 nets with 12.478 MOhm and 54.266 pF in the
top, and 30,197 nets with 9.953 MOhm and 29.246 pF in the partition. They
differ only in the header's divider and in 728 top and 616 partition names,
whose escaped slashes sign-off's layout export drops. The other suspects made
no difference on these layouts:

- ``define_process_corner``: without it OpenRCX defines ``MinMax0`` on model
  index 0, the same model as sign-off's ``X``, and the SPEF is the same.
- Via resistance: the tech LEF has none. The databases carry V1 to V8 at
  sign-off's figures (17.2 to 6.3 ohms), because earlier stages sourced the
  platform's ``setRC.tcl`` and wrote them. V9 is 0 against sign-off's 6.3
  and carries no signal. With every via at zero the twelve pins read 542.8
  to 567.9 ps instead of 557.3 to 582.1 at SS, and worst hold at SS reads
  12.1 ps instead of 6.9.
- M8 and M9 resistance carries no signal wire. The top's SPEF was the same
  with or without ``set_layer_rc``.
- Corners: the partition's reading once for each corner was needed. A single
  ``read_spef`` without ``-corner`` leaves the fast corner without parasitics
  (lclk mean 115.3 ps at FF against 122.3).
- Names: the flow reads its own SPEF (``DIVIDER /``) back onto its own
  database with no name lost. Sign-off's trick of writing ``DIVIDER |``
  suits only its renamed database. On the flow's database it left 423 top and
  396 partition clock-tree drivers without parasitics (partition rxclk mean
  217.3 ps at SS against 242.3).

A second, smaller cause was the order of constraints and parasitics. The
SDCs pick each port's reference register by clock arrival
(``at_mean_arrival``). The flow read the SDC before any parasitics, but
sign-off reads the SPEF, then the SDC, then the SPEF again. With the SDC read
first, the partition's ``scan_in`` hold read +3.2 ps off sign-off at SS
(18.6 against 15.4 ps) and +2.9 ps at FF (5.8 against 2.9), and the top's
PHY control output setup at FF +0.43 ps.

Fix
---

``flow/scripts/extract.tcl`` holds ``extract_routed SPEF ?CONSTRAIN?``. It
sets sign-off's via resistance on every cut layer and the M8 and M9
resistance that ``top_final.tcl`` used to set, defines process corner ``X``
on model 0, and extracts with ``rcx_patterns.rules``. It then writes the
SPEF and reads it at every loaded corner. If the stage's constraint script is
given, it runs that script and reads the SPEF again. ``route.tcl``,
``final.tcl``, ``top_route.tcl``, ``top_final.tcl`` and ``top_report.tcl``
source it and call it in place of their own extraction, with their
constraint reading (``read_constraints``/``set_propagated_clock``, or
``read_flow_constraints``) as the script. ``top_route.tcl`` now writes
``route/route.spef``, and ``top_report.tcl`` writes
``<stage>/report_<corner>.spef``. The new file is in ``LINK_ROUTE_SCRIPTS``
and ``TOP_BACKEND`` of the two ``stages.mk``. That list also feeds the clock
tree and global routing stages, so both levels rerun from the clock tree on
the next make.

Results
-------

Old is the flow's extraction as the stages ran it, new is
``extract_routed`` called as the stages now call it, and sign-off is
``build/signoff/<level>/parasitics/{SS,FF}.spef`` read as sign-off's timing
session reads it. The sign-off column reproduces the figures of sign-off's
own reports. All figures are in ps, func mode, with worst slack over every
endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - old
     - new
     - sign-off
   * - Top lclk pins, SS
     - 321.3 to 323.4
     - 564.5 to 571.1
     - 564.5 to 571.1
   * - Top lclk_d2 / lclk_d4 pins, SS
     - 299.9 / 294.1
     - 564.0 to 566.4 / 557.3 to 582.1
     - the same
   * - Top lclk pins, FF
     - 171.5 to 172.7
     - 326.7 to 334.7
     - 326.7 to 334.7
   * - Top lclk_d2 / lclk_d4 pins, FF
     - 152.8 / 149.7
     - 316.9 to 319.8 / 315.2 to 334.4
     - the same
   * - Largest pin difference from sign-off, 24 pins
     - 288.0
     - 0.00
     -
   * - Top setup SS / FF
     - -6.5 / +137.2
     - +29.9 / +161.0
     - +29.9 / +161.0
   * - Top hold SS / FF
     - -152.3 / -84.2
     - +6.9 / -6.2
     - +6.9 / -6.2
   * - Partition setup SS / FF
     - +4.2 / +156.7
     - +4.2 / +156.7
     - +4.2 / +156.7
   * - Partition hold SS / FF
     - +16.5 / +4.5
     - +16.5 / +3.1
     - +15.4 / +2.9

The five worst endpoints of sign-off, each under the three readings (old,
new, sign-off):

- Top setup at SS, ``phy<n>_rxd[119]`` into ``u_link<n>`` (n = 0 to 3):
  29.7, 29.9, 29.9 each; ``phy0_rxd[60]``: 31.0, 31.1, 31.1.
- Top hold at FF: ``g_col[0].u_swport/sw_data[173]`` 26.1, -6.2, -6.2;
  ``g_col[0].u_rxbuf/rd_live`` 46.5, 4.6, 4.6; ``g_col[0]...sw_data[252]``
  26.6, 6.6, 6.6; ``g_col[1].u_rxbuf/rd_live`` 25.6, 7.7, 7.7;
  ``g_col[2]...sw_data[509]/SI`` -0.4, 8.4, 8.4. The old reading's own worst
  hold paths were ``scan_in`` pins of ``u_link2`` and ``u_link3`` at -84.2 ps,
  which sign-off reads at +184 ps or more.
- Top setup at FF: ``phy<n>_train`` and ``phy2_lane_off[1]``, 137.2 to 143.4
  old, 161.0 to 169.4 new and sign-off alike.
- Partition setup at SS, ``u_capture/cap_data[119, 60, 139, 115, 140]``:
  4.2, 6.6, 9.1, 17.0, 19.3 under all three.
- Partition hold at FF: ``scan_in[2]`` into ``u_xbar/cfg_sel_q[29]/SI`` 5.8,
  3.1, 2.9; ``u_gear/lnk_data[65, 23, 68, 194]`` 4.5, 5.9, 6.1, 6.3 under all
  three.

In the top the new extraction equals sign-off on every endpoint shown. In the
partition the scan-input hold paths are left 0.2 to 1.1 ps on the safe side
(``scan_in[2]`` 16.5 against 15.4 at SS). The partition's flow loads both
corners in one session, and ``at_mean_arrival`` then picks the reference
register that is nearest the mean at both corners at once. Loaded alone, the
slow corner reads 15.366 ps, the same as sign-off's.

Not checked
-----------

- The edited ``route.tcl``, ``final.tcl``, ``top_route.tcl`` and
  ``top_final.tcl`` were not run, since no flow stage was to run again. Their
  call is the same as the comparison's ``new`` session. ``top_report.tcl``
  ran on the final top database in a scratch build folder and wrote the
  "after" lines above.
- Shift mode, the TT corner and the route-stage databases were not compared.
- ``6_final.sdc`` is now written after the SPEF is read, so its reference
  pins are chosen with parasitics. Its content may change on the next run.
- The three hold misses of runs/011 (-6.2 ps at FF in func, shown above, and
  those in shift) are still open. A post-route hold repair can now rest on
  the flow's own parasitics.
- On the routed layout sign-off reads the twelve pins at 557.3 to 582.1 ps
  at SS (24.8 ps apart, lclk_d4 at ``u_link1`` latest). runs/011 gave 536.8
  to 541.2 ps on global routes.
