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
