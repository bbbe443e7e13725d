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

The figures in this README come from `make signoff` of commit b6d2f1c,
built from a clean checkout with an empty build folder (runs/016, 3 h 49 min).
In that run both levels gave SIGNOFF PASS: the partition with 28 checks and
the top with 30, each timed in both modes at SS and FF. Every project check
passed except the clock report, which reads the lag of `lclk_d2` behind
`lclk` at two partition pins above the window that the partition is closed
against (121.7 ps at `u_link3` against 85 to 117 ps at SS). Flat timing,
which times the real arrivals through both levels, passes in both modes at
SS and FF. That row stays in `signoff/pending`, so the design is not yet
signed off by the project's own definition, which also needs every project
script to pass. Release 1.0 (commit 218c010, runs/015) is the previous
clean run.

| Step of `make signoff` | Verdict in the clean run of b6d2f1c |
|---|---|
| `link-signoff` | SIGNOFF PASS, 28 passed |
| `top-signoff` | SIGNOFF PASS, 30 passed |
| `flat-timing` | PASS, both modes at SS and FF |
| `clock-report` | FAIL, `lclk_d2` lag at `u_link3` 121.7 ps and at `u_link2` 117.6 ps against 85 to 117 at SS in func, 86.0 ps against 60 to 84 at TT; all else passes, rxclk skew 63.6 ps |
| `fourstate` | 73 passed, 0 failed |
| `clkphase` | 618 passed, 0 failed |
| `scan-final` | 16 and 80 chains passed |
| `level-report` | PASS at both levels |
| `handoff` | 24 files built and listed in the manifest |
| `level-report-test` | 7 passed, 0 failed |

The clock-phase run on the final netlists (`make clkphase-netlist`, not a
step of `make signoff`) passed on the same build, 680 checks at each of SS
and FF (1 h 40 min, run beside the target).

![The routed top: four link partitions along the south edge, each link's four
SRAMs standing in the strip above them, the reset controller and ring node at
the west end](runs/lrx_top_final.png)

## Targets and results

Figures come from the clean `make signoff` of commit b6d2f1c (runs/016,
runs/016-clean-signoff.rst), whose RTL last changed in 1c5f6fa. Both levels
were built from synthesis in an empty build folder. The partition's figures
come from its whole sign-off run on the routed layout after its capture ECO.
The top's come from its whole sign-off run on the layout after its two ECO
rounds, timed on the partition's routed timing views, so they are estimates
wherever a path enters a partition. Flat timing and the clock figures come
from the project's scripts on both final layouts with sign-off's parasitics.
The SRAM has a typical-only view, so every top figure that passes through an
SRAM is an estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 lclk cycles | 20, and the exact latency of every beat phase checked | bench `workload`, `skew` |
| Bench runs | all pass | 12 of 12 on RTL at each level, 24 of 24 gate-level runs at each level | runs/016 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | runs/016 |
| Mutants caught, partition draw | the same | 28 of 30, 15 of 20 | runs/016 |
| Coverage, lines and branches | 90% | top 99.7% and 98.4%, partition 99.4% and 97.9% | runs/016 |
| Partition cells | about 24,000 | 23,983 synthesized, 22,463 logic cells final | runs/016 |
| Top cells of its own | 25,000 (ceiling 50,000) | 25,628 synthesized, 23,062 logic cells final | runs/016 |
| Partition outline and utilization | 2:1, 54% start, at most 7,520 um2 | 122.58 x 61.29 um (7,513 um2), 66.4% final | runs/016 |
| Top outline | partitions in a row, channels at most 12 um, at most 57,600 um2 | 542.48 x 106.11 um (57,563 um2), 10.48 um channels | runs/016, `make level-report` |
| Partition setup / hold, func and shift, every corner | 0 | +16.1 ps (`phy_rxd` capture, SS) / +5.5 ps (FF, a scan input in `u_xbar`) | runs/016 |
| Receive capture window, per bit | centred | setup at SS +16.1 ps, hold at FF +26.3 ps at the worst bits after the partition's ECO, on the flow's extraction | runs/016 |
| Partition static IR drop | 1.0% | 0.36% VDD, 0.36% VSS | runs/016 |
| Partition DRC, LVS, whole sign-off | clean, SIGNOFF PASS | passed, SIGNOFF PASS with 28 checks | runs/016 |
| Partition power at the workload (TT) | | 17.30 mW | runs/016 |
| Top setup, func and shift, every corner | 0 | +16.3 ps (the output `phy0_lane_off[0]`, func SS) | runs/016 |
| Top hold, func and shift, every corner | 0 | +9.6 ps (func and shift FF) | runs/016 |
| Top electrical | within Liberty and the SDC, a buffer at each port | every switching port buffered; no pin over the limits, worst slew 0.3037 ns against 0.32 at SS | runs/016 |
| Top static IR drop | 2.0% | VDD 1.67% (at `u_link1`), VSS 1.22% (estimate) | runs/016 |
| Top DRC, LVS, equivalence, netlist against the RTL | clean, matches | passed | runs/016 |
| Top crossings | every crossing listed and of its scheme | passed | runs/016 |
| Top power at the workload, partitions and SRAMs included | | 126.9 mW (typical-only SRAM view, estimate) | runs/016 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, in the clean `make signoff` of b6d2f1c | runs/016 |
| Flat timing, func SS / FF | 0 | setup +27.8 / +158.5 ps; hold +33.3 / +5.5 ps (a scan input in `u_link0/u_xbar`); `phy<n>_rxd` setup +64.3 ps at SS, hold +31.1 ps at FF from the top's ports | runs/016, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup +396.6 / +637.6 ps; hold +33.3 / +5.5 ps (a scan input in `u_link0/u_xbar`) | runs/016 |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 561.6 / 613.8 / 616.8 ps in func, 561.6 / 602.0 / 610.4 ps in shift; rxclk 273.6 ps against 350 | runs/016, `scripts/flat_sta.sh clock_report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 70.0 / 41.9 / 63.8 / 63.6 ps in func (shift 70.0 / 41.9 / 62.2 / 63.6, FF in shift 38.9 / 28.0 / 46.1 / 37.4) | runs/016 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 62.3 and 60.8 ps; shift SS 53.3 and 54.4 ps, FF 21.7 and 25.3 ps | runs/016 |
| Divided clocks' lag at the partition pins | within the partition's stated lag (85 to 117 ps at SS, 46 to 66 ps at FF) | func SS 101.8 to 121.7 ps, over the window at `u_link2` (117.6) and `u_link3` (121.7), and 86.0 ps at `u_link3` at TT; shift SS 97.3 to 114.3 ps, shift FF 53.3 to 60.6 ps; open | runs/016 |
| Scan chains | within one domain, about 400 flops | 16 partition chains and 80 top chains shift end to end on the final netlists | runs/016, `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges at all four partitions | 618 of 618 checks on RTL; 680 of 680 at SS and 680 of 680 at FF on both final netlists with SDF from sign-off's parasitics, after reset, after leaving shift with and without a reset, and for minimum and short resets | runs/016, `make clkphase`, `make clkphase-netlist` |
| No unknown control output after reset | none | 73 of 73 checks | runs/016, `make fourstate` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files built from the final layouts of this run | runs/016, `make handoff` |

## State

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
tables with DR-01 to DR-17, SR-1 to SR-5 and, for the column dividers, CR-01
to CR-08 (doc/design_review.rst), the reference model and its 106 tests, the
RTL of both levels, the sign-off bench with its extra runs for test mode,
resets and meeting requests, mutants and coverage (both in CI), the
constraints of both modes at both levels, the post-route extraction that
agrees with sign-off's (runs/012), and a clean `make signoff` in which both
levels give SIGNOFF PASS (runs/016). Flat timing passes in both modes at SS
and FF; the clock insertion, the skew of every domain (rxclk included), and
the lclk to divided-clock pairs are inside their targets at every corner and
mode; the clock-phase simulation passes on RTL and on the final netlists
with SDF at SS and FF; every scan chain shifts end
to end on both final netlists. The flow's own sessions read the clock-gate
views that sign-off reads, so the top's ECO now times the registers behind
clock gates in `shift` (runs/016).

Open, a row of `signoff/pending` with its figure:

- `clock_report`: the lag of `lclk_d2` behind `lclk` at the partition pins
  is 121.7 ps at `u_link3` and 117.6 ps at `u_link2` at SS in func, against
  the 85 to 117 ps that the partition's constraints state (86.0 ps at TT
  against 60 to 84). Global route read column 3's lag at 110.8 ps, under the
  114 ps at which its trim acts, and the final layout added 10.9 ps to it.
  Flat timing with the real arrivals passes.

The design is not signed off: the clock script fails on that lag, so not
every project script passes.

RTL freeze: the RTL is frozen at 1c5f6fa. Its last change packed the
sequencer's fold registers and the ring node's delay line, for the `rtl`
check's report of runs/013 (named in the commit message). A later change to
rtl/ needs such a reason too.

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
`top-eco` repairs hold and slew in two rounds), `make bench`, `make clkphase`, `make fourstate`, and
`make clkphase-netlist` (the clock-phase simulation on both final netlists
with SDF from sign-off's parasitics at SS and FF, six simulations side by
side that took 1 h 42 min on the layouts of runs/015).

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

From an empty build folder at 4 threads a level (8 for the partition), the
run of runs/016 finished the partition's sign-off after 57 min, the top's
after 3 h 18 min, flat timing after 3 h 25 min and the whole target after
3 h 49 min. The clock report's six sessions (two modes, three
corners) and flat timing's four now run side by side at 2 threads each
(`FLAT_JOBS`, about 2.5 GB a session); `FLAT_MODES` and `FLAT_CORNERS` pick
a subset.
