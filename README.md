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

Release 1.2 (commit 5fc2bd5) is the signed-off release. It adds
STATUS.LINK_DOWN in metal alone to release 1.1 (756b2e2, runs/018), and its
clean `make signoff` (runs/021, 3 h 39 min) gave SIGNOFF PASS for the
partition (28 checks) and for the changed top (31 checks), with every
project script passing. `make release-1.2` rebuilds it from its own commit
and holds its final files to the digests of that run (runs/026, 2 h 51 min,
all 666 items equal). Its sign-off is not rerun, because sign-off's `lock`
check of that commit would compare its bench with release 1.3's locked
bench.

Release 1.5 adds two repairs of the partition's RTL to release 1.4's five
and lays both levels out once more from synthesis with all seven (runs/032):
any word of the start-of-data step that is neither the pattern word of its
slot nor a start-of-data word disarms the start-of-data vote, so a start of
data that misses the vote ends in the start-of-data timeout and never in a
run started from data, and a lane's training check stops on the edge on
which its word delay or bit offset changes. The same build balances the
partition's gated `lclk` branches in its tree stage and places the top's
buffers for a partition pin at that pin. Its figures come from one build
of the sources of ffbc921 (RTL of a43eecd) in a build folder that started
empty on this machine, signed off with the bench of 2ba3258, not from a
clean `make signoff`. Both levels give SIGNOFF PASS, but the project's clock
report still fails at SS on `lclk` insertion and skew, so release 1.5 is not
signed off; see State.

Release 1.6 mends one more case of the start-of-data vote and lays both
levels out again from synthesis with the partition's clock tree in SLVT
buffers (runs/033): a start-of-data word starts a run only in the marker
slot, so a data word in a fill slot after a start of data that read as a
marker disarms the vote and the start-of-data timeout retrains. The
project's clock report passes at every corner and mode on its layouts
(`lclk` insertion 536.1 ps and skew 50.6 ps at SS). Release 1.6 is not
signed off: the partition's whole sign-off fails setup by 2.6 ps on one
capture bit, the slew limit on 57 scan-enable pins and its power goal
(15.81 mW against 15.62), and the top's fails 4 of its 24 gate-level runs
(all from one random start), `levels`, which needs a passing partition run,
and its power goal (120.55 mW against 119.2, with the four partitions
counted). Its figures come from one build of the sources of 3b69b1d in a
build folder copied from release 1.5's (runs/033), and the same figures
again from a build of a1363dd in an empty build folder (runs/034), which
also gave the top's power with the partitions counted; neither is a clean
`make signoff`.

![The routed top of release 1.6: four link partitions along the south edge,
each link's column of logic and four SRAMs in the strip above them, the
column dividers, the reset controller at the west end and the spare cell
groups in magenta](runs/lrx_top_r16_final.png)

Release 1.4 repairs five faults of release 1.3's RTL and lays both levels
out again from synthesis (runs/031): divided-clock registers now read `lclk`
registers that never change on a shared edge, so the RTL simulates the
crossings as the gates behave; the switch port holds 17 credits, so a
credit loop of 16 cycles runs at full rate; a full receive buffer admits a
beat whose slot frees on the same edge, so a stall of 30 cycles loses
nothing at any beat phase; a word without its valid bit disarms the
start-of-data vote; and the training check is held off for 64 cycles after
a training starts. The figures of release 1.4 below come from its build at
commit 7437075 (runs/031), begun in an empty build folder on this machine,
not from a clean `make signoff`; see State for what is signed off.

Release 1.3 power-recovered both levels from synthesis (runs/022 to
runs/030) and is not signed off: its complete build at 7e1f55d and 4ddea77
(runs/029) failed the clock report. Release 1.4 keeps its power levers and
its tree-stage fixes (00c918d, 04bde4b).

| Power at the workload, sign-off's `power` (TT) | Release 1.2 (runs/021) | Release 1.3 goal | Release 1.3, complete build (runs/029) | Release 1.4, 7437075 (runs/031) | Release 1.5, ffbc921 (runs/032) |
|---|---|---|---|---|---|
| `lrx_link` `power_mw` | 17.36 mW | at most 15.62 mW | 14.72 mW | 15.12 mW | 15.27 mW |
| `lrx_top` `power_mw`, partitions and SRAMs included | 127.14 mW | at most 119.2 mW | 116.44 mW | 118.12 mW | 118.64 mW |
| of which partitions / SRAMs (estimate) / the top's own cells | 69.45 / 50.90 / 6.79 mW | | 58.86 / 50.89 / 6.69 mW | not split | not split |

| Group (mW) | Partition, release 1.2 | Partition, release 1.3 | Top's own cells, release 1.2 | Top's own cells, release 1.3 |
|---|---|---|---|---|
| clock | 4.00 | 4.03 | 2.28 | 2.32 |
| sequential | 7.53 | 6.58 | 2.02 | 2.02 |
| combinational | 5.84 | 4.10 | 2.49 | 2.34 |

| Partition unit (mW) | Release 1.2 | Release 1.3 |
|---|---|---|
| capture, with the matching delay | 2.79 | 1.01 |
| deskew | 1.70 | 1.24 |
| gearbox | 1.54 | 1.14 |
| `lclk` clock tree | 3.15 | 3.15 |
| crossbar, elastic buffer, aligner, DBI | 6.90 | 6.95 |
| the rest | 1.27 | 1.23 |

| Top unit (mW) | Release 1.2 | Release 1.3 |
|---|---|---|
| partitions | 4 × 17.36 | 4 × 14.72 |
| SRAMs, four columns (estimate) | 50.90 | 50.89 |
| switch ports | 1.20 | 1.18 |
| receive buffers, four columns | 1.47 | 1.47 |
| sequencers, configuration, ring node, reset | 0.35 | 0.35 |
| dividers and clock muxes | 0.07 | 0.07 |
| port buffers | 1.46 | 1.33 |
| clock trees | 2.24 | 2.29 |

Both figures come from `scripts/power_breakdown.py` (`make power-breakdown`)
on the sign-off files of each build. The top's picture of release 1.3
frames the partition's new clock gates in each copy (`make
release-picture`):

![The routed top of release 1.3: the four partitions along the south edge
with the 12 deskew gates (gold) and 16 gearbox gates (blue) of each copy
framed, each link's column of logic and SRAMs above them, the top's own
clock gates in black and its spare cell groups in magenta](runs/lrx_top_r13_final.png)

You draw the release picture of release 1.3 with `make release-picture`,
which reads `build/lrx_top/final/6_final.def` and
`build/lrx_link/final/6_final.def` and writes
`build/release_picture/lrx_top.png` without running a flow stage
(`RELEASE_PICTURE_TOP` and `RELEASE_PICTURE_LINK` name other DEFs). It shows
the groups of release 1.2's picture below and the top's own clock gates, and frames the
partition's new deskew and gearbox gates, told apart from its older gates by
their units (`u_deskew`, `u_gear`), in each of the four copies as they are
placed and turned. It fails when a file is missing or either unit has no
gate, and `make release-picture-test` holds it to that on small DEFs.

## Targets and results of release 1.6

Figures come from runs/033 (one build of each level from the sources of
3b69b1d, RTL of 734b31e, signed off with the bench of 3b69b1d, without
`sod_fill`) and runs/034 (both levels built again from a1363dd, same RTL,
in an empty build folder, which gave every recorded figure of runs/033 but
the top's power, and then the whole sign-off of each level with the bench
of a1363dd and the other steps of `make signoff`, each run on its own: the
clock report and flat timing on sign-off's extraction of both levels,
`fourstate`, `clkphase`, `clkrace`, `scan-final`, `level-report`, `handoff`
and `level-report-test`). The top
is timed on the partition's views, and every figure that passes through an
SRAM is an estimate, because the SRAM has a typical-only view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Bench | all pass | partition 18 of 18 and gatesim 24 of 24, top 20 of 20 and gatesim 20 of 24 (fails, 4 runs from the third random start) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30 (the same two survivors as release 1.5), top 30 of 30 and control 18 of 20 | sign-off |
| Coverage, lines and branches | 90% | partition 99.5% and 96.6%, top 99.8% and 97.9% | sign-off |
| Cells | about 24,000 a partition, 25,000 at the top | 24,722 partition, synthesized | sign-off |
| Setup / hold, both modes, every corner | 0 | partition -2.6 ps (fails, `phy_rxd[45]` at SS) / +6.5 ps, top +19.3 / +7.9 ps | sign-off |
| Slew, capacitance, fanout | within Liberty and the SDC | partition fails (57 scan-enable pins at 0.349 ns against 0.32 at SS), top passes | sign-off `electrical` |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 536.1 / 591.5 / 586.5 ps; rxclk 209.7 ps against 350 | clock report, runs/034 |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 50.6 / 67.1 / 61.5 / 25.7 ps | clock report |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | 57.1 and 54.6 ps at SS | clock report |
| Divided clocks' lag at the partition pins, SS | 85 to 117 ps | 91.7 to 107.9 ps | clock report |
| Power at the workload (TT) | 15.62 mW partition, 119.2 mW top | 15.81 mW (fails), top 120.55 mW with the four partitions (fails; estimate, SRAMs from a typical-only view) | sign-off `power`, runs/034 |
| DRC, LVS, equivalence | clean | pass at both levels | sign-off |
| Flat timing, func | 0 | setup +26.9 ps at SS (`u_link3/u_csr/u_hold_gate` enable), hold +7.5 ps at FF; `phy<n>_rxd` setup +41.6 ps at SS, hold +18.6 ps at FF from the top's ports | `make flat-timing`, runs/034 |
| SLVT share | at most 32% of cells | 20.2% partition, 17.4% top | `make level-report`, runs/034 |
| Static IR drop | 1.0% partition, 2.0% top | 0.39%, 1.52% (estimate at the top) | sign-off `ir`, runs/034 |
| Scan chains | every chain shifts | 16 partition and 80 top chains | `make scan-final`, runs/034 |
| Clock phases and reset, RTL | all pass | `clkphase` 618 of 618, `fourstate` 73 of 73, `clkrace` 30 of 30 | runs/034 |
| Whole sign-off | SIGNOFF PASS | partition SIGNOFF OPEN with 25 passed (slack, electrical, goals open), top SIGNOFF OPEN with 26 passed (gatesim, levels, goals open) | sign-off, runs/034 |

## Targets and results of release 1.5

Figures come from runs/032: one build of each level from the sources of
ffbc921, the whole sign-off of each level with the bench of 2ba3258, and the
project's scripts on the final layouts. The top is timed on the partition's
views, and every figure that passes through an SRAM is an estimate, because
the SRAM has a typical-only view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 lclk cycles | 24 at the worst beat phase (27 cycles less a fill of 4, rounded up for the `rxclk` phase); the workload run prints 20 | bench `workload`, `skew` |
| Bench | all pass | partition 18 of 18 and gatesim 24 of 24, top 20 of 20 and 24 of 24; 29 of 29 runs with equal output under both divider models | sign-off, `make clkrace` |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30 and 20 of 20, top 30 of 30 and 17 of 20 | sign-off |
| Coverage, lines and branches | 90% | partition 99.5% and 96.6%, top 99.8% and 97.9% | sign-off |
| Cells | about 24,000 a partition, 25,000 at the top | 24,721 and 25,330 synthesized | sign-off |
| SLVT share | at most 32% of cells | 16.6% partition, 16.5% top | `make level-report` |
| Setup / hold, both modes, every corner | 0 | partition +11.7 / +4.5 ps, top +15.1 / +10.2 ps | sign-off |
| Flat timing, func | 0 | setup +51.6 ps at SS, hold +6.0 ps at FF | `make flat-timing` |
| Slew, capacitance, fanout | within Liberty and the SDC | pass at both levels | sign-off `electrical` |
| Static IR drop | 1.0% partition, 2.0% top | 0.38%, 1.47% (estimate at the top) | sign-off `ir` |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 638.4 (fails) / 627.6 / 626.2 ps; rxclk 272.3 ps against 350 | `make clock-report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 119.5 (fails) / 42.9 / 57.2 / 64.2 ps | `make clock-report` |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | 74.4 and 72.9 ps at SS | `make clock-report` |
| Divided clocks' lag at the partition pins, SS | 85 to 117 ps | 88.9 to 102.4 ps | `make clock-report` |
| Power at the workload (TT) | 15.62 mW partition, 119.2 mW top | 15.27 mW, 118.64 mW (estimate) | sign-off `power` |
| DRC, LVS, equivalence | clean | pass at both levels | sign-off |
| Scan chains | every chain shifts | 16 partition and 80 top chains | `make scan-final` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, partition 27 checks, top 29 checks | sign-off |

## Targets and results of release 1.2

The changed top of release 1.2 gives the top figures below to the printed
digit, apart from setup +18.97 ps (SS), hold +8.66 ps (FF), 319,664 um of
wire and 31,691 timed endpoints against release 1.1's 31,683, and its draw of
mutants (runs/021, clean `make signoff` of 5fc2bd5). Its flat timing, clock
report and scan shift give the figures below too.

Figures come from the clean `make signoff` of commit 756b2e2, release 1.1
(runs/018, runs/018-release-1.1.rst), whose RTL last changed in 1c5f6fa. Both levels
were built from synthesis in an empty build folder. The partition's figures
come from its whole sign-off run on the routed layout after its capture ECO.
The top's come from its whole sign-off run on the layout after its three ECO
rounds, timed on the partition's routed timing views, so they are estimates
wherever a path enters a partition. Flat timing and the clock figures come
from the project's scripts on both final layouts with sign-off's parasitics.
The SRAM has a typical-only view, so every top figure that passes through an
SRAM is an estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, four links | 512 bits per lclk cycle | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 lclk cycles | 20, and the exact latency of every beat phase checked | bench `workload`, `skew` |
| Bench runs | all pass | 12 of 12 on RTL at each level, 24 of 24 gate-level runs at each level | runs/018 |
| Mutants caught, top draw | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | runs/018 |
| Mutants caught, partition draw | the same | 28 of 30, 15 of 20 | runs/018 |
| Coverage, lines and branches | 90% | top 99.7% and 98.4%, partition 99.4% and 97.9% | runs/018 |
| Partition cells | about 24,000 | 23,983 synthesized, 22,463 logic cells final, and 384 spares with 32 tie cells | runs/018 |
| Top cells of its own | 25,000 (ceiling 50,000) | 25,628 synthesized, 23,062 logic cells final, and 420 spares with 35 tie cells | runs/018 |
| Spare cells | 1% to 2% of each level's cells, near every register | 12 a group (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, AO22 as MUX2, SDFHx1) and a tie cell; 32 groups in the partition within 15.8 um of every register, 35 at the top within 26.3 um; 1.6% at each level | runs/018, `make spare-list-test` |
| Partition outline and utilization | 2:1, 54% start, at most 7,520 um2 | 122.58 x 61.29 um (7,513 um2), 67.1% final | runs/018 |
| Top outline | partitions in a row, channels at most 12 um, at most 57,600 um2 | 542.48 x 106.11 um (57,563 um2), 10.48 um channels | runs/018, `make level-report` |
| Partition setup / hold, func and shift, every corner | 0 | +21.4 ps (`phy_rxd` capture, SS) / +7.5 ps (FF, `u_align` into `u_deskew`) | runs/018 |
| Receive capture window, per bit | centred | setup at SS +21.4 ps, hold at FF +30.3 ps at the worst bits after the partition's ECO, on the flow's extraction | runs/018 |
| Partition static IR drop | 1.0% | 0.47% VDD, 0.41% VSS | runs/018 |
| Partition DRC, LVS, whole sign-off | clean, SIGNOFF PASS | passed, SIGNOFF PASS with 28 checks | runs/018 |
| Partition power at the workload (TT) | | 17.36 mW | runs/018 |
| Top setup, func and shift, every corner | 0 | +19.0 ps (the PHY output `phy3_lane_off[20]` from `u_link3`, func SS) | runs/018 |
| Top hold, func and shift, every corner | 0 | +8.7 ps (func and shift FF, into `g_col[1].u_rxbuf`) | runs/018 |
| Top electrical | within Liberty and the SDC, a buffer at each port | every switching port buffered; no pin over the limits, worst slew 0.30 ns against 0.32 at SS | runs/018 |
| Top static IR drop | 2.0% | VDD 1.67%, VSS 1.22% (estimate) | runs/018 |
| Top DRC, LVS, equivalence, netlist against the RTL | clean, matches | passed, spares included | runs/018 |
| Top crossings | every crossing listed and of its scheme | passed | runs/018 |
| Top power at the workload, partitions and SRAMs included | | 127.1 mW (typical-only SRAM view, estimate) | runs/018 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, in the clean `make signoff` of 756b2e2 | runs/018 |
| Flat timing, func SS / FF | 0 | setup +59.1 / +163.6 ps (`phy3_lane_off[20]` at SS); hold +32.5 / +7.5 ps (a scan input in `u_link1/u_deskew`); `phy<n>_rxd` setup +65.9 ps at SS, hold +36.1 ps at FF from the top's ports | runs/018, `make flat-timing` |
| Flat timing, shift SS / FF | 0 | setup +391.6 / +635.9 ps; hold +34.5 / +7.5 ps (a scan input in `u_link1/u_deskew`) | runs/018 |
| Clock insertion at SS, lclk / lclk_d2 / lclk_d4 | 595 / 714 / 714 ps | 576.1 / 602.1 / 620.6 ps in func, 576.1 / 591.1 / 612.3 ps in shift; rxclk 270.6 ps against 350 | runs/018, `scripts/flat_sta.sh clock_report` |
| Clock skew at SS, lclk / lclk_d2 / lclk_d4 / rxclk | 100 / 100 / 100 / 80 ps | 93.1 / 42.3 / 68.4 / 62.7 ps in func (shift 93.1 / 41.0 / 65.0 / 62.7, FF in func 53.5 / 30.0 / 40.1 / 38.0) | runs/018 |
| lclk against lclk_d2 and lclk_d4 at flops that exchange data | 100 ps | func SS 71.4 and 66.6 ps; shift SS 57.4 and 58.4 ps, FF 24.8 and 31.5 ps | runs/018 |
| Divided clocks' lag at the partition pins | within the partition's stated lag (85 to 117 ps at SS, 60 to 84 at TT, 46 to 66 ps at FF) | SS 95.5 to 111.3 ps, TT 69.3 to 79.3 ps, FF 52.2 to 61.2 ps over both modes; narrowest margins 5.7 ps at SS, 4.7 at TT and 4.8 at FF | runs/018 |
| Scan chains | within one domain, about 400 flops | 16 partition chains and 80 top chains shift end to end on the final netlists | runs/018, `make scan-final` |
| Clock phases of lclk_d2 and lclk_d4 | on the assumed lclk edges at all four partitions | 618 of 618 checks on RTL; on the final netlists with SDF from sign-off's parasitics, after reset, after leaving shift with and without a reset, and for minimum and short resets, 680 of 680 at SS and at FF | runs/018, `make clkphase`, `make clkphase-netlist` |
| No unknown control output after reset | none | 73 of 73 checks | runs/018, `make fourstate` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 26 files built from the final layouts of this run, the spare lists of both levels among them | runs/018, `make handoff` |

## State

Closed from earlier releases: the specification (doc/interface.rst,
doc/plan.rst), the reference model and its 120 tests, the review tables
(doc/design_review.rst), the sign-off bench with its extra runs, the
constraints of both modes at both levels, release 1.1 (runs/018) and release
1.2 (runs/021), each signed off by a clean `make signoff`.

Closed for release 1.6 (runs/033), on the layouts of 3b69b1d (RTL of
734b31e):

- The start-of-data vote takes a start-of-data word only in the marker slot,
  and a start-of-data word in a fill slot disarms it. `sod_fill` (seed 35)
  fails on the RTL of 8c0b503 (a misframed beat reaches the switch) and
  passes on 734b31e, and doc/interface.rst states the rule as built with the
  one pattern-exact case that no receiver can tell from a later start of
  data.
- The partition's clock tree is built from SLVT buffers, and the project's
  clock report passes at SS, TT and FF in both modes: `lclk` insertion 536.1
  ps and skew 50.6 ps at SS (638.4 and 119.5 ps on release 1.5), `rxclk`
  skew 25.7 ps, and the lags and pairs inside their limits. The report read
  the top's flow extraction, since the top's sign-off extraction was not yet
  written when it ran.
- `make equiv` passes 8 of 8 with the marker-slot rule taken into the gear's
  reference as an intended change, and CI passed 14 of 14 steps at 6a4e0c0
  from a fresh clone with an empty HOME (1,534 s), `clkphase`, `fourstate`
  and `clkrace` on the new RTL among them. CI passed 14 of 14 again at
  c42edd9 on a 15-core 2.0 GHz machine (1,983 s), where the gear's unbounded
  proof took 1,709 s beside the other lanes; each equivalence run has 3,600 s
  before it fails as undecided.

Closed for release 1.5 (runs/032), on the layouts of ffbc921 (RTL of
a43eecd), signed off with the bench of 2ba3258:

- The two repairs, each with a run that fails on the RTL of 007038e and
  passes now: `sod_miss` in the extra bench, and `train_delay` at
  `DESKEW_DEPTH` 6 (`make bench-depths`, which passes at depths 2, 3, 5 and
  6; depth 4 is the sign-off bench's). Three more runs catch mutants that the
  partition's draw had left (`mark_vote`, `settle_lane`, `stop_beat`), and
  `ebuf_lock` one of the top's draw. `make clkrace` passes 29 of 29 runs
  with equal output, `make fourstate` 73
  of 73 and `make clkphase` 618 of 618 on this RTL, and `make equiv` 8 of 8
  (the gear's proof with the new disarm rule).
- doc/interface.rst states the vote's disarm rule and the training check's
  stop as built.
- The partition's whole sign-off gives SIGNOFF PASS with 27 checks and
  wrote its figures (`--record`): bench 18 of 18, gatesim 24 of 24, mutants
  28 of 30 and control 20 of 20, DRC, LVS, IR, equivalence; setup +11.7 ps
  at SS, hold +4.5 ps at FF, 15.27 mW against the 15.62 mW goal, cell area
  4,927.1 um2, 24,721 synthesized cells.
- The top's whole sign-off on that partition gives SIGNOFF PASS with 29
  checks and wrote its figures: bench 20 of 20, gatesim 24 of 24, mutants
  30 of 30 and control 17 of 20, `electrical` 13 of 13 (the ECO's buffers
  for a partition pin now stand at the pin, so the six slew rows left
  `tb/pending`), `levels`, goals; setup +15.1 ps at SS, hold +10.2 ps at
  FF, 118.64 mW against the 119.2 mW goal (SRAMs from a typical-only view:
  estimate), cell area 4,765.6 um2.
- Flat timing passes in both modes at SS and FF: func setup +51.6 ps at SS,
  hold +6.0 ps at FF (a scan input in `u_link3/u_deskew`), `phy<n>_rxd`
  setup +55.5 ps at SS and hold +18.0 ps from the top's ports. Scan shifts
  through all 16 partition chains and 80 top chains of the final netlists.
- `make view-flat` passes: the top's 57 figures through the partition's
  views read at most 0.52 ps optimistic and 9.92 ps pessimistic against
  flat timing. `make level-report` passes (SLVT 16.6% of the partition's
  cells and 16.5% of the top's, IR drop 0.38% and 1.47%) and its test
  passes 7 of 7, and `make handoff` wrote its 26 files.

Closed for release 1.4 (runs/031):

- The five repairs, each with a run of the bench that fails on the RTL of
  290de7f and passes now (`release_phase`, `credit_loop`, `stall_phase`,
  `sod_reset`, `train_data`, in the extra bench); all 23 runs pass on the
  repaired RTL. `make clkrace` passes 23 of 23 runs with equal output on
  both divider models, and 5 of 18 on 290de7f's RTL. The specification
  (doc/interface.rst, doc/integration.rst, doc/plan.rst) gives the repaired
  design's figures: 17 credits and the credit loop's last sampling edge,
  the buffer's admission, the vote's disarm, the training check's hold and
  the far end's 16 words to the pattern, and the exact latency of 24, 27,
  26 and 25 cycles by beat phase, whose worst, less the fill and rounded up
  for the `rxclk` phase, is 24, the bound (the workload run, at beat phase
  0, prints 20).
- The reference model follows the repairs (125 tests), the gear's proof
  holds the repaired gear to release 1.2's with the vote's disarm (`make
  equiv`, 8 of 8), and the four-state (73 of 73) and clock-phase (618 of
  618) simulations pass on the repaired RTL.
- The partition's whole sign-off gives SIGNOFF PASS with 28 checks (bench
  18 of 18, gatesim 24 of 24, mutants and coverage within their bars, DRC,
  LVS, IR): setup +13.5 ps at SS, hold +7.7 ps at FF, 15.119 mW against the
  15.62 mW goal, cell area 4,907.1 um2, 24,484 synthesized cells. `link-eco`
  now also takes hold buffers out of paths within 20 ps of setup at SS
  while hold at FF keeps 30 ps, which mended an input path (`cfg_sel[8]`)
  that missed setup by 7.6 ps with 91 ps of hold at FF.
- The top, rebuilt from its floorplan on that partition, passes 28 checks
  of its whole sign-off (bench 20 of 20, gatesim 24 of 24, mutants 30 of 30
  and control 15 of 20, coverage, DRC, LVS, IR, crossings, slack, levels,
  goals) and fails `electrical`: two partition pins, `u_link0/scan_in[3]`
  and `u_link0/scan_in[11]`, have a slew of up to 0.436 ns against 0.32 at
  every corner and mode (listed in `tb/pending`, no ECO run). Setup +25.1
  ps at SS, hold +8.8 ps at FF, 118.12 mW against the 119.2 mW goal (SRAMs
  from a typical-only view: estimate); the run recorded its figures.
- Flat timing passes in both modes at SS and FF (func setup +18.2 ps at
  SS, hold +8.1 ps at FF; `phy<n>_rxd` +59.8 ps setup and +27.4 ps hold
  from the top's ports), and scan shifts through all 16 partition chains
  and 80 top chains of the final netlists (runs/031).
- Review rows RR-01 to RR-07 (doc/design_review.rst).
- CI passed 14 of 14 steps at 12f540f from a fresh clone with an empty
  HOME, in 1,230 s; the lane of the two unbounded proofs is the longest.

Closed for release 1.3:

- The sources carry release 1.2's change, and `tb/pending` is the only
  pending list.
- The power breakdown of release 1.2 (runs/022), the levers judged from it,
  and an own power estimate that reads within 0.1% of sign-off with
  sign-off's parasitics and 0.9% low with placement parasitics (runs/024,
  `make power-estimate`).
- Both power goals are met on the complete build (runs/029): 14.72 mW
  against 15.62 mW for the partition and 116.44 mW against 119.2 mW for the
  top.
- The partition's timing views hold its own OCV in their checks, take the
  top's slews and clock pin lags, and give the fast view early arcs. The
  top reads within 2 ps optimistic and 10 ps pessimistic of flat timing
  with sign-off's reference registers on all 57 figures (`make view-flat`)
  on release 1.2's layouts (runs/023), on release 1.3's first build
  (runs/027) and on its complete build (runs/029, at most 0.67 ps
  optimistic and 8.60 ps pessimistic). The top's hand-off views are written
  the same way.
- The deskew and gearbox are held to release 1.2's by bounded and unbounded
  proofs (`make equiv`, in CI), and the bench passes on both levels. The
  gearbox's reference takes release 1.3's change to the start-of-data vote,
  and its proof runs `lclk_d2` from a divider held at the start of each
  reset, as the top's is.
- On the complete build (runs/029), the partition's whole sign-off gives
  SIGNOFF PASS with 28 checks and the top's passes 28 checks, failing only
  `levels` on a pending row that the partition's PASS had made void and
  `record` on `power_mw`, which was then recorded at both levels. Flat
  timing passes in both modes at SS and FF (setup +53.0 ps at SS, hold
  +3.7 ps at FF). Scan shift passes through all 16 partition chains and
  80 top chains. The level report (SLVT 18.2% and 16.3%, IR drop 0.45% and
  1.42%) and its test pass, and `make handoff` wrote its 26 files. DRC
  passed with seeds 2, 3 and 4 beside the whole run's seed, and `make
  clkphase-netlist` passed 680 of 680 checks at SS and at FF.
- The metal-ECO tools (`eco_terms.py`, `eco_metal.py`, the spare list and
  the mask comparison) and their tests pass on release 1.3's complete build
  with a trial patch, `eco/trial.eco`, whose terms and the base digests come
  from that build (runs/028). They run at commit 4ddea77; release 1.4's
  layout does not use them, so they left `make signoff`.
- `make release-1.2` rebuilds release 1.2 to its digests (runs/026).
- Review rows PR-01 to PR-05 for the work order and CR13-01 to CR13-09 for
  the changes (doc/design_review.rst).

Open (`tb/pending`):

- Release 1.6's partition (runs/033) misses setup at SS by 2.6 ps on
  `phy_rxd[45]` (3 of 12,745 endpoints), the slew limit on 57 scan-enable
  pins at SS (0.349 ns against 0.32, one `BUFx2` driving them all) and its
  power goal (15.81 mW against 15.62 mW). No ECO was run, because any
  change to the partition's views calls for a new layout of the top.
- Release 1.6's top (runs/034) passes 26 checks of its whole sign-off, slack
  (+19.3 ps setup at SS, +7.9 ps hold at FF) and electrical included, and
  fails `gatesim` (4 of 24 runs on the final netlist fail from the third
  random start: `phy_train` one `lclk` cycle off after an `lclk_d4` edge,
  and PERR counts off by a word; not diagnosed by a run, with a likely
  cause read from `rtl/top_reset.sv`: `hold_count` has no reset and is
  cleared only out of reset, so a start at 4 under a reset from time 0
  never holds the column dividers), `levels` (the partition's run says
  OPEN, not PASS) and its power goal: 120.55 mW against 119.2 mW, the four
  partitions counted at 15.81 mW each from the partition's run (SRAMs from
  a typical-only view: estimate). runs/signoff.csv holds that figure.
- No clean `make signoff` of release 1.5 or 1.6 has run as one command.
  runs/034 ran each of its steps on a build of a1363dd from an empty build
  folder, the top's whole sign-off with `--record` and 8 jobs; every step
  ran to its end, and the sign-off verdicts are OPEN on the rows of
  `tb/pending`. `make signoff` started as one command from 24bdb6c in an
  empty build folder ran its first step to the partition's SIGNOFF OPEN
  (25 passed, record 17 of 17) and was stopped in the top's layout, so its
  later steps did not run (runs/034).
- Not run on release 1.6's layouts: `make view-flat`, `make
  clkphase-netlist`, `make bench-depths`, the DRC seeds 2 to 4 and `make
  power-breakdown`, so the top's power is not split by unit. The release
  1.5 figures of these scripts in the tables below are release 1.5's.

Weaknesses:

- `sod_fill` drives the fault on link 3 only, with 13 lanes reading
  `8'hFF`, the `8'hC3` word on all 20 lanes at fill slots 1, 4, 10 and 15,
  and far-end phase 0. It places the stuck lanes from the far end model's
  own counters. Its read of STATUS on the timeout edge sees SOD_ERR in
  COMMIT in 1 of 7 attempts, so SOD_ERR is checked through the FAIL of
  three attempts in a row.
- Mutant survivors without a test: in the partition's draw
  `lrx_rstsync.sv:19` (`test_mode` stuck at 0 in the write side's link
  reset synchronizer) and `link_csr.sv:157` (`lnk_phase` not cleared by
  `rst_d4_n`). Neither reaches a port of the top: the first moves that
  reset by three `rxclk` edges in test mode only, where the data path's
  timing is not specified, and the second differs only while the same
  reset holds the sequencer in IDLE and `lnk_locked` low. In the top's draw
  of the whole run, `top_rxbuf.sv:170` (`next_ready` stuck at 1 on link 0's
  read side) and `link_dbi.sv:158` (bit 1 of `settle_q`'s decrement
  inverted on link 3's lane 0) change no port either: the early read of row
  0 is read again before the port register loads, and the inverted bit
  takes the settle count from 8 to 0 in 8 steps as well, where only zero or
  not zero is read. Both draws pass their bars. The third survivor of that
  draw, `link_csr.sv:144` (`ebuf_ok_hold` stuck at 1 on link 1), is caught
  by `ebuf_lock`, which joined the extra bench after the whole runs
  (`signoff run --only lock,design,bench,coverage,mutants` of both levels at
  20554ef: top control 18 of 20 and all 30 of 30, the partition's draw
  unchanged at 28 of 30 and 20 of 20).
- `train_delay` does not fail on the RTL of 007038e at depth 4, the sign-off
  bench's depth, because the sequencer writes the word delays 7 to 10 words
  after the latest lane's marker and only a lane 5 words early meets the
  window. The failing case runs in `make bench-depths` at depth 6, which is
  no step of CI or `make signoff`.
- `train_data` fails on the RTL of 290de7f in one of its 24 trainings only,
  and a `lrst_n` pulse shorter than its specified minimum gives a gear trace
  that differs from release 1.2's (runs/031).
- The partition's hold at FF (+4.5 ps) is thinner than release 1.2's (+7.5
  ps). The flow's own fast-corner report of the final partition reads `lclk_d4` hold -2.6
  ps on one endpoint, which sign-off's parasitics and OCV do not show.
- The recovery before the tree takes paths under `set_max_delay` below zero
  for a while and raises the `scan_en` slews, which repair then mends
  (CR13-03). The matching delay's centring can alternate between two
  settings to its last round (CR13-05).
- The views depend on the top's slews and clock pin lags (`make
  pin-slews`), which are read from the top before, so each top build runs
  on its predecessor's slews. The fast view's early arcs make the top's
  setup at FF read about 12 ps better than flat (runs/023), and 7 ps better
  on the complete build (+162.0 against +155.0 ps).
- The partition's flow holds its `rxclk` tree to no skew limit, so the
  80 ps target is seen only in the clock report after the top is built.
- The `lclk` trim at `u_link3` left release 1.2's `lclk` insertion at
  576.1 ps against 595 ps and its skew at 93.1 ps against 100 ps at SS.
- Three control mutants of the top's draw on the complete build survive,
  and the draw passes its bars (all 30 caught, control 17 of 20). Two of them
  (`top_rxbuf.sv:154`, `link_dbi.sv:120`) change no output in functional
  mode (runs/021). The third, `top_seq.sv:193` with `ctrl_auto` stuck at 1
  in the IDLE step, is equivalent to the design: `auto_start` is set only by
  the `lclk_d4` reset that also sets `CTRL.AUTO`, and it is cleared on the
  first edge after that reset, before any ring write can reach `CTRL`.
- The DRC deck samples 121 of the top's 605 windows in each draw.

The RTL freeze is lifted for release 1.3 for release 1.2's change and for
the power levers, for release 1.4 for the five repairs, and for release
1.5 for the two repairs of the vote and the training check. Each RTL commit
names the figure that it moves.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `lrx_pkg.sv` holds the sizes |
| `rtl/macro/` | two-port simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench (the sign-off bench) |
| `model/` | Python reference model of one link and the top's buffering |
| `tests/` | model tests, clock-phase, four-state and scan shift simulations, the deskew and gearbox proofs against release 1.2 (`tests/equiv`), and the project's own checks on bad inputs (`tests/cases`) |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels, constraints by mode, the views' slew and clock lag tables, and the metal-ECO stages (`flow/lrx_top_eco`) |
| `eco/` | the trial metal patch on release 1.3's top and the digests of that top's base, both generated by `make eco-generate`, release 1.2's LINK_DOWN patch, and the final-file digests of release 1.2's build |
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

It runs the reference model's tests, the sign-off bench on both levels, the
bench with both divider models (`make clkrace`), the
mutants and coverage of the top's bench, the clock-phase and four-state
simulations, the equivalence checks of the deskew and gearbox against
release 1.2's, the view against flat comparison on its test reports, the partition's flow
through global placement with its floorplan check, the partition's scan shift
simulation, and `signoff run --early` on both levels,
and ends with a line `N passed, N failed`.

`make bench-depths` builds the bench at each accepted `DESKEW_DEPTH` (2 to
6, through the `LRX_DESKEW_DEPTH` define) and runs `train_delay` at each,
about 5 minutes a depth; it is no step of CI or `make signoff`.

Other targets: `make link-place`, `make top-place` (each level to placement),
`make link-final`, `make top-final` (each level to GDS, with the spare cells
placed before the tree by `link-spares` and `top-spares`, and each through
its scripted ECO on the routed database: `link-eco` centres the receive
capture, takes hold buffers out of paths near setup at SS where hold at FF
has room, and delays the scan inputs, `top-eco` trims the divided clocks' lag
at the partition pins and then repairs hold and slew in two rounds), `make bench`, `make clkphase`, `make fourstate`, and
`make clkphase-netlist` (the clock-phase simulation on both final netlists
with SDF from sign-off's parasitics at SS and FF, six simulations side by
side that took 1 h 42 min on the layouts of runs/015).

`make handoff` (also a step of `make signoff`, after the level report)
builds the hand-off set of both levels into `build/handoff/` (`HANDOFF_DIR`)
from the final databases, the partition's views and sign-off's SPEF: the GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, flat SDC of both modes, pin and
budget tables, the spare cell lists (`<level>.spares.csv`) and a manifest,
failing on any missing input.

`make power-breakdown` splits a signed-off build's power by unit, Vt and
clock domain (`POWER_BUILD`, `POWER_LEVELS`), and `make power-estimate`
simulates the workload on a partition database's own netlist and reports its
power at TT, before routing too (`POWER_ODB`, `POWER_SPEF`). `make equiv`
proves the deskew and gearbox against release 1.2's modules, the gearbox's
with the start-of-data vote disarmed by an invalid word as in the repaired
RTL. The proof takes every flop's value from before the step, as the gates
do, so it cannot see a divided-clock crossing that only event-driven
simulation gets wrong; `make clkrace` runs every bench run with the RTL's
divider and with a model whose clocks rise in the same step as `lclk`, and
fails unless both pass with the same output.

`make view-flat` times the top through the partition's views as sign-off
does and both levels flat with the same reference registers, on runs/019's
paths and the 20 worst boundary paths of setup at SS and hold at FF, and fails
on any view figure more than 2 ps optimistic or 10 ps pessimistic
(`VIEW_FLAT_VIEWS`, `VIEW_FLAT_TOP_FINAL`, `VIEW_FLAT_TOP_SIGNOFF` and the
partition's `VIEW_FLAT_LINK_FINAL` and `VIEW_FLAT_LINK_SIGNOFF` name the
inputs; `make view-flat-test` runs it on bad reports). `make pin-slews`
measures the slews and clock pin lags that the views are timed with from the
released top.

`scripts/compare_builds.sh BUILD_A BUILD_B` compares two build folders stage
by stage, the final netlists, DEFs, SPEFs and GDS included, and passes only
when the final files are equal.

The sign-off target is:

    make signoff

It runs the whole `signoff run` of the partition and of the top (on the
partition's routed views), then the project's own checks on both final
layouts: flat timing across both levels in both modes at SS and FF
(`make flat-timing`, including the `phy<n>_rxd` hold check from the
partition pin), the clock insertion, skew, divided-clock and clock-slew
measurement at every corner (`make clock-report`), the four-state and
clock-phase simulations, scan shift through every chain of both final
netlists (`make scan-final`), the level report of threshold-voltage share,
utilization, channels and IR drop (`make level-report`, and its test on bad
inputs, `make level-report-test`), the hand-off set, and `make clkrace`.
Every step runs, and the target fails if any failed.

The metal-ECO tools and their steps (`make eco-base-check`, `make
eco-masks`, `make spare-list-test`, `make base-digests-test`, `make
eco-patch-test`, `make mask-diff-test`, with `eco/base_digests.txt` and the
trial patch `eco/trial.eco`) stay in the tree but are no steps of `make
signoff` or CI: their digests, terms and spares are those of release 1.3's
complete build, and they run at commit 4ddea77 on that build (runs/028),
not on the layout of the repaired RTL.

`make release-1.2` rebuilds release 1.2 from its commit 5fc2bd5 (exported
with `git archive` into `build/release_1.2/`) through its changed top and
holds the final files of the partition, release 1.1's top and the changed top
to `eco/release_1.2_digests.txt`, the digests of the release build of
runs/021. Its sign-off is not rerun, because sign-off's `lock` check of that
commit would compare its bench with release 1.3's locked bench and fail.
Only SIGNOFF PASS from the `signoff` command is signed off; the project's own
checks stand beside it and are not part of it.

From an empty build folder at 4 threads a level (8 for the partition), the
run of runs/018 finished the partition's sign-off after 1 h 04 min and the
top's after 4 h 04 min, and the whole target after 4 h 57 min, with a
second build and the clock-phase simulation on the final netlists running
beside it. The run of release 1.2 (runs/021) finished the partition's
sign-off after 54 min, release 1.1's top after 2 h 14 min, the changed top's
sign-off after 3 h 03 min and the whole target after 3 h 39 min, with the
same simulation and bench runs beside it. The clock report's six sessions (two modes, three
corners) and flat timing's four now run side by side at 2 threads each
(`FLAT_JOBS`, about 2.5 GB a session); `FLAT_MODES` and `FLAT_CORNERS` pick
a subset.
