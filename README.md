# Bisbeeite-LRX

Bisbeeite-LRX is the four-link SerDes receive block of a memory cube's logic
die, in ASAP7 at 1.125 GHz. Each link brings 22 lanes of 8-bit words from the
PHY. The block captures them on the PHY's clock, crosses them through an
elastic buffer into the link clock, replaces failed lanes with spares through
a crossbar, aligns and deskews the lanes, decodes DBI, checks parity, counts
errors, and hands 512-bit beats to the switch under valid, ready and credits.
One link partition (`lrx_link`) is hardened once and placed four times under
the top (`lrx_top`), which holds the receive buffers on 16 two-port SRAMs, the
switch ports, the training sequencers, the register-ring node and one clock
divider in each link column.

The partition is signed off (SIGNOFF PASS). The top is not: its whole
sign-off run says SIGNOFF FAIL, with `ir`, `sdc` and `rtl` failed and `slack`
and `electrical` open. A later run of `sdc` alone on the same layout, with
the scan ports' functional entry restored, passes 27 of 27 items. The rest is
listed under State below and in `signoff/pending`.

![The routed top: four link partitions along the south edge, each link's four
SRAMs standing in the strip above them, the reset controller and ring node at
the west end](runs/lrx_top_final.png)

## Targets and results

Figures come from runs/013 (runs/013-column-dividers.rst), made with the flow
of commit 808e27d, whose RTL last changed in 7ce5ae3 (one divider per link
column). The later commits add the power grid's strap along the port-buffer
band and the scan ports' functional entry in the top's sign-off
configuration, and have not been run through the flow. The partition's
figures come from its whole sign-off run on the routed layout after its
capture ECO. The top's come from its whole sign-off
run on the layout after its hold ECO, timed on the partition's routed timing
views, so they are estimates wherever a path enters a partition. Flat timing
and the clock figures come from the project's scripts on both final layouts
with sign-off's parasitics. The SRAM has a typical-only view, so every top
figure that passes through an SRAM is an estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 lclk cycles | 20, and the exact latency of every beat phase checked | bench `workload`, `skew` |
| Bench runs | all pass | 12 of 12 on RTL at each level, 24 of 24 gate-level runs at each level | runs/013 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | runs/004, runs/013 |
| Mutants caught, partition draw | the same | 28 of 30, 15 of 20 | runs/004 |
| Coverage, lines and branches | 90% | top 99.7% and 98.4%, partition 99.4% and 97.9% | runs/013 |
| Partition cells | about 24,000 | 23,983 synthesized, 22,463 logic cells final | runs/013 |
| Top cells of its own | 25,000 (ceiling 50,000) | 25,106 synthesized, 22,617 logic cells final | runs/013 |
| Partition outline and utilization | 2:1, 54% start, at most 7,520 um2 | 122.58 x 61.29 um (7,513 um2), 65.8% final | runs/013 |
| Top outline | partitions in a row, channels at most 12 um, at most 57,600 um2 | 542.48 x 106.11 um (57,563 um2), 10.48 um channels | runs/013, `make level-report` |
| Partition setup / hold, func and shift, every corner | 0 | +24.6 ps (rxclk capture, SS) / +5.5 ps (FF) | runs/013 |
| Receive capture window, per bit | centred | setup at SS +24.6 ps, hold at FF +31.5 ps at the worst bits | runs/013 |
| Partition static IR drop | 1.0% | 0.39% VDD, 0.38% VSS | runs/013 |
| Partition DRC, LVS, whole sign-off | clean, SIGNOFF PASS | passed, SIGNOFF PASS with 27 checks | runs/013 |
| Partition power at the workload (TT) | | 17.25 mW | runs/013 |
| Partition SLVT share | at most 32% | 20.4% of cells | `make level-report` |
| Top setup, func and shift, every corner | 0 | +29.5 ps (PHY outputs, func SS) | runs/013 |
| Top hold, func | 0 | +9.7 ps at FF, +25.1 ps at SS | runs/013 |
| Top hold, shift | 0 | -36.3 ps at SS, -28.1 ps at FF (`scan_in[67]` to a receive buffer flop's scan input) | runs/013 |
| Top electrical | within Liberty and the SDC, a buffer at each port | every switching port buffered; 62 pins over the slew limit at SS, worst 1.365 ns at the clock muxes' `test_mode` select | runs/013 |
| Top static IR drop | 2.0% | VDD 32.8% in the band of PHY port buffers at the east end, VSS 1.22% | runs/013 |
| Top DRC, LVS, equivalence with synthesis | clean | passed | runs/013 |
| Top netlist against the RTL (`rtl`) | matches | 182 registers and 122 partition inputs unmatched or differing, not diagnosed | runs/013 |
| Top SLVT share | at most 32% | 15.2% of cells | `make level-report` |
| Top power at the workload, partitions and SRAMs included | | 126.8 mW (typical-only SRAM view, estimate) | runs/013 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; `ir`, `sdc`, `rtl` failed, `slack`, `electrical` open | runs/013 |
| Flat timing, func SS / FF | 0 | setup +31.2 / +166.9 ps, hold +15.5 / +2.4 ps; `phy<n>_rxd` hold from the partition pin +61.8 / +36.7 ps | runs/013, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup met; hold -60.7 / -42.5 ps, one scan path at the top | runs/013 |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 575.3 / 638.6 / 637.1 ps (FF 380.8 / 415.4 / 416.6) | runs/013, `make clock-report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 44.7 / 114.0 / 117.0 / 80.5 ps (FF 30.9 / 69.4 / 71.0 / 47.9) | runs/013 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 49.5 and 81.1 ps, FF 24.0 and 46.9 ps; shift SS 38.4 and 73.1 ps | runs/013 |
| Divided clocks' lag at the partition pins | within the partition's stated lag | SS 86.6 to 106.6 ps against 97 to 113, FF 48.6 to 57.9 ps against 57 to 67 | runs/013 |
| Scan chains | within one domain, about 400 flops | 16 partition chains and 80 top chains shift end to end on the final netlists | `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges at all four partitions | 618 of 618 checks on RTL; final netlists with SDF at SS and FF: reset and shift with a cleared synchronizer pass, leaving shift without a reset or with an lrst_n pulse gives one 2-cycle divided period at every probe point (no phase error), the rest not run to the end | `make clkphase`, `make clkphase-netlist` |
| No unknown control output after reset | none | 73 of 73 checks | `make fourstate` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files built from the final layouts | `make handoff` |

## State

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
tables with DR-01 to DR-17, SR-1 to SR-5 and, for the column dividers, CR-01
to CR-08 (doc/design_review.rst), the reference model and its 106 tests, the
RTL of both levels, the sign-off bench with its extra runs for test mode,
resets and meeting requests, mutants and coverage (both in CI), the
constraints of both modes at both levels, the post-route extraction that
agrees with sign-off's (runs/012), and the partition from RTL to GDS with
SIGNOFF PASS (runs/013). Flat timing in `func` passes at SS and FF, and the
clock insertion, lclk skew and lclk-to-divided pairs are inside their targets
at every corner and mode.

Open, each a row of `signoff/pending` with its figure:

- `lrx_top:ir`: the band of PHY port buffers under the partitions is fed
  only from the channels, so VDD drops 32.8% at its east end. The flow at the
  current commit lays an M8 strap of each rail along the band
  (`flow/scripts/top_pdn.tcl`); it has been run through the power-grid stage
  only, not yet through the rest of the top or sign-off.
- `lrx_top:slack`: one scan path in shift misses hold (-36.3 ps at SS) after
  the hold ECO moved the reference register of the scan ports' budget.
- `lrx_top:electrical`: 62 pins over the slew limit, on the `test_mode`
  select of the clock muxes and other nets held constant in `func`, which
  repair leaves alone.
- `lrx_top:rtl`: 182 registers (sequencer fold and configuration delay
  registers, ring node line data) and 122 partition inputs are unmatched or
  differ against the RTL. Equivalence of the final netlist with synthesis and
  all 24 gate-level bench runs pass, and the cause has not been found.
- `clock_report`: divided-clock skew at SS 114.0 and 117.0 ps (the top's
  column registers against the partitions' leaves), rxclk skew 80.5 ps, and
  the divided clocks' lag at the partition pins outside the partition's
  stated values in 14 of 16 cases at SS and FF.
- `flat_timing`: the same shift scan path at the top (-60.7 ps at SS).
- `clkphase_netlist`: on the final netlists with SDF at SS and FF, leaving
  shift without a reset or with an lrst_n pulse gives one divided period of
  2 lclk cycles across the divider hold at every probe point, with no phase
  or edge error; the RTL passes the same scenarios, and a shift that leaves
  the reset synchronizer cleared passes on the netlist too. The minimum-reset
  and short-pulse scenarios did not finish in this session.

Release 1.0 has not been made: no `make signoff` has yet run from a clean
checkout on the current flow. The design is not signed off.

RTL freeze: the RTL is frozen at 7ce5ae3, whose change (one divider per link
column) was made for the review findings and pending classes named in its
commit message. A later change to rtl/ needs such a reason too.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `lrx_pkg.sv` holds the sizes |
| `rtl/macro/` | two-port simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench (the sign-off bench) |
| `model/` | Python reference model of one link and the top's buffering |
| `tests/` | model tests, clock-phase, four-state and scan shift simulations |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels, constraints by mode |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the plan, the interface specification, constraints, review table, integration notes |
| `runs/` | the runs table, run records, layout pictures and report excerpts |

## Running

You need the installed tools OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. Make `build/` a
link to a folder with room for the databases before a long run.

The test command, which CI runs, is:

    make test

It runs the reference model's tests, the sign-off bench on both levels and its
mutants, the clock-phase and four-state simulations, the partition's flow
through global placement with its floorplan check, the partition's scan shift
simulation, and `signoff run --early` on both levels,
and ends with a line `N passed, N failed`.

Other targets: `make link-place`, `make top-place` (each level to placement),
`make link-final`, `make top-final` (each level to GDS, each through its
scripted ECO on the routed database: `link-eco` centres the receive capture,
`top-eco` repairs hold), `make bench`, `make clkphase`, `make fourstate`, and
`make clkphase-netlist` (the clock-phase simulation on both final netlists
with SDF from sign-off's parasitics at SS and FF, about an hour a corner).

`make handoff` (also a step of `make signoff`, after the level report)
builds the hand-off set of both levels into `build/handoff/` (`HANDOFF_DIR`)
from the final databases, the partition's views and sign-off's SPEF: the GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, flat SDC of both modes, pin and
budget tables and a manifest, failing on any missing input.

The sign-off target is:

    make signoff

It runs the whole `signoff run` of the partition and then of the top (on the
partition's routed views), then the project's own checks on the final
layouts: flat timing across both levels in both modes at SS and FF
(`make flat-timing`, including the `phy<n>_rxd` hold check from the
partition pin), the clock insertion, skew, divided-clock and clock-slew
measurement at every corner (`make clock-report`), the four-state and
clock-phase simulations, scan shift through every chain of both final
netlists (`make scan-final`), and the level report of threshold-voltage
share, utilization, channels and IR drop (`make level-report`, with its own
test on bad inputs). Every step runs, and the target fails if any failed.
Only SIGNOFF PASS from the `signoff` command is signed off; the project's own
checks stand beside it and are not part of it.
