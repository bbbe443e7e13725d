Clock-phase simulation
======================

The clock-phase simulation (``tests/clkphase``) shows that ``lclk_d2`` and
``lclk_d4`` rise on the ``lclk`` edges that the generated-clock definitions
assume (:doc:`plan`, Clocks and modes): every ``lclk_d2`` rise on an ``lclk``
rise, every ``lclk_d4`` rise on an ``lclk_d2`` rise, and all four link columns
in one phase, so that each divided clock rises on the same ``lclk`` edge at
every probe point. It runs on RTL and, for review row CR-08
(:doc:`design_review`), on the final netlists of both levels with delays from
sign-off's parasitics at SS and FF.

Running it
----------

On RTL::

    make clkphase

which runs ``tests/clkphase/run.sh``. ``BUILD`` sets the work folder
(``build/clkphase``) and ``CLKGEN`` the divider source (``rtl/lrx_clkgen.sv``),
so that the bench can be tried on a wrong divider in a folder of your own.
The run ends with a line ``N passed, M failed`` and fails unless M is 0.

On the final netlists::

    make clkphase-netlist

which runs ``tests/clkphase/run_netlist.sh``. It needs
``build/lrx_top/final/6_final.v``, ``build/lrx_link/final/6_final.v``, the
parasitics ``build/signoff/<level>/parasitics/{SS,FF}.spef`` of both levels,
the partition's timing views ``build/lrx_link/views/lrx_link_{slow,fast}.lib``,
the kit's Liberty and cell Verilog and ``rtl/macro/fakeregfile_64x64.sv``. A
missing file stops it with ``clkphase-netlist: FAIL: missing <file>``; nothing
is skipped. The script

1. builds the cell models from the kit's RVT Verilog
   (``$FLOW_HOME/platforms/asap7/verilog/stdcell``) as RVT, LVT and SLVT cells
   at 1 ps precision (``tests/clkphase/netlist_prep.py cells``), in the work
   folder only;
2. copies both netlists with their escaped instance names renamed (``e_`` and
   the name with every character other than a letter, digit or ``_`` made
   ``_``), because Icarus splits an SDF path at every ``.`` and cannot find
   ``g_col[0].u_rxbuf/...``;
3. writes the SDF of each level at each corner with OpenSTA
   (``tests/clkphase/write_sdf.tcl``): the corner's RVT, LVT and SLVT Liberty,
   the SRAM's typical view, for the top the partition's routed timing view of
   the corner, ``read_verilog`` and ``link_design``, ``read_spef`` of
   sign-off's parasitics, a stop if a loaded pin has none, and ``write_sdf``;
4. renames the SDF paths the same way, drops the COND arcs (Icarus does not
   match them; OpenSTA writes a plain arc beside most, and an arc that has
   COND entries only, as on some XOR and XNOR cells, is kept as one plain arc
   over all its conditions), the timing checks and the ``lrx_link`` and SRAM
   cells of the top's SDF;
5. compiles with ``iverilog -gspecify -ginterconnect``, with ``-T max`` at SS
   and ``-T min`` at FF, annotates the partition's SDF on each of
   ``u_link0`` to ``u_link3`` and then the top's, and runs the scenarios
   after the power-up reset in three groups, each a simulation of its own
   that starts with the power-up reset: the scan shift cases (``shift``),
   the minimum resets (``minimum``) and the short pulses (``short``). Both
   corners run at once, so six simulations go side by side.
   Icarus takes about 13 minutes for each of the five annotations, so a
   simulation spends about 65 minutes before its first ``lclk`` edge. The
   scenarios run 150 ``lclk`` cycles after each event instead of RTL's 300.

A corner passes when each of its groups ends with a summary line, no failed
check and no ``SDF ERROR``. ``CLKPHASE_PARTS`` picks the groups, and ``all``
runs every scenario in one simulation, as ``make clkphase`` does on RTL.
The bench's ``+no_sdf`` runs a netlist with zero-delay cells for debugging
the bench only; its races make the hold and register checks meaningless, and
the script never uses it.
The work folder is ``build/clkphase_netlist`` (``BUILD``), ``CORNERS`` picks
corners, and ``CLKPHASE_DIVIDER=single`` points the divider probes at the
first full pass's single ``u_clkgen`` so that the mechanics run on the old
layouts. The script stops if the switch does not match the netlist.

Probe points
------------

Each probe point records the rises of its ``lclk_d2`` and ``lclk_d4`` and
gives each to an ``lclk`` edge by its index, counted from time 0. On RTL the
reference is the ``lclk`` pin and a divided rise must fall in the same time
step as its edge. On a netlist each probe's reference is ``lclk`` at the same
depth of the tree: the divider flops' clock pin for the divider outputs, the
partition's ``lclk`` pin for its divided pins, and an ``lclk`` leaf of
partition *n* (the gear register ``cfg_run_d``) for the registers and
``sw<n>_clk``. Each rise is given to the nearest reference edge, must lie
within a quarter ``lclk`` period (222 ps) of it, and its offsets are printed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Probe, for each column *n*
     - Signals (netlist: cell pins)
   * - column *n* divider outputs
     - ``g_col[n].u_clkgen`` ``lclk_d2``, ``lclk_d4`` (the mux cells' ``Y``)
   * - ``u_link<n>`` clock pins
     - the partition's ``lclk_d2`` and ``lclk_d4`` pins
   * - ``u_link<n>`` registers
     - ``u_gear.rst_d2_n`` on ``lclk_d2`` and ``u_csr.rst_d4_n`` on
       ``lclk_d4``, clock pin and output
   * - column *n* top registers
     - ``g_col[n].u_rxbuf.phase_d2`` on ``lclk_d2`` and ``phase_d4`` on
       ``lclk_d4``, clock pin and output
   * - ``sw<n>_clk`` pin
     - the forwarded ``lclk_d4``
   * - west end registers (once)
     - ``d2_rst_n`` and ``d4_rst_n`` of the top, on column 0's divider

The divider hold is read at the hold register's output on each rise of column
0's divider clock (RTL: the ``lclk`` pin), so that ``held[k]`` is what the
dividers take on edge *k*.

Scenarios
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scenario
     - Stimulus
   * - after reset
     - ``lrst_n`` low for 200 ``lclk`` cycles after power-up, then 300 cycles
       run (150 on a netlist), as after every event below
   * - after shift
     - scan shift: ``lclk`` stopped, ``test_mode`` then ``scan_en`` high, 40
       cycles at 100 MHz, ``lclk`` stopped, ``scan_en`` then ``test_mode``
       low; no reset after it
   * - after shift and reset
     - the same shift, then an ``lrst_n`` pulse of 200 cycles
   * - after shift with a cleared synchronizer
     - the same shift with the reset synchronizer left at 0 (RTL: its
       register set to 0; netlist: its third stage forced to 0 for three
       ``lclk`` edges), which starts an internal reset
   * - after a reset within shift
     - ``lrst_n`` low from shift cycle 5 to 25
   * - after a reset asserted in shift
     - ``lrst_n`` low from shift cycle 5 until 200 ``lclk`` cycles after the
       exit
   * - minimum reset 0 to 3
     - ``lrst_n`` of 200 + *i* cycles (the minimum of :doc:`interface` and up
       to three more), asserted *i* cycles after an ``lclk_d4`` rise, so that
       the release falls in each of the four ``lclk_d4`` phases
   * - short pulse *L*/*i*
     - ``lrst_n`` low for *L* = 1, 2, 3 cycles, asserted *i* = 0 to 3 cycles
       after an ``lclk_d4`` rise; an observation only

Checks
------

Every check is judged for every probe point in every scenario over the
scenario's ``lclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - known
     - a divided clock is X or Z at an ``lclk`` edge
   * - on an ``lclk`` rise
     - a divided rise is not in the time step of an ``lclk`` rise (RTL) or
       more than 222 ps from the nearest ``lclk`` leaf rise (netlist), or two
       rises fall to one edge
   * - ``lclk_d4`` on ``lclk_d2``
     - an ``lclk_d4`` rise comes without an ``lclk_d2`` rise on the same edge
   * - periods
     - while the dividers run, an ``lclk_d2`` period is not 2 edges or an
       ``lclk_d4`` period not 4, or a rise is missing
   * - held
     - a divided clock rises on an edge where the dividers are held
   * - restart
     - the first edge after a hold does not raise both clocks
   * - test mode
     - on an edge with ``test_mode`` high a divided clock does not follow
       ``lclk``
   * - stretched only
     - a divided period across a hold is shorter than nominal (not judged for
       the short pulses, whose periods are reported)
   * - one phase
     - a probe's rises differ on any edge from column 0's divider
   * - activity
     - fewer than 100 ``lclk_d2`` or 50 ``lclk_d4`` rises in the scenario
       (50 and 25 on a netlist)
   * - registers
     - a probe register changes other than just after its clock rise (same
       time step on RTL, 0 to 400 ps after on a netlist), or a register that
       must change does not (top registers always, partition and west end
       registers after a reset)
   * - hold length
     - the dividers are held more than 4 ``lclk`` cycles outside test mode
   * - release phases
     - the minimum resets do not release in all four ``lclk_d4`` phases

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Run
     - Result
     - Source
   * - RTL, one divider a column
     - 618 passed, 0 failed
     - ``make clkphase``, ``rtl/lrx_top.sv`` of the working tree over commit
       4b5a5d5
   * - Final netlists, one divider a column, runs/013
     - after reset and after a shift with a cleared synchronizer, every check
       passed at SS and FF; after a shift without a reset or with an
       ``lrst_n`` pulse, one ``lclk_d4`` period of 2 ``lclk`` cycles at all
       21 probe points (the scanned reset synchronizer, see Limits)
     - ``make clkphase-netlist`` on the layouts of runs/013
   * - Final netlists, one divider a column, runs/014
     - every check passed at SS and FF, 680 at each corner (181 in the
       shift group, 156 in the minimum resets, 343 in the short pulses,
       each group counting its own power-up reset)
     - ``tests/clkphase/run_netlist.sh`` on copies of the final netlists,
       parasitics and partition views of runs/014, both corners and all
       three groups side by side, 1 h 44 min in all
   * - Final netlists, one divider a column, runs/015 (release 1.0)
     - every check passed at SS and FF, 680 at each corner, with the same
       minimum-reset and short-pulse figures as runs/014
     - ``tests/clkphase/run_netlist.sh`` in the clean checkout of 218c010 on
       its own build, 1 h 42 min
   * - Final netlists, one divider a column, runs/016
     - every check passed at SS and FF, 680 at each corner
     - ``tests/clkphase/run_netlist.sh`` in the clean checkout of b6d2f1c on
       its own build, 1 h 40 min
   * - Final netlists, one divider a column, runs/018 (release 1.1)
     - every check passed at SS and FF, 680 at each corner (181 in the shift
       group, 156 in the minimum resets, 343 in the short pulses)
     - ``make clkphase-netlist`` in the second build of 756b2e2, whose
       final netlists and sign-off parasitics equal those of the clean run
       (runs/018)
   * - Final netlists, single divider of the first full pass (mechanics)
     - no result: the 29 checks it had printed when this page was written
       (all of the first scenario, after reset, but its hold length) passed
       at SS and at FF, but a flow run rewrote the partition's final netlist
       and parasitics during the run
     - ``CLKPHASE_DIVIDER=single`` ``tests/clkphase/run_netlist.sh``, top of
       runs/011, 25 December; the script now fingerprints its inputs and
       fails if one changes

The bench's own test: with a divider that leaves the hold one ``lclk`` cycle
late in column 3 only (CR-08's failing case), every column 3 probe fails the
restart and one-phase checks (508 passed, 110 failed); with a divider whose
``lclk_d4`` toggles when ``lclk_d2`` falls, every probe fails ``lclk_d4`` on
``lclk_d2`` (156 passed, 462 failed). Both models were passed through
``CLKGEN`` into a build folder and are not part of the design.

Minimum resets stretch one ``lclk_d4`` period across the hold to 5, 6, 7 and
8 ``lclk`` cycles for releases in phases 0 to 3, and never shorten one. Short
pulses, as :doc:`interface` allows, gave one short ``lclk_d4`` period at every
probe in three of the twelve cases: a pulse of 1 cycle asserted 0 or 1 cycles
after an ``lclk_d4`` rise (periods of 2 and 3 cycles) and a pulse of 2 cycles
asserted 0 cycles after one (3 cycles). No pulse of 3 cycles gave a short
period, and all four columns stayed in one phase in every case.

The final netlists of runs/014 and runs/015 give the same figures at FF. At SS every
case falls one phase later (minimum resets 8, 5, 6 and 7 cycles, short
periods after pulses asserted 1 or 2 cycles after a rise). The bench
changes ``lrst_n`` half an ``lclk`` period ahead of an edge, while the path
from the pin to the reset synchronizer is bounded to a whole period, so at SS
the synchronizer can take the change one edge later. That path's delay was
not read out.

What is annotated
-----------------

On the layouts of 25 December the partition's SDF held about 59,000 IOPATH
and 77,700 INTERCONNECT entries and the top's 49,500 and 71,900, all
annotated. Left out: 52,700 and 37,600 COND arcs (1,162 and 2,156 arcs with
COND entries only were kept as one plain arc each), every timing check, the
top's ``lrx_link`` and SRAM cells, and the top's 14 wires from a bit of
``ring_in_data`` to more than one load, on which vvp cannot insert a delay.
Clocks, the dividers, the hold path and the probe registers are fully
annotated.

Limits
------

- RTL has no delays: the four dividers leave the hold on the same edge
  whatever the hold register's route does. Only the netlist run shows a
  divider that starts late.
- Icarus does not model timing checks, so a setup or hold violation never
  gives X; a late hold at one divider shows only as a phase difference.
- On a netlist the annotation takes IOPATH and INTERCONNECT delays. It drops
  COND arcs (the plain arc that OpenSTA writes beside them, or the widest of
  them, takes their place), pulse limits and timing checks, and the SRAM and
  the partition's own abstract arcs in the top's SDF have no delay. The SRAM
  model has no delay at all.
- The per-level SDF gives the top's nets their load at the partition pins from
  the partition's timing view, not from its own wires.
- Sign-off's SPEF is one extraction for every corner, so SS and FF differ by
  cell delays only, and ``-T max`` or ``-T min`` takes one value of each
  delay, not OCV.
- The 222 ps tolerance only ties a rise to its ``lclk`` edge. The lag between
  ``lclk`` and the divided clocks at flops that exchange data is bounded by
  timing (100 ps), not here.
- The cell models run at 1 ps precision, so every annotated delay is rounded
  to 1 ps, and a wire delay on a net that ends at a port of the top is
  applied at the bench's side of the port.
- On a netlist the scan chains are real: the shift loads each chain from
  ``scan_in`` (held at 0), so the state after a shift differs from RTL's,
  which has no chains; a cleared reset synchronizer is forced at its third
  stage only. On the layouts of runs/013 the top's reset synchronizer sat on
  a chain, and the load of 101 that a held ``scan_in`` gives it started a
  one-cycle internal reset at the first edge after the shift, so that
  ``lclk_d4`` ran one period of two ``lclk`` cycles. The RTL run shows the
  same when that state is forced at the exit. The synchronizer has been off
  the chains since runs/014.
- The netlist probes name cells by the synthesis names of the first full
  pass. A new netlist that names them differently stops the compile, and the
  names in ``tests/clkphase/clkphase_probes_netlist.svh`` must follow.
