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

Release 1.0 is the design that `make signoff` built from a clean checkout of
commit 218c010 with an empty build folder (runs/015). It is not signed off.
In that run the partition gave SIGNOFF PASS. The top passed every technical
check of its sign-off (timing in both modes at every corner, slew and
capacitance, IR drop, DRC, LVS, equivalence, crossings, bench, mutants), but
its verdict was SIGNOFF FAIL, because `signoff/pending` still listed its `ir`
and `electrical` rows, which that commit had fixed, and its recorded cell area
had moved. With those rows removed and the figures recorded (commit 4e27f54,
which changes nothing the flow reads), a whole sign-off run of the top on the
same layouts gave SIGNOFF PASS with 29 checks. No clean `make signoff` has
run on 4e27f54 itself. Of the project's own checks, the clock script reads
the rxclk skew inside each partition at 83.4 ps against 80 ps, and the
level report failed in the clean run on the same stale `ir` row (it passes
on the later sign-off report). Flat timing, scan, four-state and clock-phase
checks pass. The open items are listed under State below and in
`signoff/pending`.

The clean `make signoff` of 218c010 ran for 4 h 30 min and ended with
`signoff steps failed: top-signoff clock-report level-report`:

| Step | Verdict in the clean run of 218c010 |
|---|---|
| `link-signoff` | SIGNOFF PASS, 27 passed (`lock` had no lock to read in that checkout; it passes here) |
| `top-signoff` | SIGNOFF FAIL, 26 passed; `ir` and `electrical` failed only on stale pending rows, `record` on the cell area; SIGNOFF PASS with 29 passed at 4e27f54 on the same layouts |
| `flat-timing` | PASS, both modes at SS and FF |
| `clock-report` | FAIL, rxclk skew 83.4 ps against 80 at SS; all else passes |
| `fourstate` | 73 passed, 0 failed |
| `clkphase` | 618 passed, 0 failed |
| `scan-final` | 16 and 80 chains passed |
| `level-report` | FAIL on the stale `ir` row of the top's sign-off report; PASS on the report of 4e27f54's run |
| `handoff` | 24 files built |
| `level-report-test` | 7 passed, 0 failed |

The clock-phase run on the final netlists (`make clkphase-netlist`, not a
step of `make signoff`) passed on the same build, 680 checks at each of SS
and FF.

![The routed top: four link partitions along the south edge, each link's four
SRAMs standing in the strip above them, the reset controller and ring node at
the west end](runs/lrx_top_final.png)

## Targets and results

Figures come from the clean `make signoff` of commit 218c010 (runs/015,
runs/015-clean-signoff.rst), whose RTL last changed in 1c5f6fa. Both levels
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
| Bench runs | all pass | 12 of 12 on RTL at each level, 24 of 24 gate-level runs at each level | runs/015 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | runs/015 |
| Mutants caught, partition draw | the same | 28 of 30, 15 of 20 | runs/015 |
| Coverage, lines and branches | 90% | top 99.7% and 98.4%, partition 99.4% and 97.9% | runs/015 |
| Partition cells | about 24,000 | 23,983 synthesized, 22,463 logic cells final | runs/015 |
| Top cells of its own | 25,000 (ceiling 50,000) | 25,628 synthesized, 23,062 logic cells final | runs/015 |
| Partition outline and utilization | 2:1, 54% start, at most 7,520 um2 | 122.58 x 61.29 um (7,513 um2), 66.3% final | runs/015 |
| Top outline | partitions in a row, channels at most 12 um, at most 57,600 um2 | 542.48 x 106.11 um (57,563 um2), 10.48 um channels | runs/015, `make level-report` |
| Partition setup / hold, func and shift, every corner | 0 | +24.1 ps (`phy_rxd` capture, SS) / +1.0 ps (FF, a scan input) | runs/015 |
| Receive capture window, per bit | centred | setup at SS +24.1 ps, hold at FF +32.3 ps at the worst bits | runs/014 (the same layout in runs/015) |
| Partition static IR drop | 1.0% | 0.36% VDD, 0.36% VSS | runs/015 |
| Partition DRC, LVS, whole sign-off | clean, SIGNOFF PASS | passed, SIGNOFF PASS with 27 checks (the lock check had no lock to read in the clean checkout and passes in this one) | runs/015 |
| Partition power at the workload (TT) | | 17.22 mW | runs/015 |
| Top setup, func and shift, every corner | 0 | +30.9 ps (the column 3 divider, func SS) | runs/015 |
| Top hold, func and shift, every corner | 0 | +8.8 ps (func FF), +12.0 ps (shift FF) | runs/015 |
| Top electrical | within Liberty and the SDC, a buffer at each port | every switching port buffered; no pin over the limits, worst slew 0.2967 ns against 0.32 at SS | runs/015 |
| Top static IR drop | 2.0% | VDD 1.66% (at `u_link1`), VSS 1.21% (estimate) | runs/015 |
| Top DRC, LVS, equivalence, netlist against the RTL | clean, matches | passed | runs/015 |
| Top crossings | every crossing listed and of its scheme | passed | runs/015 |
| Top power at the workload, partitions and SRAMs included | | 126.6 mW (typical-only SRAM view, estimate) | runs/015 |
| Top whole sign-off | SIGNOFF PASS | in `make signoff` of 218c010: 26 passed, `ir` and `electrical` failed only on stale pending rows and `record` on the moved cell area; with 4e27f54's pending rows and record, on the same layouts: SIGNOFF PASS, 29 passed | runs/015 |
| Flat timing, func SS / FF | 0 | setup +30.9 / +161.1 ps; hold +36.2 / +1.0 ps (the partition's scan input in `u_dbi`); `phy<n>_rxd` setup +69.5 ps at SS, hold +38.1 ps at FF from the partition pin | runs/015, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup +399.8 / +638.9 ps; hold +36.2 / +1.0 ps (the partition's scan input in `u_dbi`) | runs/015 |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 571.6 / 621.2 / 609.6 ps in func, 571.6 / 611.1 / 603.3 ps in shift; rxclk 270.8 ps against 350 | runs/015, `scripts/flat_sta.sh clock_report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 82.2 / 49.8 / 49.9 / 83.4 ps in func (shift 82.2 / 49.7 / 49.5 / 83.4, FF in shift 49.0 / 35.4 / 34.8 / 49.3); rxclk open | runs/015 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 57.0 and 57.4 ps; shift SS 47.4 and 51.0 ps, FF 20.0 and 27.0 ps | runs/015 |
| Divided clocks' lag at the partition pins | within the partition's stated lag (85 to 117 ps at SS, 46 to 66 ps at FF) | func SS 95.4 to 115.8 ps, shift SS 92.3 to 107.8 ps, shift FF 50.3 to 59.1 ps | runs/015 |
| Scan chains | within one domain, about 400 flops | 16 partition chains and 80 top chains shift end to end on the final netlists | `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges at all four partitions | 618 of 618 checks on RTL; 680 of 680 at SS and 680 of 680 at FF on both final netlists with SDF from sign-off's parasitics, after reset, after leaving shift with and without a reset, and for minimum and short resets | runs/015, `make clkphase`, `make clkphase-netlist` |
| No unknown control output after reset | none | 73 of 73 checks | `make fourstate` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files built from the final layouts of this run | `make handoff` |

## State

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
tables with DR-01 to DR-17, SR-1 to SR-5 and, for the column dividers, CR-01
to CR-08 (doc/design_review.rst), the reference model and its 106 tests, the
RTL of both levels, the sign-off bench with its extra runs for test mode,
resets and meeting requests, mutants and coverage (both in CI), the
constraints of both modes at both levels, the post-route extraction that
agrees with sign-off's (runs/012), the partition from RTL to GDS with
SIGNOFF PASS, and a clean `make signoff` of both levels (runs/015). At the
top, every sign-off check passes on the layouts of that run; flat timing
passes in both modes at SS and FF; the clock insertion, the skew of lclk and
the divided clocks, the pairs and the divided clocks' lag are inside their
targets at every corner and mode; the clock-phase simulation passes on RTL
and on the final netlists with SDF at SS and FF; every scan chain shifts end
to end on both final netlists.

Open, each a row of `signoff/pending` with its figure:

- `clock_report`: rxclk skew 83.4 ps against 80 ps at SS, inside each
  partition (its write side against the capture spine).
- The top's verdict in the clean `make signoff` of 218c010 was SIGNOFF FAIL
  on stale pending rows and a moved recorded figure, and the level report
  failed there on the same stale `ir` row. Both pass on the same layouts with
  the pending rows and record of 4e27f54, but no clean `make signoff` has yet
  run on 4e27f54.

Found and not yet fixed (runs/015): the flow's own OpenROAD sessions time no
register behind a clock gate in `shift`. The kit's clock-gate cells carry a
conditional falling arc that, with `scan_en` held at 1, makes the timer drop
the gate's only rising arc. Sign-off, flat timing and the clock script read
the cell views without that condition, so their figures are unaffected, but
the flow's hold repair in `shift` does not see those registers. The earlier
reading that the derates had no effect in the flow's sessions was wrong: the
paths compared were not timed there at all.

The design is not signed off: the clock script's rxclk skew is open, and the
release's own clean run did not give SIGNOFF PASS at the top.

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
run of runs/015 finished the partition's sign-off after 1 h 2 min, the
top's after 3 h 1 min, flat timing after 3 h 31 min and the whole target
after 4 h 30 min. The clock report's six sessions (two modes, three
corners) and flat timing's four now run side by side at 2 threads each
(`FLAT_JOBS`, about 2.5 GB a session); `FLAT_MODES` and `FLAT_CORNERS` pick
a subset.
