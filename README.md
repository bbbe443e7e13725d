# Bisbeeite-LRX

Bisbeeite-LRX is the four-link SerDes receive block of a memory cube's logic
die, in ASAP7 at 1.125 GHz. Each link brings 22 lanes of 8-bit words from the
PHY. The block captures them on the PHY's clock, crosses them through an
elastic buffer into the link clock, replaces failed lanes with spares through
a crossbar, aligns and deskews the lanes, decodes DBI, checks parity, counts
errors, and hands 512-bit beats to the switch under valid, ready and credits.
One link partition (`lrx_link`) is hardened once and placed four times under
the top (`lrx_top`), which holds the receive buffers on 16 two-port SRAMs, the
switch ports, the training sequencers, the register-ring node and the clock
divider.

![The routed top: four link partitions along the south edge, each link's four
SRAMs standing in the strip above them, the divider and reset controller at
the west end](runs/lrx_top_final.png)

## Targets and results

Figures come from the runs at commit 3695ada and later. The RTL has not
changed since 50b05d4. Partition figures marked runs/009 come from its whole
sign-off run on the routed layout, which says SIGNOFF PASS. Top figures
marked runs/011 come from the top's whole sign-off run on the layout that the
flow at commit 6272fdf routed, with the final stage of the current commit
(which only renames the lclk pin's net), timed on the partition's routed
timing views, so they are estimates wherever a path enters a partition. The
SRAM has a typical-only view, so every top figure that passes through an
SRAM is an estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 lclk cycles | 21 (workload), 22 worst over every beat phase | bench `workload`, `skew` |
| Bench runs | all pass | 12 of 12 on RTL, 24 of 24 gate-level runs of the partition | `make bench`, runs/009 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | `make mutants`, runs/004 |
| Mutants caught, partition draw | the same | passed | runs/009 |
| Coverage, lines and branches | 90% | passed at both levels | runs/009, CI step `mutants` |
| Partition cells | about 24,000 | 24,116 placed (DESKEW_DEPTH 4) | runs/001, runs/002 |
| Top cells of its own | about 16,000 | 25,062 synthesized | runs/005 |
| Partition outline and utilization | 2:1, 54% start | 122.58 x 61.29 um, 54.2% placed, 63.0% final | runs/002, `make level-report` |
| Top outline | partitions in a row, channels at most 12 um | 542.48 x 106.11 um, 10.48 um channels | runs/005 |
| Partition setup, routed, func SS | 0 | +4.2 ps (rxclk capture) | runs/009 |
| Partition hold, routed, func FF / shift SS | 0 | +2.9 ps / +15.4 ps | runs/009 |
| Partition insertion and skew, routed | rxclk 350 ps, skew 100 ps (rxclk 80 ps) | 242 ps latency, 68.6 ps skew | runs/009 |
| Partition static IR drop | 1.0% | 0.43% | runs/009 |
| Partition DRC and LVS | clean | passed | runs/009 |
| Partition power at the workload | | 16.39 mW | runs/009 |
| Partition SLVT share | at most 32% | 21.8% of cells (final) | `make level-report` |
| Partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | runs/009 |
| Top setup, func and shift, every corner | 0 | +29.9 ps worst | runs/011 |
| Top hold, func FF / shift TT / shift FF | 0 | -6.2 ps (one SRAM read path) / -2.8 ps / -10.9 ps (reset controller), no post-route hold repair yet | runs/011 |
| Top setup, shift | 0 | met at every corner | runs/011 |
| Top electrical (slew, capacitance, port buffers) | within Liberty and SDC, a buffer at each port | 37 pins over the slew limit at SS, worst 0.88 ns on the ring reset synchronizers; 830 ports without a buffer, 704 of them phy<n>_rxd | runs/011 |
| Top clock tree | a built tree, clock-pin slew 60 ps at TT | passed | runs/011 |
| Top static IR drop | 2.0% | 1.60% VDD, 1.21% VSS | runs/011 |
| Top DRC and LVS | clean | passed | runs/011 |
| Top gate-level runs | all pass | 24 of 24 | runs/011 |
| Top SLVT share and utilization | at most 32% | 12.0% of cells, 69.7% (sign-off figure) | runs/011, `make level-report` |
| Top channels | links at most 12 um, SRAMs about 22 um | 10.48 um between links, 20.25 to 38.87 um between SRAMs | `make level-report` |
| Top power at the workload, partitions and SRAMs included | | 122.1 mW (typical-only SRAM view, estimate) | runs/011 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; slack and electrical open, each listed in signoff/pending | runs/011 |
| Flat timing, func SS / FF | 0 | setup +22.2 / +172.2 ps; hold -65.0 / -33.0 ps inside the partitions (lclk to lclk_d2 and lclk_d4); phy_rxd hold from the partition pin +55.2 / +21.2 ps | runs/011, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup met, hold -101.6 / -75.6 ps inside the partitions | runs/011 |
| Clock insertion, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | SS 830.9 / 887.5 / 917.9 ps, FF 484.6 / 492.9 / 513.1 ps | runs/011, `make clock-report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 41.4 / 140.6 / 148.9 / 79.1 ps (FF 31.1 / 75.6 / 81.7 / 46.6) | runs/011 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 52.3 and 88.6 ps, FF 39.1 and 44.4 ps; shift SS 109.3 and 152.2 ps | runs/011 |
| Scan chains | within one domain, about 400 flops | 16 partition chains of 181 to 402, 80 at the top | `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges | 52 of 52 checks | `make clkphase` |
| No unknown control output after reset | none | 73 of 73 checks | `make fourstate` |

## State

Closed: the specification (doc/interface.rst, doc/plan.rst), the review table
with DR-01 to DR-17 and the second reading's SR-1 to SR-5
(doc/design_review.rst), the reference model and its 106 tests, the full RTL
of both levels, the sign-off bench with all twelve runs passing, mutants and
coverage (both in CI), the constraints of both modes at both levels, and the
partition from RTL to GDS with SIGNOFF PASS (runs/009).

Open: the top. It is routed to GDS with no router marker, and its whole
sign-off run (runs/011) passes every check but two. `slack` has three small
hold misses left for a post-route repair (-6.2 ps at FF in func, -10.9 ps at
FF in shift), and `electrical` has 37 pins over the slew limit behind the
unbuffered `ring_rst_n` and 830 ports without a buffer, 704 of them the PHY
receive data, whose budget the partition takes whole at its own pin. Each is
a row of `signoff/pending` with its figure, as are the misses of the
project's own scripts. Flat timing meets setup everywhere, but shows hold
misses inside the partitions between lclk and the divided clocks (-65.0 ps
at SS in func): the top's trunks share nothing after the lclk pin buffer, so
5% OCV costs about 56 ps on those paths, which the partition was closed
without. The clock script measures insertion over the targets at SS (lclk
830.9 ps against 595), divided-clock skew at SS over 100 ps between the
top's column registers and the partitions' leaves, and in shift lclk against
the divided clocks at up to 152.2 ps. The skew figures leave out the divider
flops and the divider's four hold registers, which are clocked on purpose
between the root and the leaves (284 ps at SS) and printed apart. The top's
own logic is 57% over its cell estimate (runs/005). The mutant survivors are
listed in runs/004-mutants.rst and in the sign-off reports. The design is
not signed off.

RTL freeze: the RTL is frozen at 50b05d4. A later change to rtl/ needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit message.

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
`make link-final`, `make top-final` (each level to GDS), `make bench`,
`make clkphase`, `make fourstate`.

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
