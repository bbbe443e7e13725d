Clean sign-off: band power strap, partition input slew, and two clean runs
==========================================================================

This run made the first ``make signoff`` from clean checkouts with empty
build folders. Two ran side by side at 4 threads a level (8 for the
partition): one of commit 5329d44, the flow of runs/014 unchanged, and one of
commit 218c010, which adds three fixes to the top. The partition's inputs are
the same in both, and both built it to the same figures as runs/014
(SIGNOFF PASS, every recorded figure matched).

The figures in the README come from the run of 218c010.

The band of PHY port buffers
----------------------------

Sign-off's ``ir`` of runs/014 failed with ``drop/VDD: 32.215 % (at most 2),
226 mV at port_buffer_706 (538.92, 1.35)``. Reading the power grid of the
band under the partitions (y 0.54 to 3.24 um) showed the VSS and VDD straps
side by side:

.. list-table::
   :header-rows: 1

   * - Layer
     - VSS in the band
     - VDD in the band
   * - M5 stubs on the rails
     - 100
     - 100
   * - M6
     - core strap at y 0.909 to 1.197, vias to all 100 M5 stubs
     - pieces 0.032 um high at y 0.64, no via to M5
   * - M7 stubs, M8 strap, M9
     - joined
     - joined

The core's VDD M6 straps fall in the partitions' grid halo, and pdngen
reported ``[WARNING PDN-0110] No via inserted between M5 and M6 at (15.9000,
0.6400) - (16.0200, 0.6720) on VDD`` 98 times, so the band's VDD rails
reached the grid only in the channels. A VDD M6 strap of its own along the
band, 0.288 um wide at 1.346 to 1.634 um above VSS's, now takes a via from
every M5 stub and every M7 stub (``flow/scripts/top_pdn.tcl``). The stripe
was placed by trying it in a scratch power grid stage: strips lower in the
band, between the thin pieces and the VSS strap, were dropped by pdngen
without a message, and a 0.16 um strip above it missed the M5 stubs.

The reset into the far partitions
---------------------------------

Flat timing of runs/014 failed setup at SS by 31.4 ps from
``u_reset/rst_link_n`` into ``u_link3``. Its path read::

    place2884/Y (BUFx5_ASAP7_75t_L)          30.4   51.7   912.9
    u_link3/hold6602/A (BUFx2_ASAP7_75t_R)  661.7  220.3  1133.3
    u_link3/hold6602/Y (BUFx2_ASAP7_75t_R)   35.3  125.2  1258.5

A slew of 661.7 ps at a partition input, 220 ps of wire, and 125 ps in the
partition's first buffer. The partition's timing view sets no slew limit on
its input pins, so neither the top's repair nor its sign-off saw the wire.
The top's constraints now hold every pin to 320 ps (``set_max_transition``
on the design, both modes), and placement repair buffers such wires (46
slew violations and 90 long wires in its second pass, 26 and 32 before).

The slew margin of the ECO
--------------------------

The ECO relieved only pins already over 320 ps, and its second round's
route pushed two pins over (0.3209 and 0.3207 ns in runs/014). Its scan now
lists every pin from 304 ps. Round 1 relieved 61 pins on 37 nets and round 2
three more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/014
     - this run (218c010, clean)
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, figures as recorded
   * - Top ``ir``, VDD / VSS
     - 32.2% / 1.21%
     - 1.66% (at ``u_link1``) / 1.21%
   * - Top ``electrical``
     - 2 pins over
     - none over, worst 0.2967 ns against 0.32
   * - Top setup / hold, every mode and corner
     - +20.2 / +10.6 ps
     - +30.9 / +8.8 ps
   * - Top cells placed, cell area
     - 32,169, 4,622 um2
     - 32,347, 4,635 um2
   * - Top sign-off in ``make signoff``
     - 27 passed, ``ir`` and ``electrical`` open
     - 26 passed; ``ir``, ``electrical`` and ``record`` failed

The top's verdict in the clean run
----------------------------------

The top's whole sign-off in the clean run ended::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row lrx_top:electrical: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row lrx_top:ir: remove the row
    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 4635.2, recorded as 4535 (within 90.7)
    SIGNOFF FAIL lrx_top (not signed off): 26 passed; failed: ir, electrical, record

Every item that judges the layout passed. The two pending rows were removed
and the top's cell area, setup and hold slack were recorded with ``signoff
run --only placement,record --record`` and ``--only size,slack,record
--record`` (commit 4e27f54, which changes no file that the flow reads). A
whole sign-off run of the top at 4e27f54 on the same build then gave::

    SIGNOFF PASS lrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the clean checkouts the ``lock`` check found no locked limits to compare
with and reported N/A. Run in this checkout on the same limits files,
``--only lock`` passed at both levels.

The project's checks
--------------------

Flat timing passed in both modes at SS and FF (``flat_timing: PASS``). The
reset from ``u_reset/rst_link_n`` no longer limits it: func setup at SS is
+30.9 ps at the column 3 divider's ``div2_q``, hold +1.0 ps at FF on the
partition's scan input in ``u_dbi``. The four-state run passed 73 checks, the
clock-phase run on RTL 618, and scan shift 16 partition chains and 80 top
chains. The level report of the top failed in the clean run, on the stale
``ir`` row in the sign-off report it reads, and passed when pointed at the
report of the later whole run.

The clock script still reads the rxclk skew inside each partition at 83.4 ps
against 80 ps (229.6 to 313.1 ps, latest ``u_ebuf/g_entry[3].word_q[164]``);
the partition was not changed in this run.

The clock-phase run on the final netlists passed every check at SS and FF,
680 at each corner, both on the netlists of runs/014 (after its scenario
groups were split into simulations of their own) and on those of this run.

Clock gates in the flow's shift sessions
----------------------------------------

The comment in ``top_eco.tcl`` and runs/014 said that ``set_timing_derate``
changed no slack in the flow's OpenROAD sessions. A session built from the
flow's own procedures on the routed partition gave +24.07 ps of setup with
the derates and +51.90 ps without, as plain OpenSTA does, so the derates do
work there. The path that runs/014 compared was not timed at all: in
``shift`` no register behind a clock gate has a rising clock edge in the
flow's sessions. The kit's ``ICGx1`` gives its falling ``CLK`` to ``GCLK``
arc the condition ``(ENA) + (!ENA * SE)``, and with ``SE`` held at 1 the
timer disables the gate's unconditional arc, the only one with a rising
edge::

    CLK -> GCLK combinational   Disabled by constant   ^ -> ^ 28.55:32.02   v -> v
    CLK -> GCLK combinational   Condition: ENA+(!ENA*SE)   v -> v only

On the top's routed database in ``shift`` at SS, 8,308 endpoints were
unconstrained with the kit's views and 4 with views that drop the
condition, and the scan head that sign-off read at -42.3 ps in runs/014 was
timed at -27.66 ps (flow parasitics, before the ECO). Sign-off, flat timing
and the clock script already read views without the condition. The flow
does not yet: its hold repair in ``shift`` cannot see these registers, and
the ECO's fixed buffers behind each scan port stand in for it. Reading the
same mended views in the flow's sessions changes every stage's input, so it
waits for the next full run.

Not run or not checked
----------------------

- A clean ``make signoff`` of 4e27f54; the whole top sign-off at 4e27f54 ran
  on the clean run's build of 218c010.
- The ``make signoff`` of 218c010 took 4 h 30 min and ended with
  ``signoff steps failed: top-signoff clock-report level-report``. Its clock
  report gave the same figures as the sessions that were run side by side on
  the same build while it ran.
- The rxclk skew was not worked on.
