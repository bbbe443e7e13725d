Release 1.3, clock fixes on the trees
=====================================

The clock report of release 1.3's complete build (runs/029) failed on
three figures. Two of the causes lay in delay loops of the tree stages that
stop when the measured arrival is within half a step of the target, from
below:

- The partition's capture spine took three delay buffers against its
  205 ps target (mean 196.4 ps), where release 1.2's took four, and the
  ``rxclk`` skew rose to 89.8 ps against 80 (CR13-08).
- At the top, column 0's ``lclk`` lead delay stopped at 292.7 ps against a
  target of 298.5 ps, which left its ``lclk_d2`` lag at 119.8 ps against 117
  after the tree, and its test-input delay aimed at ``lclk`` plus the
  nominal 101 ps lag (393.7 ps) rather than at where ``lclk_d2`` actually
  arrived in func (412.5 ps). It took one buffer where the other columns
  took two, and the shift lag fell 21 to 25 ps below the func lag
  (CR13-09).

The fixes (00c918d, 04bde4b): the capture spine and the ``lclk`` lead delay
reach their targets from above, and each column's test-input delay aims at
the func arrival of ``lclk_d2`` at the pin. The views' slew and clock-lag
tables were read again from the complete build's top in the same commit.
The partition was built again from its tree stage, and its whole sign-off
passes::

    cts: rxclk_capture 176 registers, 4 delay buffers, mean 216.7 ps, target 205.0 ps
    SIGNOFF PASS lrx_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Complete build (runs/029)
     - With the fixes
   * - ``power_mw`` (mW)
     - 14.716
     - 14.639
   * - setup at SS, hold at FF (ps)
     - +22.2, +3.7
     - +17.4, +7.8
   * - ``rxclk`` capture and write arrivals at SS, flow (ps)
     - 191.5 to 199.1, 250.9 to 270.3
     - 211.4 to 219.7, 251.1 to 270.0
   * - ``rxclk`` skew at SS, flow (ps)
     - 78.8
     - 58.5
   * - ``lclk`` arrivals at SS, flow (ps)
     - 180.0 to 256.8
     - 181.0 to 258.6
   * - matching delay cells, cell area (um2)
     - 1,157, 4,623.8
     - 1,125, 4,610.9

The top's tree stage on the new views then gave every column one lead
buffer and two test-input buffers::

    lrx_top: ctrunk_lclk_lead0: 1 delay buffers, arrival 312.3 ps, target 298.2 ps
    lrx_top: ctrunk_lclk_test_delay0: 2 delay buffers, arrival 408.5 ps, target 411.5 ps
    lrx_top: column 0: lclk, lclk_d2, lclk_d4 at the partition pins 312.3 411.6 419.1 ps

Column 0's lags after the tree are 99.3 and 106.8 ps in func and about
96 ps in shift, against 119.8, 110.2 and 96.7 ps before.

On global routes column 0 took one ``lclk`` trim buffer (two before) and
the other columns none (column 1 one before)::

    lrx_top: column 0: lags 106.3 and 115.0 ps on global routes, trim buffers lclk 1, lclk_d2 0, lclk_d4 0
    lrx_top: column 1: lags 113.8 and 108.9 ps on global routes, trim buffers lclk 0, lclk_d2 0, lclk_d4 0

The first step of the top's ECO, on the routed top, reads ``u_link0``'s
shift lags within 2.5 to 6.6 ps of its func lags, against 21 to 25 ps on
the complete build, with 4.9 ps of margin to the windows before any trim::

    lrx_top: u_link0 lags: slow func lclk_d2 101.2, slow func lclk_d4 103.3, slow shift lclk_d2 94.6, slow shift lclk_d4 100.8, fast func lclk_d2 55.8, fast func lclk_d4 58.2, fast shift lclk_d2 50.9, fast shift lclk_d4 55.7 ps
    lrx_top: u_link0: trim buffers and pin driver flavour lclk 0 SL, lclk_d2 0 L, lclk_d4 0 SL, margin to the lag windows 6.9 ps (4.9 ps untrimmed)
    lrx_top: u_link1: trim buffers and pin driver flavour lclk 1 SL, lclk_d2 0 SL, lclk_d4 0 SL, margin to the lag windows 5.5 ps (-4.1 ps untrimmed)

The ECO then trims ``u_link1``'s ``lclk`` instead (121.1 ps of func lag
before the trim). The routed top's ``lclk`` still reached the partition
pins at 307.1 to 330.2 ps (flow), 15 to 44 ps after the global-route
estimate, as on the complete build.

Not run: the top's ECO was stopped in its first round, so this top has no
final layout, sign-off, flat timing or clock report. The rxclk skew and
the lag figures above are the flow's and the ECO's own, not the clock
report's.

The ``lclk`` insertion (CR13-07) is not addressed by these fixes. Column
0's lead buffer puts its ``lclk`` pin 20 ps later at the tree stage than
before.
