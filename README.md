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

The partition is signed off (SIGNOFF PASS, 28 checks). The top is not. Its
whole sign-off run passed 27 checks, left `ir` and `electrical` open and
failed `record`, because its figures had moved since they were last
recorded. The figures were then recorded with `signoff run --only
size,slack,record --record`, in which those three checks passed; the whole
run was not repeated. Sign-off's open items are the static IR drop of the
band of PHY port buffers under the partitions (VDD 32.2%) and two pins 0.9
and 0.7 ps over the slew limit. Of the project's own checks, flat timing
misses setup on one reset path, the clock script reads the rxclk skew 3.4 ps
over its limit, and the clock-phase run on the final netlists had not
finished. All are listed under State below and in `signoff/pending`.

![The routed top: four link partitions along the south edge, each link's four
SRAMs standing in the strip above them, the reset controller and ring node at
the west end](runs/lrx_top_final.png)

## Targets and results

Figures come from runs/014 (runs/014-top-closure.rst), made with the flow of
commit e3366a1, whose RTL last changed in 1c5f6fa (packed registers in
the sequencer and ring node). Both levels were built again from synthesis in
this checkout, though not from an empty build folder. The partition's figures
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
| Bench runs | all pass | 12 of 12 on RTL at each level, 24 of 24 gate-level runs at each level | runs/014 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | runs/014 |
| Mutants caught, partition draw | the same | 28 of 30, 15 of 20 | runs/014 |
| Coverage, lines and branches | 90% | top 99.7% and 98.4%, partition 99.4% and 97.9% | runs/014 |
| Partition cells | about 24,000 | 23,983 synthesized, 22,463 logic cells final | runs/014 |
| Top cells of its own | 25,000 (ceiling 50,000) | 25,628 synthesized, 23,062 logic cells final | runs/014 |
| Partition outline and utilization | 2:1, 54% start, at most 7,520 um2 | 122.58 x 61.29 um (7,513 um2), 66.3% final | runs/014 |
| Top outline | partitions in a row, channels at most 12 um, at most 57,600 um2 | 542.48 x 106.11 um (57,563 um2), 10.48 um channels | runs/014, `make level-report` |
| Partition setup / hold, func and shift, every corner | 0 | +24.1 ps (`phy_rxd` capture, SS) / +1.0 ps (FF, a scan input) | runs/014 |
| Receive capture window, per bit | centred | setup at SS +24.1 ps, hold at FF +32.3 ps at the worst bits | runs/014 |
| Partition static IR drop | 1.0% | 0.36% VDD, 0.36% VSS | runs/014 |
| Partition DRC, LVS, whole sign-off | clean, SIGNOFF PASS | passed, SIGNOFF PASS with 28 checks | runs/014 |
| Partition power at the workload (TT) | | 17.22 mW | runs/014 |
| Top setup, func and shift, every corner | 0 | +20.2 ps (PHY outputs, func SS) | runs/014 |
| Top hold, func and shift, every corner | 0 | +10.6 ps (func FF), +10.6 ps (shift FF) | runs/014 |
| Top electrical | within Liberty and the SDC, a buffer at each port | every switching port buffered; 2 pins over the slew limit at SS, 0.3209 and 0.3207 ns against 0.32 (hold buffers in `g_col[0].u_rxbuf`) | runs/014 |
| Top static IR drop | 2.0% | VDD 32.2% in the band of PHY port buffers at the east end, VSS 1.21% | runs/014 |
| Top DRC, LVS, equivalence, netlist against the RTL | clean, matches | passed | runs/014 |
| Top crossings | every crossing listed and of its scheme | passed | runs/014 |
| Top power at the workload, partitions and SRAMs included | | 126.6 mW (typical-only SRAM view, estimate) | runs/014 |
| Top whole sign-off | SIGNOFF PASS | 27 passed, `ir` and `electrical` open, `record` renewed after the run | runs/014 |
| Flat timing, func SS / FF | 0 | setup -31.4 ps (one reset path into `u_link3` and `u_link2`) / +157.1 ps; hold +36.2 / +1.0 ps (the partition's scan input in `u_dbi`); `phy<n>_rxd` setup +69.4 ps at SS, hold +37.8 ps at FF from the partition pin | runs/014, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup met; hold +36.3 / +1.0 ps (the partition's scan input in `u_dbi`) | runs/014 |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 570.3 / 616.7 / 603.9 ps in func, 570.3 / 605.2 / 597.0 ps in shift | runs/014, `make clock-report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 87.8 / 57.5 / 50.7 / 83.4 ps in func (shift 87.8 / 54.5 / 46.9 / 83.4, FF in shift 57.1 / 41.9 / 42.8 / 49.3) | runs/014 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 53.9 and 56.2 ps; shift SS 45.1 and 50.1 ps, FF 19.0 and 26.3 ps | runs/014 |
| Divided clocks' lag at the partition pins | within the partition's stated lag (85 to 117 ps at SS, 46 to 66 ps at FF) | func SS 97.7 to 112.4 ps, shift SS 96.2 to 105.2 ps, shift FF 51.7 to 58.3 ps | runs/014 |
| Scan chains | within one domain, about 400 flops | 16 partition chains and 80 top chains shift end to end on the final netlists | `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges at all four partitions | 618 of 618 checks on RTL; final netlists with SDF: after reset, after a shift without a reset and after a shift with an lrst_n pulse every check passes at SS and FF (the two shift cases failed in runs/013); the later scenarios were still running when this was written | `make clkphase`, `make clkphase-netlist` |
| No unknown control output after reset | none | 73 of 73 checks | `make fourstate` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 24 files built from the final layouts of this run | `make handoff` |

## State

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
tables with DR-01 to DR-17, SR-1 to SR-5 and, for the column dividers, CR-01
to CR-08 (doc/design_review.rst), the reference model and its 106 tests, the
RTL of both levels, the sign-off bench with its extra runs for test mode,
resets and meeting requests, mutants and coverage (both in CI), the
constraints of both modes at both levels, the post-route extraction that
agrees with sign-off's (runs/012), and the partition from RTL to GDS with
SIGNOFF PASS (runs/014). At the top, setup and hold in both modes at every
corner, the netlist against the RTL, the crossings, DRC and LVS pass; flat
timing passes in both modes at SS and FF; the clock insertion, the skew of
lclk and the divided clocks, the pairs and the divided clocks' lag are inside
their targets at every corner and mode.

Open, each a row of `signoff/pending` with its figure:

- `lrx_top:ir`: VDD drops 32.2% at the east end of the band of PHY port
  buffers under the partitions. The partitions' grid halo clears the core
  grid's M5 to M7 straps from the band, so its rails reach the grid only in
  the channels, and the M8 strap laid along the band meets no M7 strap there.
  Vertical straps through the band, joined from M2 to M8, need the top built
  again from its power grid.
- `lrx_top:electrical`: two hold buffers' outputs are 0.9 and 0.7 ps over the
  slew limit. The ECO relieves only the pins that its scan finds over the
  limit, and the route of its second round moved these two over.
- `flat_timing`: setup at SS fails by 31.4 ps on the reset from
  `u_reset/rst_link_n` into `u_link3` and `u_link2`. The ECO's three delay
  buffers ahead of the top's `lclk` registers, which time the PHY outputs,
  also clock that register, and its net crosses the die. The top's own
  sign-off times the path through the partition's view and passes it.
- `clock_report`: rxclk skew 83.4 ps against 80 ps at SS, inside each
  partition (its write side against the capture spine).
- `level_report`: the top's IR drop, as under `lrx_top:ir`.
- `clkphase_netlist`: the run on the final netlists of runs/014 had not
  finished its scenarios when this was written; after reset, after a shift
  without a reset and after a shift with an `lrst_n` pulse it passes at SS
  and FF.
Release 1.0 has not been made: no `make signoff` has yet run from a clean
checkout on the current flow. The design is not signed off.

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
