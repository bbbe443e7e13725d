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

Release 1.2 (commit 5fc2bd5) is the last signed-off release. Its clean
`make signoff` gave SIGNOFF PASS for the partition (28 checks) and the top
(31 checks) with every project script passing (runs/021), and `make
release-1.2` rebuilds it to the digests of that run (runs/026). Releases 1.3
to 1.6 were not signed off, and their run records are runs/022 to runs/034.
Release 1.7's partition gives SIGNOFF PASS, and its top's whole sign-off
has not yet run to its end, so release 1.7 is not signed off (see State).

## Release 1.7

Release 1.7 is the RTL of commit 803fc56, laid out for both levels once from
synthesis. That commit mends the divider hold in the top's reset controller
(`rtl/top_reset.sv`). With `lrst_n` asserted from power-up, the hold counter
could start in its final state and never hold the column dividers, so the four
columns kept their power-up phases. The hold register now also rises for one
cycle in every four while the reset lasts, in the cycle before an `lclk_d4`
edge. With `lrst_n` asserted from power-up, all four `sw<n>_clk` then run in
one phase from the fifth `lclk` rising edge, whatever the registers'
power-up values. The bench run `powerup` (seed 36) checks this, and `make
powerup` runs it from deposited and random power-up states.

The RTL also carries every repair of releases 1.4 to 1.6. Each has a bench
run that fails on the RTL before it and passes after it:

| Repair | Bench run |
|---|---|
| Divided-clock registers read `lclk` registers that never change on a shared edge | `release_phase` |
| The switch port holds 17 credits, so a credit loop of 16 cycles runs at full rate | `credit_loop` |
| A full receive buffer admits a beat whose slot frees on the same edge | `stall_phase` |
| A word without its valid bit disarms the start-of-data vote | `sod_reset` |
| The training check is held off for 64 cycles after a training starts | `train_data` |
| Any word of the start-of-data step that is neither its slot's pattern nor a start-of-data word disarms the vote | `sod_miss` |
| A lane's training check stops on the edge on which its word delay or bit offset changes | `train_delay` at depth 6 |
| A start-of-data word starts a run only in the marker slot, and in a fill slot it disarms the vote | `sod_fill` |

The flow is release 1.6's (the partition's clock tree in SLVT buffers, its
gated `lclk` branches balanced in the tree stage, the top's buffers for a
partition pin placed at that pin) with these changes:

- After the partition's tree is built, its leaf clock buffers are swapped
  from `BUFx12f_ASAP7_75t_SL` to `BUFx6f_ASAP7_75t_SL`. A leaf drives one
  cluster of registers a few microns across, which the smaller buffer drives
  as fast at SS for about half the energy.
- The partition's ECO stage (`link-eco`) upsizes the buffer or inverter that
  drives a net of 8 or more pins whose slew exceeds 288 ps at SS to its next
  size, on the extracted parasitics, until the slew is under 288 ps. The
  case analysis on `scan_en` and `test_mode` is lifted for this step,
  because the functional constraints hold them constant and the timer then
  gives the scan-enable nets no slew.
- After its reroute, `link-eco` swaps the threshold voltage of the buffers
  on a capture bit's data path, one cell at a time, where the bit sits under
  the setup floor (1 ps at SS) or the hold floor (15 ps at FF). A lower
  threshold voltage is taken for setup and a higher one for hold. The twin
  cell has the same footprint and pins, so the routes stay as they are.
- A new stage after the ECO (`link-trim`) swaps a capture flop that is
  still under the setup floor to the next faster threshold voltage, whose
  setup time is shorter, while hold at FF keeps the 15 ps floor. It serves a
  bit whose delay cells are all SLVT already.
- The top's flow runs at 8 threads, and its detailed routing and ECO rounds
  at 12. The partition's flow runs at 8.

![The routed top of release 1.7: the four link partitions along the south
edge, each link's column of logic and four SRAMs in the strip above them, and
the reset controller at the west end](runs/lrx_top_r17_final.png)

![The routed partition of release 1.7](runs/lrx_link_r17_final.png)

## Targets and results

The figures of release 1.7 come from run record runs/035, on one build of
the sources of 521b18f from an empty build folder. The top's column gives
the checks that its whole sign-off had passed when the run was stopped,
with the flow's own figures where marked. The top is timed on the partition's views, and every
figure that passes through an SRAM is an estimate, because the SRAM has a
typical-only view.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Clock | `lclk` and `rxclk` at 1.125 GHz (888.9 ps), `lclk_d2` and `lclk_d4` divided from `lclk` | 888.9 ps | 888.9 ps | sign-off `slack` |
| Throughput, four links | 512 bits per `lclk` cycle | 512 | 512 | bench `workload` |
| Latency, PHY pin to switch port, less fill and deskew | at most 24 `lclk` cycles | 20 | 20 | bench `workload` |
| Bench on RTL | every run passes | 18 of 18 | 20 of 20 | sign-off `bench` |
| Gate-level runs, from every random start | every run passes | 24 of 24 | 24 of 24 (verdict on `tb/pending`, see State) | sign-off `gatesim` |
| Power-up from any register state | every start passes | | 5 deposited states and 100 random starts | `make powerup` |
| Mutants caught | 85%, and 70% in control | 28 of 30, 20 of 20 | not finished | sign-off `mutants` |
| Line and branch coverage | 90% | 99.5%, 99.1% | pass (own bench 99.8%, 97.9%) | sign-off `coverage` |
| Synthesized cells | about 24,000 (at most 48,000) and 25,000 (at most 50,000) | 24,722 | pass (`size`) | sign-off `size` |
| Die area | at most 7,520 and 57,600 um2 | 7,512.9 um2 | not finished | sign-off `goals` |
| Cell utilization of the core | 54% at the start | 66.2% | 69% (flow report) | `make level-report` |
| SLVT share of cells | at most 32% | 20.2% | 16.7% (flow report) | `make level-report` |
| Spare cells | near every register | 32 groups, 416 cells, every register within 15.8 um | not read | `link-spares`, `top-spares` |
| Setup, func and shift, every corner | at least 0 | +1.0 ps (SS) | pass (flow +18.7 ps at SS) | sign-off `slack` |
| Hold, func and shift, every corner | at least 0 | +6.4 ps (FF) | pass | sign-off `slack` |
| Receive capture window after `link-trim` | setup 1 ps at SS, hold 15 ps at FF | +1.0 ps, +15.3 ps | | `link-trim` |
| Flat timing, func and shift, SS and FF | at least 0 | not run | | `make flat-timing` |
| Views against flat timing | at most 2 ps optimistic, 10 ps pessimistic | not run | | `make view-flat` |
| Slew, capacitance, fanout | within Liberty and the SDC (slew 0.32 ns) | 0 pins over, slew 0.290 ns | pass | sign-off `electrical` |
| Clock insertion, skew and divided-clock lag | the clock report's limits | not run | | `make clock-report` |
| Static IR drop | 1.0% and 2.0% | 0.33% | pass | sign-off `ir` |
| Power at the workload (TT) | at most 15.62 mW, and 119.2 mW with the partitions counted | 14.415 mW | not finished (`power` passed, `goals` not reached) | sign-off `power` |
| DRC, LVS, routing, equivalence, crossings | clean | pass; DRC also with seeds 2, 3 and 4 | pass | sign-off, `make drc-seeds` |
| Scan chains | every chain shifts | 16 of 16 | 80 of 80 | `make scan-final` |
| Clock phases and reset on RTL | every check passes | | `clkphase` 618 of 618, `fourstate` 73 of 73, `clkrace` 31 of 31 | `make clkphase`, `fourstate`, `clkrace` |
| Clock phases on the final netlists | every check passes | not run | | `make clkphase-netlist` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | not finished (see State) | `signoff run` |


## State

Closed:

- The specification (*Bisbeeite-LRX plan*, *Bisbeeite-LRX interface*,
  *Bisbeeite-LRX integration notes*, *Timing constraints*), the reference
  model and its tests, the review tables (*Bisbeeite-LRX design review*),
  the sign-off bench with its extra runs, and the constraints of both modes
  at both levels.
- Release 1.1 (runs/018) and release 1.2 (runs/021), each signed off by a
  clean `make signoff`.
- Every repair of the RTL has its bench run, listed above. With the divider
  hold mend, `make powerup` passes from its 5 deposited states and 100
  random starts, and from random starts 101 to 1000. Before the mend all 5
  deposited states and 8 of starts 101 to 1000 failed.
- The partition of release 1.7 gives SIGNOFF PASS with 27 checks
  (runs/035): setup +1.0 ps at SS, hold +6.4 ps at FF, 14.415 mW against
  the 15.62 mW goal, worst slew 0.290 ns, gate-level runs 24 of 24 from
  every random start. Its DRC passes with seeds 2, 3 and 4 as well, scan
  shifts through all 16 chains of its final netlist, and its level report
  passes (SLVT 20.2% of cells, IR drop 0.33%). runs/signoff.csv holds its
  figures.
- On the RTL of release 1.7: the bench of both levels (18 of 18 and 20 of
  20), `make powerup` (105 of 105), `make fourstate` (73 of 73), `make
  clkphase` (618 of 618), `make clkrace` (31 of 31), `make equiv` (8 of 8)
  and `make bench-depths` (5 of 5 depths).

Open (`tb/pending`):

- The top of release 1.7 is not signed off. Its layout reached GDS (`make top-final`,
  runs/035), and its whole sign-off (`signoff run signoff/lrx_top.toml -j 14
  --record`) was stopped after 36 minutes, before `mutants`,
  `levels`, `goals` and `record` had ended. By then 26 checks had passed,
  `slack`, `electrical`, `power`, `ir`, `drc`, `lvs`, `routing`, `clocks`
  and `crossings` among them. `gatesim` ran all 24 gate-level runs on the final
  and synthesized netlists from every random start without a failure, and
  failed only because its `tb/pending` row had nothing under it. That row is
  removed. The next whole run must end in SIGNOFF PASS before release 1.7
  is signed off.
- The last top layout with a whole sign-off is release 1.6's (a1363dd,
  runs/034), which lacks the divider hold mend that the RTL carries from
  803fc56 on. It passes 26 checks and fails `gatesim` (4 of 24 runs from
  its third random start, the divider hold's symptoms), `levels` (its
  partition run said OPEN) and its power goal (120.55 mW against 119.2, with
  partitions of 15.81 mW).
- `tb/pending` keeps the top's rows for `levels` and `power_mw` until the
  top's whole sign-off ends on release 1.7's layout. With the partition at
  14.415 mW, the top is estimated at about 115 mW (release 1.6's own cells
  and SRAMs, 57.32 mW, and four partitions), against the 119.2 mW goal.

Not run on release 1.7's layouts:

- The top's whole sign-off and the steps of `make signoff` that read it or
  the top's final files: `make flat-timing`, `make clock-report`, `make
  view-flat`, `make clkphase-netlist`, `make level-report`, `make handoff`, `make level-report-test` and the top's
  DRC seeds. `make scan-final-top` ran and shifted all 80 top chains.
- `make power-breakdown`, so release 1.7's power is not split by unit.
- `make signoff` as one command. Its steps ran one at a time on one build
  from an empty build folder.

Weaknesses:

- The bench's `phy_train` check flags a fall of `phy<n>_train` out of phase,
  but not its first rise after a release.
- `lrx_rstsync` shifts its reset in like data, so assertion takes three
  clock edges, and it has no asynchronous clear.
- Flat timing gives `phy_rxd[45]` +41.6 ps of setup at SS from the top's
  ports, where the partition's own sign-off gave -2.6 ps at its port on the
  same layout (runs/034). The two figures have not been reconciled.
- `sod_fill` drives its fault on link 3 only, with 13 lanes reading `8'hFF`,
  the `8'hC3` word on all 20 lanes at fill slots 1, 4, 10 and 15, and
  far-end phase 0. It places the stuck lanes from the far-end model's own
  counters. Its read of STATUS on the timeout edge sees SOD_ERR in COMMIT in
  only 1 of 7 attempts, so SOD_ERR is checked through the FAIL of three
  attempts in a row.
- Mutant survivors without a test (runs/032, runs/033). In the partition's
  draw, `lrx_rstsync.sv:19` (`test_mode` stuck at 0 in the write side's link
  reset synchronizer) moves that reset by three `rxclk` edges in test mode
  only, where the data path's timing is not specified, and `link_csr.sv:157`
  (`lnk_phase` not cleared by `rst_d4_n`) differs only while the same reset
  holds the sequencer in IDLE and `lnk_locked` low. In the top's draw,
  `top_rxbuf.sv:170` (`next_ready` stuck at 1 on link 0's read side) and
  `link_dbi.sv:158` (bit 1 of `settle_q`'s decrement inverted on link 3's
  lane 0) change no port. The early read of row 0 is read again before the
  port register loads, and the inverted bit takes the settle count from 8 to
  0 in 8 steps as well, where only zero or not zero is read.
- Three control mutants of an earlier top draw survive (runs/021, runs/029).
  `top_rxbuf.sv:154` and `link_dbi.sv:120` change no output in functional
  mode. `top_seq.sv:193` (`ctrl_auto` stuck at 1 in IDLE) is equivalent to
  the design, because `auto_start` is set only by the `lclk_d4` reset that
  also sets `CTRL.AUTO` and is cleared on the first edge after it, before a
  ring write can reach `CTRL`.
- `train_delay` does not fail on the RTL of 007038e at depth 4, the sign-off
  bench's depth, because the sequencer writes the word delays 7 to 10 words
  after the latest lane's marker and only a lane 5 words early meets the
  window. The failing case runs in `make bench-depths` at depth 6, which is
  a step of `make signoff` and not of CI.
- `train_data` fails on the RTL of 290de7f in only one of its 24 trainings,
  and an `lrst_n` pulse shorter than its specified minimum gives a gear trace
  that differs from release 1.2's (runs/031).
- The partition's hold at FF is thin (+6.4 ps on release 1.7's layout,
  runs/035), and flat timing has read hold inside a partition up to 6 ps
  worse than the partition alone. The flow's own fast-corner report of release 1.5's partition
  read `lclk_d4` hold -2.6 ps on one endpoint, which sign-off's parasitics
  and OCV did not show (runs/032).
- The recovery before the tree takes paths under `set_max_delay` below zero
  for a while and raises the `scan_en` slews, which repair then mends. The
  matching delay's centring can alternate between two settings up to its
  last round (*Bisbeeite-LRX design review*, CR13-03 and CR13-05).
- The partition's views take the top's slews and clock pin lags (`make
  pin-slews`) from the top before, so each top build runs on its
  predecessor's slews. The fast view's early arcs make the top's setup at FF
  read about 12 ps better than flat (runs/023), and 7 ps better on release
  1.3's complete build (runs/029).
- The partition's flow holds its `rxclk` tree to no skew limit, so the 80 ps
  target is seen only in the clock report after the top is built.
- Release 1.2's `lclk` insertion (576.1 ps against 595) and skew (93.1 ps
  against 100) at SS leave little margin (runs/018).
- The DRC deck samples 121 of the top's 605 windows in each draw.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the sizes in `lrx_pkg.sv` |
| `rtl/macro/` | two-port simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench (the sign-off bench) and `tb/pending`, the list of open sign-off items |
| `model/` | Python reference model of one link and the top's buffering |
| `tests/` | model tests, clock-phase, four-state, power-up and scan shift simulations, the deskew and gearbox proofs against release 1.2 (`tests/equiv`), and the project's own checks on bad inputs (`tests/cases`) |
| `flow/` | ORFS synthesis settings, the Tcl stages of both levels, constraints by mode, the views' slew and clock lag tables, and the metal-ECO stages (`flow/lrx_top_eco`) |
| `eco/` | the trial metal patch and base digests of release 1.3's top, release 1.2's LINK_DOWN patch, and the final-file digests of release 1.2's build |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions read by sign-off |
| `doc/` | the plan, the interface specification, constraints, clock-phase simulation, review table, integration notes |
| `runs/` | the runs table (`runs/runs.rst`), run records, recorded figures (`runs/signoff.csv`), layout pictures and report excerpts |

## Running

You need OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, by default
`/opt/orfs/flow`), the ASAP7 PDK (`$PDK_ROOT`, by default `/opt/pdk`),
Yosys with SymbiYosys, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, GNU make, and the machine's `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from `signoff` is signed off. Its other verdicts
(OPEN, FAIL, PARTIAL, ERROR) are not, and the project's own checks stand
beside it and are not part of it. Make `build/` a link to a folder with room
for the databases before a long run.

### Tests

CI runs `.ci/run`, which checks for the tools and then runs the test command:

    make test

This runs `scripts/run_tests.sh`, 15 steps in four lanes side by side:

- the partition's flow through global placement, its floorplan check, its
  scan shift simulation and `signoff run --early` on it
- the top's `signoff run --early`, the sign-off bench on both levels, the
  bench with both divider models (`make clkrace`) and `make powerup`
- the mutants and coverage of the top's bench
- the reference model's tests, `make clkphase`, `make fourstate`, `make
  equiv` and `make view-flat-test`

It ends with a line `N passed, N failed`. A step that runs `signoff` passes
on PASS, PARTIAL or OPEN. The lanes keep near 15 cores: the partition's flow
runs at its own 8 threads, the top lane at `TOP_JOBS` (3), the mutants at
`MUTANT_JOBS` (5) and the partition's early sign-off at `LINK_JOBS` (6). The
equivalence lane is the longest, because the gear's unbounded proof takes
1,700 to 1,800 s on a 15-core 2.0 GHz machine. Each proof has 3,600 s, and a
proof without a verdict fails.

### Layout and sign-off

The stage targets build each level: `make link-place` and `make top-place`
to placement, `make link-final` and `make top-final` to GDS, and `make
link-views` for the partition's timing views that the top is built on. The
spare cells are placed before the tree (`link-spares`, `top-spares`). Each
level then runs its scripted ECO on the routed database. `link-eco` centres
the receive capture, upsizes slow drivers, takes hold buffers out of paths
near setup at SS where hold at FF has room, delays the scan inputs, and trims
the capture bits by threshold voltage after its reroute. `link-trim` then
swaps a capture flop still short of setup to a faster threshold voltage. `top-eco` trims the
divided clocks' lag at the partition pins and then repairs hold and slew in
two rounds.

The partition's flow and sign-off run at 8 threads. The top's run at 8,
its detailed routing and its three ECO rounds at 12, and the ECO's timing
scans as four sessions of 2 threads each.

The sign-off target is:

    make signoff

It runs the whole `signoff run` of the partition (`link-signoff`) and of the
top on the partition's views (`top-signoff`), then the project's own checks
on both final layouts: `make flat-timing` (both levels flat in both modes at
SS and FF, with the `phy<n>_rxd` check from the top's ports), `make
clock-report` (insertion, skew, divided clocks and clock slew at every
corner), `make view-flat`, `make fourstate`, `make clkphase`, `make
clkphase-netlist`, `make clkrace`, `make powerup`, `make equiv`, `make
bench-depths`, `make scan-final` (`scan-final-link` and `scan-final-top`),
`make level-report` (threshold-voltage share, utilization, channels and IR
drop), `make handoff`, `make level-report-test` and `make drc-seeds`. Every step runs, and the target fails if any
failed. The clock report's six sessions and flat timing's four run side by
side at 2 threads each (`FLAT_THREADS`, about 2.5 GB a session), at most
`FLAT_JOBS` at a time (6 and 4). `FLAT_MODES` and `FLAT_CORNERS` pick a
subset.

### Other targets

| Target | What it does |
|---|---|
| `make` (`all`) | the same as `make test` |
| `make model` | the reference model's tests |
| `make bench`, `bench-top`, `bench-link` | the sign-off bench on RTL at both levels or one |
| `make mutants` | mutants and coverage of the top's bench |
| `make bench-depths` | `train_delay` at each accepted `DESKEW_DEPTH` (2 to 6), about 5 minutes a depth, outside CI |
| `make drc-seeds` | sign-off's `drc` of both levels with the seeds in `DRC_SEEDS` (2, 3 and 4) |
| `make clkrace` | every bench run with the RTL's divider and with one whose clocks rise in the same step as `lclk`, failing unless both pass with the same output |
| `make powerup` | the `powerup` run from 5 deposited power-up states and `POWERUP_RUNS` (100) random starts |
| `make clkphase`, `fourstate` | the clock-phase and four-state simulations on RTL |
| `make clkphase-netlist` | the clock-phase simulation on both final netlists with SDF from sign-off's parasitics at SS and FF |
| `make equiv` | the deskew and gearbox proved against release 1.2's modules, bounded and unbounded |
| `make check-floorplan` | floorplan and scan checks on the placed partition |
| `make early-link`, `early-top` | `signoff run --early` on the placed partition and the synthesized top |
| `make view-flat`, `view-flat-test` | the top through the partition's views against both levels flat, and the comparison on bad reports |
| `make pin-slews` | the slews and clock pin lags that the views are timed with, measured on the released top |
| `make handoff` | the hand-off set of both levels in `build/handoff/` (`HANDOFF_DIR`), failing on any missing input |
| `make power-breakdown`, `power-breakdown-test` | a signed-off build's power by unit, Vt and clock domain (`POWER_BUILD`, `POWER_LEVELS`), and its check on bad inputs |
| `make power-estimate`, `power-estimate-test` | a partition database's power at TT from its own netlist, before routing too (`POWER_ODB`, `POWER_SPEF`), and its check on bad inputs |
| `make release-picture`, `release-picture-test` | the routed top with the deskew and gearbox clock gates of each partition copy framed, from the final DEFs (`RELEASE_PICTURE_TOP`, `RELEASE_PICTURE_LINK`), and its check on small DEFs |
| `make clean` | empties `build/` |

The proof of `make equiv` takes every flop's value from before the step, as
the gates do, so it cannot see a divided-clock crossing that only
event-driven simulation gets wrong. `make clkrace` covers that case.
`scripts/compare_builds.sh BUILD_A BUILD_B` compares two build folders stage
by stage, final netlists, DEFs, SPEFs and GDS included, and passes only when
the final files are equal.

## Metal-change and release scripts

These scripts stay in the tree, but release 1.7's layout does not use them.
They are no steps of `make signoff` or CI, and each runs at the commit named
here.

| Scripts | Commit | Record |
|---|---|---|
| The metal-ECO tools: `eco_terms.py`, `eco_metal.py`, the spare list and the mask comparison, with the trial patch `eco/trial.eco` and `eco/base_digests.txt` | 4ddea77, on release 1.3's complete build | runs/028 |
| `make release-1.2`, with release 1.2's LINK_DOWN patch (`eco/link_down.eco`) and `eco/release_1.2_digests.txt` | 5fc2bd5 | runs/021, runs/026 |

The metal-ECO targets are `make eco-generate` (the base digests and trial
patch from a build's final files), `eco-base-check`, `eco-metal`,
`eco-final`, `eco-signoff` (with `signoff/lrx_top_eco.toml`), `eco-masks`,
`spare-list-test`, `base-digests-test`, `eco-patch-test` and
`mask-diff-test`. `eco-metal` applies a patch only to a base whose final
files equal `eco/base_digests.txt` (`eco-base-check`), which release 1.3's
complete build gives and release 1.7's does not. *Bisbeeite-LRX integration
notes*, sections Metal changes and Trial patch, give the patch format and the
order of the stages.

`make release-1.2` runs from the current tree. It exports commit 5fc2bd5
with `git archive` into `build/release_1.2/`, builds it through its changed
top, and holds the final files of the partition, release 1.1's top and the
changed top to `eco/release_1.2_digests.txt`. Its sign-off is not rerun,
because sign-off's `lock` check of that commit would compare its bench with
the locked bench of a later release and fail.
