Clean sign-off of 0bcb53c: the divided clocks' lag trimmed on the routed top
============================================================================

This run is ``make signoff`` from a clean checkout with an empty build
folder, at 8 threads for the partition and 4 for the top (8 for the top's
detailed routing and ECO). The checkout was cloned at c040b3b and moved to
0bcb53c while the partition was being routed. The two commits differ only in
``flow/scripts/top_eco.tcl`` and ``flow/scripts/top_eco_scan.tcl``, which no
stage reads before the top's ECO, so every stage ran on the files of
0bcb53c. Both levels gave SIGNOFF PASS (28 and 30
checks), and every step of the target passed, the clock report included.
The target ended with ``signoff steps passed`` after 3 h 51 min.

The clock script of runs/016 failed on the lag of ``lclk_d2`` behind
``lclk`` at the pins of ``u_link2`` and ``u_link3`` (117.6 and 121.7 ps at
SS in func against 85 to 117 ps, 86.0 ps at TT against 60 to 84 ps). This
run adds a round to the top's ECO that trims the lag on the routed layout.

Where the lag grew
------------------

The lag was read at every stage of runs/016's top with its own parasitics
and the mean of the early and late arrival at each partition pin, as the
clock script reads it. At ``u_link3`` it moved as follows:

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - ``lclk`` (ps)
     - ``lclk_d2`` (ps)
     - lag (ps)
   * - global route, after its trims
     - 289.2
     - 400.1
     - 110.8
   * - final layout, the flow's extraction
     - 309.1
     - 426.6
     - 117.5
   * - final layout, clock script (flat)
     - 304.3
     - 426.0
     - 121.7

Detailed routing made both clocks about 20 ps slower than the global routes
had shown. For ``lclk_d2`` it added 4.5 ps more in the stage of the column
mux (``AO22x2``, 56.0 -> 60.5 ps), whose output net has four loads, and
1.6 ps more on the wire to the pin driver. Over the four columns the lag
moved by -3.1 to +5.5 ps from global to detailed routes. The global-route
trim acts only past 114 ps and had left ``u_link3`` at 110.8 ps.

The remaining 4 ps lie between the two ways of timing the pins. The clock
script reads the arrival at the top's pin driver, with the partition's
netlist and parasitics behind it. The flow times the partition through its
view, where the ``lclk`` pin is a lumped 16.9 fF, and reads the arrival at
the pin itself. With the partition's own load the ``lclk`` driver comes out
about 3 ps earlier, and the wire from it to the pin adds about 2 ps in the
flow's reading, so the clock script reads the lags 3.8 to 4.4 ps longer at
all eight pins at SS. At FF the routed top read the lags 1.9 to 3.7 ps
shorter than the clock script read them on runs/016's final layout.

The fix
-------

The top's ECO now starts with round 0 on the routed top. Its four scan
sessions write each clock's mean arrival at the twelve partition pins, and
round 0 reads the lags in both modes at SS and FF with the differences
above added. For each column it tries zero or one ``lclk`` trim and zero to
two trims on each divided clock, each a ``BUFx2_ASAP7_75t_SL`` ahead of that
clock's pin driver, and keeps the choice with the widest margin to the
windows of both corners and modes. A further buffer must add 2 ps of margin.
The round then legalizes the buffers and routes every signal net again, and
rounds 1 and 2 fix hold and slew on its result as before.

The first version took a step of 16 ps for every trim and judged SS alone.
On runs/016's routed top it chose one ``lclk`` and one ``lclk_d2`` trim at
``u_link1``, and that column's func ``lclk_d2`` lag went from 112.1 to
119.3 ps, because an ``lclk_d2`` trim moves its lag by about 22 ps: the
mux's net then ends at the small trim buffer, and the pin driver's large
input hangs behind it. That run was stopped after its first hold round. The
steps are now the lag changes that one trim made there:

.. list-table::
   :header-rows: 1

   * - Trim
     - Lag change at SS (ps)
     - Lag change at FF (ps)
   * - ``lclk``
     - -13.6 to -14.7
     - -8.4 to -8.7
   * - ``lclk_d2``
     - +21.9
     - +11.2
   * - ``lclk_d4``
     - +13.3 to +17.0
     - +8.1 to +10.2

The trial and the clean run
---------------------------

The second version ran first on runs/016's routed top (the ECO stage and
everything after it, in that build). Round 0 chose one ``lclk`` trim at
``u_link2`` and one ``lclk`` and one ``lclk_d4`` trim at ``u_link3``. The
top's whole sign-off run gave SIGNOFF PASS with 30 checks (setup +23.7 ps,
hold +8.7 ps), flat timing passed, and the clock script passed all its rows
at every corner and mode, the lags at SS in func lying between 95.5 and
114.2 ps.

The clean run's routed top was not the same as runs/016's. The partition
came out at +19.2 ps of setup at SS against +16.1 ps, with 32,399 placed
cells against 32,397, from the same partition inputs, and the top's
global-route lags differed by up to 4 ps. The cause of the difference was not
traced. Round 0 read this routed top as follows and trimmed ``u_link3``
alone::

    lrx_top: u_link0: trim buffers lclk 0, lclk_d2 0, lclk_d4 0, margin to the lag windows 6.7 ps (6.7 ps untrimmed)
    lrx_top: u_link1: trim buffers lclk 0, lclk_d2 0, lclk_d4 0, margin to the lag windows 2.5 ps (2.5 ps untrimmed)
    lrx_top: u_link2: trim buffers lclk 0, lclk_d2 0, lclk_d4 0, margin to the lag windows 2.5 ps (2.5 ps untrimmed)
    lrx_top: u_link3: trim buffers lclk 1, lclk_d2 0, lclk_d4 1, margin to the lag windows 4.1 ps (-4.3 ps untrimmed)

The clock script on the final layouts then read these lags (ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - func SS
     - shift SS
     - func TT
     - func FF
     - shift FF
   * - ``u_link0`` ``lclk_d2`` / ``lclk_d4``
     - 105.4 / 99.5
     - 98.6 / 97.2
     - 75.1 / 71.0
     - 58.3 / 55.1
     - 53.2 / 52.5
   * - ``u_link1``
     - 111.7 / 112.7
     - 104.3 / 107.0
     - 79.6 / 81.2
     - 61.5 / 63.6
     - 56.3 / 59.4
   * - ``u_link2``
     - 112.7 / 109.5
     - 105.7 / 103.8
     - 80.1 / 79.0
     - 61.5 / 61.9
     - 56.4 / 57.9
   * - ``u_link3``
     - 107.0 / 103.7
     - 96.4 / 101.5
     - 75.0 / 75.2
     - 56.8 / 59.2
     - 49.8 / 56.7
   * - window
     - 85 to 117
     - 85 to 117
     - 60 to 84
     - 46 to 66
     - 46 to 66

The ECO's second hold round logs the lags that it reads on the first
round's result, with the differences added. They came within 0.5 ps of the
clock script's figures on the final layout at every pin compared (for
example ``u_link3`` ``lclk_d2`` in func at SS, 106.8 against 107.0 ps, and
``u_link1`` ``lclk_d4`` in func at FF, 63.6 against 63.6 ps).

The ``lclk`` trim at ``u_link3`` made that partition's ``lclk`` leaves the
latest of the tree. ``lclk`` insertion at SS rose from 561.6 to 586.2 ps and
its skew from 70.0 to 94.1 ps, both inside their limits (595 and 100 ps)
but with less room than before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/016 (b6d2f1c)
     - this run (0bcb53c)
   * - Partition sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Partition setup / hold (sign-off)
     - +16.1 / +5.5 ps
     - +19.2 / +4.9 ps
   * - Partition cell area, placed cells
     - 4,701 um2, 32,397
     - 4,701 um2, 32,399
   * - Top sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Top setup / hold (sign-off)
     - +16.3 / +9.6 ps
     - +22.2 (the divider hold path into ``g_col[3]``, func SS) / +10.8 ps
   * - Top cell area, placed cells, SLVT
     - 4,643 um2, 32,426, 16.2%
     - 4,636 um2, 32,338, 16.2%
   * - Top IR drop, VDD / VSS
     - 1.67% / 1.22%
     - 1.67% / 1.22%
   * - Flat setup / hold, worst of both modes
     - +27.8 / +5.5 ps
     - +18.6 (``phy3_lane_off[0]``, func SS) / +4.9 ps (a scan input in ``u_link0/u_xbar``, FF)
   * - rxclk skew at SS
     - 63.6 ps
     - 61.3 ps
   * - lclk insertion / skew at SS
     - 561.6 / 70.0 ps
     - 586.2 / 94.1 ps
   * - lclk_d2, lclk_d4 insertion at SS (func)
     - 613.8, 616.8 ps
     - 615.6, 625.8 ps
   * - lclk to lclk_d2 / lclk_d4 pairs, func SS
     - 62.3 / 60.8 ps
     - 52.5 / 60.1 ps
   * - Divided clocks' lag at the partition pins, func SS
     - 101.8 to 121.7 ps, over 117 at ``u_link2`` and ``u_link3``
     - 99.5 to 112.7 ps
   * - Clock report
     - FAIL on three lag rows
     - PASS

The other steps passed: four-state 73 of 73, clock-phase on RTL 618 of 618,
scan shift 16 partition chains and 80 top chains, the level report of both
levels, the hand-off's 24 files and the level report's own test (7 of 7).
Each level's ``record`` check passed against the figures of runs/016. The
moved figures were then recorded from this build with ``signoff run --only
placement,slack,power,routing,record --record`` at both levels.

Not run or not checked
----------------------

- The trim steps come from one routed top, three samples for ``lclk``, two
  for ``lclk_d4`` and one for ``lclk_d2``.
- Round 0 reads SS and FF only. TT lies between them in the windows and in
  the steps, and the clock script checks it.
- Where no trim widens the margin by 2 ps, a column keeps the lags that
  detailed routing gave it. In this run the narrowest lag margins were
  2.4 ps at FF (``u_link1`` ``lclk_d4`` in func, 63.6 ps against 66) and
  2.8 ps at TT.
- The clock-phase simulation on the final netlists
  (``make clkphase-netlist``) was not run on this build. Its last run, on
  runs/016's build, passed.
- Why the partition's flow gave a different result from the same inputs
  was not traced.
