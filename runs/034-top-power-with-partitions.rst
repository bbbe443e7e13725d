The top's power with its partitions counted
===========================================

Both levels of release 1.6 were built again from the sources of a1363dd in
an empty build folder on a new machine (``make link-views``, then ``make
top-final``), and each level's whole sign-off ran on them: the partition's
with ``make link-signoff``, then the top's with ``signoff run
signoff/lrx_top.toml --out build/signoff/lrx_top -j 8 --record``. The flow
gave release 1.6's layouts again: the partition's capture ECO printed the
same window as runs/033, and every figure that sign-off records for either
level equals runs/033's, except the top's ``power_mw``.

::

    eco: capture window after the ECO, worst setup -2.6 ps at SS, worst hold 12.5 ps at FF

The top's power
---------------

Sign-off's ``power`` check at the top counts each ``lrx_link`` copy with
the power of the partition's own run when that run is under
``build/signoff/lrx_link``. The partition's run gave SIGNOFF OPEN, its three
failed checks each on a row of ``tb/pending``, and the top's run counted it:

::

    PASS  power        8 of 8 items passed, 1036 s
            note: each lrx_link counts with the 15.81 mW of its own run
            note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 120.55 (at most 119.2) [open: ...]

runs/033 recorded 57.32 mW for the top, from a run in which the partition
was not counted. This run recorded 120.553 mW in runs/signoff.csv; no other
figure of either level changed there.

.. list-table:: The top's power at the workload, TT (mW)
   :header-rows: 1

   * - Part
     - Figure
   * - the top's own cells and the 16 SRAMs (SRAMs from a typical-only view: estimate)
     - 57.32
   * - four partitions at 15.809 mW
     - 63.24
   * - ``power_mw``
     - 120.55, against the goal of at most 119.2

The top misses its goal by 1.35 mW. The partition's own miss (15.81 mW
against 15.62) gives 0.76 mW of that; four partitions at 15.47 mW or less
would meet the top's goal with the top's own figure unchanged. No power
recovery was run on this layout. Both goals stand in ``tb/pending`` as
misses with these figures.

Verdicts
--------

::

    SIGNOFF OPEN lrx_link (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lrx_top (not signed off): 26 passed; open: gatesim, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``record`` was not compared in this run, since ``--record``
wrote it. ``gatesim`` failed the same four runs from the third random
start as runs/033 (20 of 24).

The record check
----------------

A run of the top with ``--only power,goals,record`` after the commit of the
new figure (own output folder) compared it:

::

    PASS  record       2 of 2 items passed, 0 s
    figures: power_mw=120.55

Its ``goals`` check erred on the figures that only the checks left out
measure (bench, size), as a partial run does, and failed ``power_mw`` on
its pending row.

The other steps of ``make signoff``
-----------------------------------

Each step ran on its own on the same build, after the two sign-off runs
(``make <step>``); ``make signoff`` did not run as one command.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``clock-report``, sign-off's extraction of both levels
     - PASS at SS, TT and FF in both modes; at SS ``lclk`` insertion
       536.1 ps and skew 50.6 ps, ``lclk_d2`` 591.5 / 67.1 ps, ``lclk_d4``
       586.5 / 61.5 ps, ``rxclk`` insertion at most 209.7 ps and skew at
       most 25.7 ps, lags 91.7 to 107.9 ps, pairs 57.1 and 54.6 ps
   * - ``flat-timing``
     - PASS; func setup +26.9 ps at SS (``u_link3/u_csr/u_hold_gate/u_icg``
       enable), hold +7.5 ps at FF; ``phy<n>_rxd`` setup +41.6 ps at SS
       (``cap_data[45]``), hold +18.6 ps at FF
   * - ``fourstate``, ``clkphase``, ``clkrace``
     - 73 of 73, 618 of 618, 30 of 30
   * - ``scan-final``
     - 16 of 16 partition chains, 80 of 80 top chains
   * - ``level-report``
     - PASS; SLVT 20.2% of the partition's cells and 17.4% of the top's,
       IR drop 0.391% and 1.523%
   * - ``handoff``
     - 26 files listed in its manifest
   * - ``level-report-test``
     - 7 of 7

Flat timing gives ``phy_rxd[45]`` +41.6 ps of setup at SS from the top's
ports, where the partition's own sign-off, on its input budget, gives
-2.6 ps; the two were not reconciled here.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` was started as one command from a clone of 24bdb6c (the
same design sources as a1363dd for both levels) in an empty build folder,
on a 15-core 2.0 GHz machine. Its first step built the partition from synthesis (the capture
ECO printed the same window as above) and ran its whole sign-off:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN lrx_link (not signed off): 25 passed; open: slack, electrical, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its record check held every recorded figure of the partition to
``runs/signoff.csv`` (``power_mw`` 15.809, setup -2.6 ps at SS, hold
+6.5 ps, 24,722 cells), and each open check failed only on its row of
``tb/pending``. The partition took 1 h 42 min to ``link-final`` on this
machine and its sign-off 25 min. The run was stopped at the start of its
second step, the top's layout (about 2.5 h on an earlier machine), so the
top's sign-off, flat timing, the clock report and the later steps did not
run in it.
