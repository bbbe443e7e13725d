Clean sign-off of b6d2f1c: both levels SIGNOFF PASS
====================================================

This run is ``make signoff`` of commit b6d2f1c from a clean checkout with an
empty build folder, at 8 threads for the partition and 4 for the top (8 for
the top's detailed routing and ECO). The partition's and the top's whole
sign-off runs both ended in SIGNOFF PASS, and every step of the target
passed except the clock report, which failed on the lag of ``lclk_d2`` at
two partition pins. The whole target took 3 h 49 min and ended with
``signoff steps failed: clock-report``. The partition's sign-off finished
after 57 min, the top's after 3 h 18 min.

The commit changes four things against runs/015.

The capture spine
-----------------

The clock script of runs/015 read the rxclk skew inside each partition at
83.4 ps against 80 ps. A session on the partition alone, with sign-off's
parasitics at SS, split the arrivals by group:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - runs/015, SS (ps)
     - this run, SS (ps)
   * - capture flops (``u_capture``)
     - 176
     - 206.4 to 217.5
     - 227.7 to 237.6
   * - write side, buffer entries
     - 1,408
     - 271.5 to 289.7
     - 271.5 to 291.1
   * - write side, pointers, select and reset synchronizers
     - 21
     - 263 to 268
     - 263 to 264
   * - spread
     - 1,605
     - 83.3
     - 63.4

The write side was where the plan put it. The capture spine was not: the
tree stage delays it in steps of one ``BUFx12f`` (about 20 ps) until its mean
on placement parasitics reaches ``capture_target``, and with 195 ps it
stopped at 193.3 ps after three buffers, which routing took to about 212 ps.
The target is now 205 ps (``flow/lrx_link/backend.tcl``). The stage then
adds a fourth buffer (213.7 ps at the tree), and the matching delay on the
receive data grows from 2,717 to 2,870 buffers to follow it.

The capture window moved with it. After the partition's ECO the worst bits
read +16.1 ps of setup at SS and +26.3 ps of hold at FF from the pin
(runs/015: +24.1 and +32.3). Flat timing reads ``phy<n>_rxd`` at +64.3 ps
of setup at SS and +31.1 ps of hold at FF from the top's ports.

Clock gates in the flow's sessions
----------------------------------

``read_libraries`` in ``flow/scripts/common.tcl`` now reads copies of the
kit's sequential views without the enable condition on the clock gates'
falling ``CLK`` to ``GCLK`` arc (10 arcs a view), as sign-off, flat timing
and the clock script already did (runs/015). Only the top's ECO times
``shift`` with ``scan_en`` held at 1, and its scan of the routed top now saw
two endpoints under the hold margin in ``shift``, which before were not
timed::

    lrx_top: route shift fast: 2 endpoints under 5.0 ps of hold slack, worst setup 776.3 ps, worst hold -31.1 ps
    lrx_top: route shift slow: 2 endpoints under 5.0 ps of hold slack, worst setup 671.5 ps, worst hold -48.6 ps

Both are heads of the top's own scan chains, which the ECO's first round
already gives six hold buffers each. After the two rounds no endpoint was
under the margin in either mode or corner. The partition's sessions leave
``scan_en`` free, so their results did not change: a trial of the
partition to its tree stage with the new views gave the same divided-tree and
write-side figures as runs/015.

Shared steps of the two levels
------------------------------

The clock-tree helpers that both levels used (``input_loads``,
``mean_arrival``) are in ``flow/scripts/clock_tree.tcl``, and the final
steps (fill, net renaming, writing the database, DEF and netlist) in
``flow/scripts/finish.tcl``. Each level's tree and final scripts keep their
own steps.

Flat sessions side by side
--------------------------

``scripts/flat_sta.sh`` runs its sessions side by side (``FLAT_JOBS``, set
to 4 for flat timing and 6 for the clock report in the Makefile). On the
layouts of runs/015 the four flat timing sessions gave the same table as the
serial run, line for line. In this run flat timing took about 7 minutes and
the clock report about 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/015 (218c010)
     - this run (b6d2f1c)
   * - Partition sign-off
     - SIGNOFF PASS, 27 passed, lock N/A
     - SIGNOFF PASS, 28 passed
   * - Partition setup / hold (sign-off)
     - +24.1 / +1.0 ps
     - +16.1 / +5.5 ps
   * - Partition cell area, placed cells
     - 4,697 um2, 32,436
     - 4,701 um2, 32,397
   * - Top sign-off
     - SIGNOFF FAIL on stale pending rows and record
     - SIGNOFF PASS, 30 passed
   * - Top setup / hold (sign-off)
     - +30.9 / +8.8 ps
     - +16.3 / +9.6 ps
   * - Top cell area, placed cells, SLVT
     - 4,635 um2, 32,347, 16.2%
     - 4,643 um2, 32,426, 16.2%
   * - Top IR drop, VDD
     - 1.66%
     - 1.67%
   * - Flat setup / hold, worst of both modes
     - +30.9 / +1.0 ps
     - +27.8 (``phy0_lane_off[0]``, func SS) / +5.5 ps (a scan input in ``u_link0/u_xbar``, FF)
   * - rxclk skew at SS
     - 83.4 ps
     - 63.6 ps
   * - lclk insertion / skew at SS
     - 571.6 / 82.2 ps
     - 561.6 / 70.0 ps
   * - lclk_d2, lclk_d4 insertion at SS (func)
     - 621.2, 609.6 ps
     - 613.8, 616.8 ps
   * - lclk to lclk_d2 / lclk_d4 pairs, func SS
     - 57.0 / 57.4 ps
     - 62.3 / 60.8 ps
   * - lclk_d2 lag at the partition pins, func SS
     - 100.3 to 115.8 ps
     - 105.6 to 121.7 ps, over 117 at ``u_link2`` and ``u_link3``

The clock-phase simulation on this build's final netlists with SDF at SS and
FF (``tests/clkphase/run_netlist.sh``, run beside the target from the top's
sign-off on) passed 680 of 680 checks at each corner in 1 h 40 min.

The other steps passed: four-state 73 of 73, clock-phase on RTL 618 of 618,
scan shift 16 partition chains and 80 top chains, the level report of both
levels, the hand-off's 24 files and the level report's own test (7 of 7).
Each level's ``record`` check passed against the figures of runs/015. The
moved figures were then recorded from this build with ``signoff run --only
placement,slack,power,routing,record --record`` at both levels.

The divided clocks' lag
-----------------------

The clock script failed on three of its 48 lag rows::

    func   SS      lag lclk_d2 u_link2    85-117  117.6     FAIL    at the pins, lclk 307.9 ps, lclk_d2 425.5 ps
    func   SS      lag lclk_d2 u_link3    85-117  121.7     FAIL    at the pins, lclk 304.3 ps, lclk_d2 426.0 ps
    func   TT      lag lclk_d2 u_link3    60-84   86.0      FAIL    at the pins, lclk 248.3 ps, lclk_d2 334.3 ps

The partition is closed against a lag of 85 to 117 ps at SS
(doc/constraints.rst). The top trims each column's lag twice: its tree stage
on placement parasitics, and its global-route stage, which puts a trim buffer
ahead of a column's ``lclk`` pin driver when the later divided clock lags by
more than 114 ps (3 ps inside the window). Column 3 read:

.. list-table::
   :header-rows: 1

   * - Stage
     - runs/015, ``lclk_d2`` lag (ps)
     - this run (ps)
   * - tree stage, placement parasitics
     - 105.2
     - 104.6
   * - global route, no trim in either run
     - 113.9
     - 110.8
   * - clock script, final layout with sign-off's parasitics
     - 112.3
     - 121.7

From global route to the final layout the lag moved by -1.6 ps in runs/015
and by +10.9 ps in this run, so the 3 ps that the trim keeps inside the
window does not cover the spread of detailed routing and the ECO. Timed
alone with the partition's views, the routed top brings ``lclk_d2`` to the
pin of ``u_link3`` 6.0 ps later than runs/015's layout and ``lclk`` 3.4 ps
earlier. The stage that adds the difference was not traced. Flat timing,
which times the real arrivals through both levels, passes in both modes at
SS and FF, so no path misses. The item stays open in ``signoff/pending``.
Trimming toward the middle of the window (101 ps) at global route, rather
than only past 114 ps, would leave about 16 ps for that spread; it needs a
rebuild of the top from global route.

Not run or not checked
----------------------

- The lag's growth between the tree stage and the routed top was not traced
  to a stage.
