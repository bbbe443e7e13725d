Runs
====

Each row is one run of a level's flow that decided something, setup at SS
and hold at FF. Slacks at placement are with ideal clocks and those at the
top's clock tree with placement parasitics, so both are estimates. The
routed partition's row comes from sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - lrx_link
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,857 (with scan twins)
     - 001-link-first-synthesis.rst
   * - placed, unstitched
     - lrx_link
     - placement
     - +74.8
     - 0
     - +3.1
     - not run
     - not run
     - 3,856
     - 002-link-place.rst
   * - placed, stitched
     - lrx_link
     - placement
     - +67.7
     - 0
     - -8.2
     - not run
     - not run
     - 3,862
     - 002-link-place.rst
   * - provisional views
     - lrx_top
     - placement
     - -406
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - 005-top-place.rst
   * - placed, stitched
     - lrx_top
     - placement
     - +96.7
     - 0
     - not run
     - 0 (trial global route of an earlier placement)
     - not run
     - 3,715
     - 005-top-place.rst
   * - routed, first sign-off
     - lrx_link
     - GDS, whole sign-off
     - +3.8 (rxclk)
     - 0
     - +5.5 (func), -42.4 (shift)
     - 0
     - 0 judged markers
     - 4,487
     - 006-link-first-signoff.rst
   * - rebuilt, second sign-off
     - lrx_link
     - GDS, whole sign-off
     - +4.2 (rxclk)
     - 0
     - +2.9 (func), +15.4 (shift)
     - 0
     - 0 judged markers
     - 4,487
     - 008-link-second-signoff.rst
   * - clock tree
     - lrx_top
     - global route
     - +28.3
     - 0
     - -44.4
     - 0
     - not run
     - not kept
     - 007-top-clock-tree.rst
   * - third sign-off, same layout
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +4.2 (rxclk)
     - 0
     - +2.9 (func), +15.4 (shift)
     - 0
     - 0 judged markers
     - 4,487
     - 009-link-signoff-pass.rst
   * - first route, SRAMs R90
     - lrx_top
     - detailed route, stopped
     - +29.5 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - about 15,900 router markers after 4 iterations
     - not kept
     - 010-top-backend.rst
   * - routed, SRAMs R0
     - lrx_top
     - GDS, whole sign-off
     - -1232.9 (PHY control outputs)
     - -44,000 (92 endpoints)
     - -145.9 (func SS), -58.2 (shift FF)
     - 0
     - 0 router markers, 0 antenna
     - 4,312
     - 010-top-backend.rst
   * - aligned trunks, SRAMs R0
     - lrx_top
     - GDS, whole sign-off
     - +29.9
     - 0
     - -6.2 (func FF), -10.9 (shift FF)
     - 0
     - 0 router markers, 0 antenna
     - 4,267
     - 011-top-clock-alignment.rst
   * - column dividers, capture ECO
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.6 (rxclk capture)
     - 0
     - +5.5 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,662
     - 013-column-dividers.rst
   * - column dividers, port buffers, hold ECO
     - lrx_top
     - GDS, whole sign-off, SIGNOFF FAIL
     - +29.5
     - 0
     - +9.7 (func FF), -36.3 (shift SS)
     - 0
     - 0 router markers, DRC passed
     - 4,535
     - 013-column-dividers.rst
   * - wider lag window, capture ECO
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.1 (rxclk capture)
     - 0
     - +1.0 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,697
     - 014-top-closure.rst
   * - packed RTL, gated column roots, two ECO rounds
     - lrx_top
     - GDS, whole sign-off, 27 passed, ir and electrical open
     - +20.2
     - 0
     - +10.6 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,622
     - 014-top-closure.rst
   * - clean make signoff of 218c010
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +24.1 (rxclk capture)
     - 0
     - +1.0 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,697
     - 015-clean-signoff.rst
   * - clean make signoff of 218c010: band VDD strap, slew limit on every pin
     - lrx_top
     - GDS, whole sign-off, 26 passed, ir and electrical failed on stale
       pending rows, record on moved figures
     - +30.9
     - 0
     - +8.8 (func FF)
     - 0
     - 0 router markers, DRC passed
     - 4,635
     - 015-clean-signoff.rst
   * - clean make signoff of b6d2f1c: later capture spine, mended clock-gate views in the flow
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +16.1 (rxclk capture)
     - 0
     - +5.5 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,701
     - 016-clean-signoff.rst
   * - clean make signoff of b6d2f1c
     - lrx_top
     - GDS, whole sign-off, SIGNOFF PASS
     - +16.3
     - 0
     - +9.6 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,643
     - 016-clean-signoff.rst
   * - top ECO round 0 on the routed top of runs/016, trims for SS and FF
     - lrx_top
     - GDS, whole sign-off, SIGNOFF PASS; clock report passed
     - +23.7
     - 0
     - +8.7 (func FF)
     - 0
     - 0 router markers, DRC passed
     - 4,643
     - 017-clean-signoff.rst
   * - clean make signoff of 0bcb53c: lag trims on the routed top
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +19.2 (rxclk capture)
     - 0
     - +4.9 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,701
     - 017-clean-signoff.rst
   * - clean make signoff of 0bcb53c
     - lrx_top
     - GDS, whole sign-off, SIGNOFF PASS; every project script passed
     - +22.2
     - 0
     - +10.8 (func FF)
     - 0
     - 0 router markers, DRC passed
     - 4,636
     - 017-clean-signoff.rst
   * - release 1.1, clean make signoff of 756b2e2, with spares
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS
     - +21.4 (rxclk capture)
     - 0
     - +7.5 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,756
     - 018-release-1.1.rst
   * - release 1.1, clean make signoff of 756b2e2, with spares
     - lrx_top
     - GDS, whole sign-off, SIGNOFF PASS; every project script passed
     - +19.0
     - 0
     - +8.7 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,678
     - 018-release-1.1.rst
   * - release 1.2, first ECO build (LINK_DOWN in metal on runs/018's top)
     - lrx_top_eco
     - GDS, whole sign-off, SIGNOFF FAIL (28 passed; routing and drc on 21 corner-spacing places)
     - +19.0
     - 0
     - +8.7 (func and shift FF)
     - 0
     - 0 router markers, 22 corner-spacing markers in sign-off's routing check
     - 4,678
     - 020-release-1.2-eco.rst
   * - release 1.2, eco-metal with the rule check and three routing rounds
     - lrx_top_eco
     - patch routed, stage FAIL on 4 corner-spacing markers (22, 6, 4 by round)
     - 
     - 
     - 
     - 0
     - 4 corner-spacing markers in the stage's rule check
     - 
     - 020-release-1.2-eco.rst
   * - release 1.2, eco-metal with the corner-spacing mend (on runs/018's top)
     - lrx_top_eco
     - patch routed, 22 corner-spacing markers in round 1, all mended, stage PASS
     - 
     - 
     - 
     - 0
     - 0 markers in the stage's rule check
     - 
     - 021-release-1.2-signoff.rst
   * - release 1.2, whole sign-off after the mend
     - lrx_top_eco
     - GDS, whole sign-off, SIGNOFF FAIL (30 passed; frozen on the patch nets' new V1 vias, then excepted)
     - +19.0
     - 0
     - +8.7 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,678
     - 021-release-1.2-signoff.rst
   * - release 1.2, clean make signoff of 5fc2bd5
     - lrx_top_eco
     - GDS, whole sign-off, SIGNOFF PASS (31 passed), every project script passed
     - +19.0
     - 0
     - +8.7 (func and shift FF)
     - 0
     - 0 router markers, DRC passed
     - 4,678
     - 021-release-1.2-signoff.rst
   * - release 1.2, clean make signoff of 5fc2bd5
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS (28 passed), final files equal to release 1.1's digests
     - +21.4
     - 0
     - +7.5
     - 0
     - 0 router markers, DRC passed
     - 4,756
     - 021-release-1.2-signoff.rst
   * - release 1.2's placed partition with delay-cell chains and recovery
     - lrx_link
     - GDS, flow timing only
     - +15.9 (capture, flow extraction)
     - 0
     - +0.7 (flow, lclk_d2)
     - 0
     - 0 router markers
     - not read
     - 025-matching-delay-cells.rst
   * - release 1.3 first build, two gearbox gates (454ec24)
     - lrx_link
     - GDS, whole sign-off, 27 passed, record failed
     - +15.8
     - 0
     - +0.9
     - 0
     - 0 router markers, DRC passed
     - 4,580
     - 027-release-1.3-first-build.rst
   * - release 1.3 partition, gearbox gated by pairs of lanes (43bd12d)
     - lrx_link
     - GDS, whole sign-off, 27 passed, record failed
     - +22.2
     - 0
     - +3.7
     - 0
     - 0 router markers, DRC passed
     - 4,624
     - 027-release-1.3-first-build.rst
   * - release 1.3 first build, top on the first partition (454ec24)
     - lrx_top
     - GDS, whole sign-off, 28 passed, levels and record failed; clock report failed
     - +20.5
     - 0
     - +10.7
     - 0
     - 0 router markers, DRC passed
     - 4,698
     - 027-release-1.3-first-build.rst
   * - trial metal patch on release 1.3's first top, before the place block
     - lrx_top_eco
     - patch routed, stage FAIL in round 2 (19 markers in round 1, 5 of them on a patch net alone)
     - 
     - 
     - 
     - 0
     - 19 markers in the stage's rule check
     - 
     - 028-eco-tools-release-1.3.rst
   * - trial metal patch on release 1.3's first top
     - lrx_top_eco
     - patch routed in two rounds (19, then 2 corner-spacing markers, mended), stage PASS, masks PASS
     - 
     - 
     - 
     - 0
     - 0 markers in the stage's rule check
     - 
     - 028-eco-tools-release-1.3.rst
   * - trial metal patch on release 1.3's complete build
     - lrx_top_eco
     - patch routed in one round (14 corner-spacing markers, mended), stage PASS, masks PASS
     - 
     - 
     - 
     - 0
     - 0 markers in the stage's rule check
     - 
     - 028-eco-tools-release-1.3.rst
   * - release 1.3 complete build, partition with the recorded figures (7e1f55d)
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS with 28 checks
     - +22.2
     - 0
     - +3.7
     - 0
     - 0 router markers, DRC passed
     - 4,624
     - 029-release-1.3-complete-build.rst
   * - release 1.3 complete build, top on the partition gated by pairs of lanes (7e1f55d)
     - lrx_top
     - GDS, whole sign-off, 28 passed, levels failed on a void pending row, record open on power_mw; DRC seeds 2 to 4 passed; clock report failed
     - +16.6
     - 0
     - +9.8
     - 0
     - 0 router markers, DRC passed
     - 4,662
     - 029-release-1.3-complete-build.rst
   * - partition with the capture spine reaching its target (00c918d)
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS with 28 checks
     - +17.4
     - 0
     - +7.8
     - 0
     - 0 router markers, DRC passed
     - 4,611
     - 030-clock-fixes-trial.rst
   * - release 1.4, repaired RTL, partition with the resets retimed from the port
     - lrx_link
     - GDS (stopped before sign-off): flow read hold -31.4 and -32.1 ps into the lclk_d2 and lclk_d4 reset retimes
     - -2.5
     - -2.5
     - -32.1
     - 0
     - 0 router markers
     - 
     - 031-rtl-repairs.rst
   * - release 1.4, repaired RTL, partition (12f540f)
     - lrx_link
     - GDS, whole sign-off, 26 passed, slack failed on one input path, record then recorded
     - -7.6
     - -7.6
     - +7.9
     - 0
     - 0 router markers, DRC passed
     - 4,907
     - 031-rtl-repairs.rst
   * - release 1.4, top on the partition of 12f540f
     - lrx_top
     - GDS, whole sign-off, 28 passed, levels and record failed; clock report failed (lclk insertion 648.0 ps, skew 117.8 ps at SS)
     - +31.2
     - 0
     - +5.9
     - 0
     - 0 router markers, DRC passed
     - 4,782
     - 031-rtl-repairs.rst
   * - release 1.4, partition after the hold-buffer ECO (7437075)
     - lrx_link
     - GDS, whole sign-off, SIGNOFF PASS with 28 checks after its figures were recorded
     - +13.5
     - 0
     - +7.7
     - 0
     - 0 router markers, DRC passed
     - 4,907
     - 031-rtl-repairs.rst
   * - release 1.4, top on the partition of 7437075
     - lrx_top
     - GDS, whole sign-off with --record, 28 passed, electrical failed (two partition scan pins over the slew limit); clock report failed (lclk insertion 665.3 ps, skew 122.4 ps at SS); flat timing passed
     - +25.1
     - 0
     - +8.8
     - 0
     - 0 router markers, DRC passed
     - 4,756
     - 031-rtl-repairs.rst
   * - release 1.5, partition with the vote and check repairs (ffbc921)
     - lrx_link
     - GDS, whole sign-off with --record, SIGNOFF PASS with 27 checks
     - +11.7
     - 0
     - +4.5
     - 0
     - 0 router markers, DRC passed
     - 4,927
     - 032-vote-and-check-repairs.rst
   * - release 1.5, top on that partition
     - lrx_top
     - GDS, whole sign-off with --record, SIGNOFF PASS with 29 checks; clock report failed (lclk insertion 638.4 ps, skew 119.5 ps at SS); flat timing and views against flat passed
     - +15.1
     - 0
     - +10.2
     - 0
     - 0 router markers, DRC passed
     - 4,766
     - 032-vote-and-check-repairs.rst
   * - release 1.6, partition with the start-of-data slot repair and an SLVT tree (3b69b1d)
     - lrx_link
     - GDS, whole sign-off with --record, SIGNOFF FAIL with 24 passed (slack, electrical, goals failed)
     - -2.6
     - -4.0
     - +6.5
     - 0
     - DRC passed
     - 4,771
     - 033-sod-slot-and-slvt-tree.rst
   * - release 1.6, top on that partition
     - lrx_top
     - GDS, whole sign-off with --record, SIGNOFF FAIL with 27 passed (gatesim 20 of 24, levels failed); clock report passed at every corner and mode (lclk insertion 536.1 ps, skew 50.6 ps at SS)
     - +19.3
     - 0
     - +7.9
     - 0
     - DRC passed
     - 4,594
     - 033-sod-slot-and-slvt-tree.rst
   * - release 1.6 built again from a1363dd in an empty build folder, both levels
     - lrx_top
     - GDS, whole sign-off with --record after the partition's (SIGNOFF OPEN, 25 passed), SIGNOFF OPEN with 26 passed (gatesim 20 of 24, levels, goals: power_mw 120.55 mW with the four partitions counted, against 119.2)
     - +19.3
     - 0
     - +7.9
     - 0
     - DRC passed
     - 4,594
     - 034-top-power-with-partitions.rst
   * - release 1.7, RTL of 803fc56, from an empty build folder
     - lrx_link
     - GDS, whole sign-off with --record: SIGNOFF PASS with 27 checks (14.415 mW), DRC also with seeds 2, 3 and 4
     - +1.0
     - 0
     - +6.4
     - 0
     - DRC passed
     - 4,713
     - 035-release-1.7.rst
   * - release 1.7, RTL of 803fc56, on the partition above
     - lrx_top
     - GDS, whole sign-off stopped after 36 min with 26 checks passed, DRC included, and gatesim 24 of 24 runs (its pending row to remove); mutants, levels and goals not ended
     - +18.7 (flow, SS)
     - 0
     - not run
     - 0
     - DRC passed
     - 38,571 (flow)
     - 035-release-1.7.rst
Bench and mutant runs are recorded in 003-bench-skew.rst and 004-mutants.rst.
runs/019-view-against-flat.rst compares the partition's timing views with
flat timing on release 1.1's build, and runs/023-views-with-ocv.rst corrects
the views and compares them again on release 1.2's.
runs/022-power-breakdown.rst splits release 1.2's sign-off power by unit,
threshold voltage and clock domain, and gives each clock's gated share.
runs/024-power-estimate.rst correlates ``make power-estimate`` with
sign-off's power on release 1.2's partition.
