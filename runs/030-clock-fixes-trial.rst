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

TOP_TEXT

The ``lclk`` insertion (CR13-07) is not addressed by these fixes. Column
0's lead buffer puts its ``lclk`` pin 20 ps later at the tree stage than
before.
