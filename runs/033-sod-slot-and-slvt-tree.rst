Start of data in the marker slot, and an SLVT partition tree
============================================================

Release 1.6 mends one more fault of the start-of-data vote and lays both
levels out again from synthesis, with the partition's clock tree built from
SLVT buffers. The `lclk` insertion and skew now pass the clock report at
every corner. The partition's whole sign-off fails on three figures that
the new layout made worse, and the top's fails its gate-level runs from one
random start, so release 1.6 is not signed off.

Start of data in a fill slot
----------------------------

A start-of-data word with 11 or more lanes reading ``8'hFF`` is a marker in
the marker slot, so the vote stayed armed over it, and ``run_start`` took a
start-of-data word in any slot. A data word with ``8'hC3`` on 11 or more
lanes in a fill slot then started a run framed from the word after it.
``run_start`` now also needs the marker slot, or a slot that is not known
(734b31e), and a start-of-data word in a fill slot, which is not the pattern
of its slot, disarms the vote. The bench run ``sod_fill`` (seed 35) drives
the case on link 3 with ``8'hC3`` at data word 0 and after 3, 9 and 14 zero
words.

.. list-table::
   :header-rows: 1

   * - ``sod_fill``
     - RTL of 8c0b503
     - RTL of 734b31e
   * - result
     - BENCH FAIL, 1,324 errors; the first: a beat framed from data after
       the ``8'hC3`` data word 0 reaches the switch 14 ``lclk_d4`` cycles
       after ``phy_train`` falls
     - BENCH PASS; each form transfers 0 beats, trains again 65 ``lclk_d4``
       cycles after the start-of-data step began and then runs with a clean
       scoreboard; three in a row end in FAIL with SOD_ERR (STATUS 3087)

Both figures come from a Verilator build of the bench (1.8 s and 1.9 s of
wall time). The sign-off runs below used the bench before ``sod_fill`` was
merged (e0c5fc7), so their mutant and coverage figures do not include it.

The partition's clock tree
--------------------------

Release 1.5's partition reached its latest ``lclk`` register 285.2 ps after
its pin at SS (flow extraction), and the top delivered ``lclk`` to the pins
at 307.8 to 324.3 ps, so the clock report read 638.4 ps of insertion and
119.5 ps of skew. The tree was built from ``BUFx12f`` in RVT, seven stages
to an ungated register and six plus the gate to a gated one. The kit's SLVT
``BUFx12f`` takes about two thirds of the RVT delay at SS, so the partition
now builds its tree from it (3b69b1d). Nothing else in the tree stages
changed.

::

    cts: gate u_csr/u_hold_gate/u_icg 180 registers, 222.4 ps to 205.9 ps, 1 levels up, target 197.3 ps
    cts: rxclk_capture 176 registers, 8 delay buffers, mean 212.2 ps, target 205.0 ps

.. list-table:: Partition ``lclk`` arrivals at SS, flow (ps)
   :header-rows: 1

   * - Stage
     - Release 1.5, RVT tree
     - Release 1.6, SLVT tree
   * - tree stage
     - 215.6 to 321.2
     - 171.4 to 219.8
   * - global route
     - 216.5 to 299.0
     - 169.6 to 209.8
   * - final
     - 199.3 to 285.2
     - 159.2 to 193.5

An earlier trial moved late clock gates up the tree on global-route
parasitics. Moving many gates at once loaded the upper nets, the gated
registers came later in each round (292.7 ps to 316.0 ps for one counter's
gate), and the trial was stopped and left out.

Clock report
------------

The clock report was run on the top's flow extraction (the top's sign-off
extraction was not yet written) and the partition's sign-off extraction::

    func   SS      skew lclk              100     50.6      pass    17162 registers at top u_link0 u_link1 u_link2 u_link3, 485.6 to 536.1 ps, latest u_link0/u_deskew/g_entry[0].g_group[0].word_q[36]$_DFF_P_/CLK
    func   SS      insertion lclk         595     536.1     pass    from lclk, latest u_link0/u_deskew/g_entry[0].g_group[0].word_q[36]$_DFF_P_/CLK
    func   SS      lclk to lclk_d4 pairs  100     54.6      pass    1623 pairs, worst g_col[3].u_cfg/cfg_bitoff[15]$_SDFFE_PP0P_/CLK to u_link3/u_xbar/bitoff[15]$_DFF_P_/CLK (-54.6 ps capture minus launch)

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.5
     - Release 1.6
   * - ``lclk`` insertion, skew (ps)
     - 638.4, 119.5
     - 536.1, 50.6
   * - ``lclk_d2`` insertion, skew (ps)
     - 627.6, 42.9
     - 591.5, 67.1
   * - ``lclk_d4`` insertion, skew (ps)
     - 626.2, 57.2
     - 586.5, 61.5

Sign-off
--------

The partition's whole sign-off (``--record``) gives SIGNOFF FAIL with 24
checks passed::

    fail slew/func/SS: 57 pins over; worst u_capture/cap_data[162]$_DFF_P_/SE 0.3487 ns (at most 0.32)
    fail setup/func/SS: -0.002588 ns (at least 0), phy_rxd[45] to u_capture/cap_data[45]$_DFF_P_/D; 3 of 12745 endpoints miss, by 0.004022 ns in all
    fail power_mw: 15.809 (at most 15.62)

- The setup miss is a capture bit. ``link-eco`` keeps its last matching
  cell, because hold at FF would fall from 25.1 ps to about 13 ps, below
  the 15 ps floor that the stage keeps.
- The 57 scan-enable pins all hang on one ``BUFx2`` that placement's repair
  inserted. Release 1.5's net of the same buffer had 5 pins. Why the later
  repairs left it was not read.
- Power rose by 0.54 mW. It was not split by unit. The SLVT clock buffers
  and the capture spine's 8 delay buffers (4 before) are the likely causes.
- Everything else passes: bench 18 of 18, gatesim 24 of 24, mutants with
  the same two survivors as release 1.5, coverage 99.5% and 96.6%, DRC,
  LVS, IR, equivalence, and hold +6.5 ps at FF (+4.5 ps before).

The top's whole sign-off on that partition (``--record``) gives SIGNOFF FAIL
with 27 checks passed. Slack passes (setup +19.3 ps at SS, hold +7.9 ps at
FF), and so does ``electrical``::

    fail final/test=skew,seed=2: fails from seed3: BENCH FAIL, after: ERROR at 32255.959 ns: link 2: phy_train rose at 32255.070 ns, not two lclk cycles after an lclk_d4 edge
    fail final/test=repair,seed=3: fails from seed3: BENCH FAIL, after: ERROR at 9892.700 ns: link 1: PERR9 reads 0000, expected 0226 under mask ffff
    fail final/test=dbi_parity,seed=4: fails from seed3: BENCH FAIL, after: ERROR at 3892.700 ns: link 1: PERR1 reads 0002, expected 0001 under mask ffff
    fail final/test=reset_phy,seed=7: fails from seed3: BENCH FAIL, after: ERROR at 1374.969 ns: link 1: phy_train rose at 1365.795 ns, not two lclk cycles after an lclk_d4 edge
    fail lrx_link: no run of its own has judged this GDS

- The four gate-level failures are all from the third random start on
  the final netlist. The other two random starts, all ones, and the
  synthesized netlist pass. Release 1.5's top, with the same top RTL,
  passed 24 of 24, and the partition's netlist is the only change below the
  top. The simulation has no cell delays, so a difference in how many
  buffers the partition's ``lclk`` tree and the top's ``lclk_d4`` registers
  see could order a crossing differently. That is suspected and was not
  confirmed.
- ``levels`` fails because the partition's run failed.
- The recorded ``power_mw`` of 57.32 mW is the top's own cells and SRAMs
  alone: this run did not count the four partitions, so the top's power
  goal passed on a figure without them. runs/034 counts them at 15.81 mW
  each and gives 120.55 mW against the 119.2 mW goal (estimate), which is
  the figure runs/signoff.csv holds.
- Mutants: all 30 of 30, control 18 of 20 with the same two survivors as
  release 1.5 (``top_rxbuf.sv:170``, ``link_dbi.sv:158``). Coverage 99.8%
  and 97.9%.

Not run
-------

Flat timing, view-flat, scan-final, the level report, hand-off, the
four-state and clock-phase simulations, clkrace, equivalence proofs and
bench depths were not run on release 1.6. No ECO was tried for the
partition's three misses, because any change to the partition changes its
views, and the top would then need its own layout again.

.. figure:: lrx_top_r16_final.png

   The routed top of release 1.6.

.. figure:: lrx_link_r16_final.png

   The routed partition of release 1.6.
