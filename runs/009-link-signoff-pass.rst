Partition sign-off pass
=======================

The third whole run of ``signoff run signoff/lrx_link.toml`` (``--record``,
at 6 threads) on the unchanged routed partition of runs/008 ended::

    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  clocks       28 of 28 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 772 s
    SIGNOFF PASS lrx_link: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first figures were written to runs/signoff.csv, so the record check has
nothing to compare yet.

Cause of the gate-level misses
------------------------------

In runs/008 every gate-level run failed on the bench's switch model, which
judged the port before reset had acted. With that fixed, one run still
failed, from all ones, on the synthesized and the final netlist alike::

    ERROR at 9882.700 ns: link 1: PERR9 reads 0227, expected 0233 under mask ffff

The same binary fails on RTL with ``+verilator+rand+reset+1``, so synthesis
was not the cause. At power-up the ``phy_train`` flop starts at one and falls
1.3 ns later. The far-end model followed that pulse, trained, sent start of
data and a whole data epoch with the lane 9 noise on, all while link 1 was
held in reset. It counted 12 parity errors that the block never received
(551 + 12 = 563). After reset both sides counted the same 551 errors, and a
random start that sets the training register fails in the same way, so no
register of the block lacks a reset.

Fix
---

The testbench now hides ``phy_train`` from the far end while ``lrst_n`` is
low (tb/lrx_tb.sv). The pin is undefined until reset acts (doc/interface.rst),
and the bench holds ``lrst_n`` low for its first 200 lclk cycles.

.. list-table::
   :header-rows: 1

   * - Check
     - runs/008
     - This run
   * - gatesim
     - 2 of 24
     - 24 of 24
   * - clocks
     - open (offset rule matched no register)
     - 28 of 28
   * - setup, func SS / hold, func FF / hold, shift SS (ps)
     - +4.2 / +2.9 / +15.4
     - +4.2 / +2.9 / +15.4
   * - IR drop
     - 0.43%
     - 0.43%
   * - verdict
     - FAIL
     - PASS

The RTL and the layout are unchanged, so every layout figure is that of
runs/008. Clock latency is 242 ps and skew 68.6 ps at the worst corner.
