# Bisbeeite-LRX

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
JOBS ?= 8

export PROJECT_ROOT := $(CURDIR)

.PHONY: all test model bench bench-link bench-top bench-depths mutants clkrace powerup clkphase clkphase-netlist fourstate equiv check-floorplan early-link early-top clock-report flat-timing \
        view-flat view-flat-test pin-slews \
        scan-final scan-final-link scan-final-top level-report level-report-test power-breakdown power-breakdown-test spare-list-test \
        power-estimate power-estimate-test release-picture release-picture-test release-1.2 drc-seeds signoff clean

all: test

# reference model
model:
	python3 -m pytest -q tests/model

# sign-off bench on RTL
bench: bench-top bench-link

bench-top:
	signoff run signoff/lrx_top.toml --only lock,design,bench --out build/signoff_only/top_bench -j $(JOBS)

bench-link:
	signoff run signoff/lrx_link.toml --only lock,design,bench --out build/signoff_only/link_bench -j $(JOBS)

# train_delay at deskew depths 2 to 6, outside CI
bench-depths:
	bash tests/depth/run.sh

# mutants and coverage of the bench on RTL
mutants:
	signoff run signoff/lrx_top.toml --only mutants,coverage --out build/signoff_only/top_mutants -j $(JOBS)

# the bench with the divider's clocks rising in the same step as lclk, as in
# the gates, against the RTL's divider
clkrace:
	bash tests/clkrace/run.sh

# the powerup test from deposited and random power-up states of the divider
powerup:
	bash tests/powerup/run.sh

# clock-phase simulation on RTL
clkphase:
	bash tests/clkphase/run.sh

# the same on the final netlists of both levels with SDF at SS and FF
clkphase-netlist:
	TOP_NETLIST=$(RELEASE_TOP_FINAL)/6_final.v TOP_SIGNOFF_DIR=$(RELEASE_TOP_SIGNOFF) \
	  bash tests/clkphase/run_netlist.sh

# four-state reset simulation on RTL
fourstate:
	bash tests/fourstate/run.sh

# deskew and gear against release 1.2, bounded and unbounded, and on wrong copies
equiv:
	bash tests/equiv/run.sh

# the released top, built from synthesis
RELEASE_TOP_STAGE   := top-final
RELEASE_TOP_FINAL   := build/lrx_top/final
RELEASE_TOP_SIGNOFF := build/signoff/lrx_top

# flow stages of each level
-include flow/lrx_link/stages.mk
-include flow/lrx_top/stages.mk
-include flow/lrx_top_eco/stages.mk
include flow/handoff.mk

# floorplan and scan targets of the placed partition
check-floorplan: link-check

# constraints and taps before routing
early-link: link-place
	signoff run signoff/lrx_link.toml --early build/lrx_link/place/place.odb --out build/signoff_early/lrx_link -j $(JOBS)

early-top: top-synth
	signoff run signoff/lrx_top.toml --early build/lrx_top/synth/1_2_yosys.v --out build/signoff_early/lrx_top -j $(JOBS)

# clock tree figures of the final layouts across both levels, one session a
# mode and corner, side by side
clock-report: link-final $(RELEASE_TOP_STAGE)
	TOP_FINAL_DIR=$(RELEASE_TOP_FINAL) TOP_SIGNOFF_DIR=$(RELEASE_TOP_SIGNOFF) \
	  FLAT_JOBS=6 bash scripts/flat_sta.sh clock_report build/clock_report

# flat setup and hold across both levels
flat-timing: link-final $(RELEASE_TOP_STAGE)
	TOP_FINAL_DIR=$(RELEASE_TOP_FINAL) TOP_SIGNOFF_DIR=$(RELEASE_TOP_SIGNOFF) \
	  FLAT_JOBS=4 bash scripts/flat_sta.sh flat_timing build/flat_timing

# Partition views against flat timing on runs/019's paths and the worst
# boundary paths, from files only: the views, the top's final folder and its
# sign-off folder, and the partition's
VIEW_FLAT_VIEWS        ?= build/lrx_link/views
VIEW_FLAT_TOP_FINAL    ?= $(RELEASE_TOP_FINAL)
VIEW_FLAT_TOP_SIGNOFF  ?= $(RELEASE_TOP_SIGNOFF)
VIEW_FLAT_LINK_FINAL   ?= build/lrx_link/final
VIEW_FLAT_LINK_SIGNOFF ?= build/signoff/lrx_link
VIEW_FLAT_DIR          ?= build/view_flat
view-flat:
	$(PYTHON_EXE) scripts/view_flat.py run --link-views $(VIEW_FLAT_VIEWS) \
	  --top-final $(VIEW_FLAT_TOP_FINAL) --top-signoff $(VIEW_FLAT_TOP_SIGNOFF) \
	  --link-final $(VIEW_FLAT_LINK_FINAL) --link-signoff $(VIEW_FLAT_LINK_SIGNOFF) --out $(VIEW_FLAT_DIR)

# the comparison on bad inputs
view-flat-test:
	bash tests/cases/view_flat/run.sh

# Slews that the released top delivers at the partition pins and that the
# SDC's driving cell gives the top's ports, and the lag that the views' lumped
# clock pins add at the top's clock drivers, written into the flow's tables
pin-slews:
	PIN_SLEWS_VIEWS=$(VIEW_FLAT_VIEWS) PIN_SLEWS_TOP_SIGNOFF=$(RELEASE_TOP_SIGNOFF) \
	  PIN_SLEWS_LINK_SIGNOFF=$(VIEW_FLAT_LINK_SIGNOFF) bash scripts/pin_slews.sh

# scan shift through every chain of the final netlists
scan-final: scan-final-link scan-final-top

scan-final-link: link-final
	NETLIST=build/lrx_link/final/6_final.v SCAN_SIM_DIR=build/scan_final/lrx_link bash tests/scan/run.sh lrx_link

scan-final-top: link-final $(RELEASE_TOP_STAGE)
	NETLIST=$(RELEASE_TOP_FINAL)/6_final.v LINK_NETLIST=build/lrx_link/final/6_final.v \
	  SCAN_SIM_DIR=build/scan_final/lrx_top bash tests/scan/run.sh lrx_top

# Vt mix, utilization, channels and IR drop of each level, IR from the
# whole sign-off runs
level-report: link-final $(RELEASE_TOP_STAGE)
	mkdir -p build/level_report
	openroad -exit -no_init -no_splash -python scripts/level_report.py --level lrx_link \
	  --odb build/lrx_link/final/6_final.odb --signoff-report build/signoff/lrx_link/report.json \
	  --out build/level_report/lrx_link.txt
	openroad -exit -no_init -no_splash -python scripts/level_report.py --level lrx_top \
	  --odb $(RELEASE_TOP_FINAL)/6_final.odb --signoff-report $(RELEASE_TOP_SIGNOFF)/report.json \
	  --out build/level_report/lrx_top.txt

# the level report on bad inputs, and on the final layouts
level-report-test:
	TOP_ODB=$(RELEASE_TOP_FINAL)/6_final.odb TOP_REPORT=$(RELEASE_TOP_SIGNOFF)/report.json \
	  bash tests/cases/level_report/run.sh

# Measured power by unit, clock gating and Vt mix of each level, read from a
# signed-off build that is left as it is
POWER_BUILD  ?= build
POWER_LEVELS ?= lrx_link lrx_top
power-breakdown:
	mkdir -p build/power_breakdown
	for level in $(POWER_LEVELS); do \
	  openroad -exit -no_init -no_splash -threads 4 -python scripts/power_breakdown.py --level $$level \
	    --build $(POWER_BUILD) --out build/power_breakdown/$$level.txt; \
	done

# the power breakdown on bad inputs, and on the partition's sign-off
power-breakdown-test:
	POWER_BUILD=$(POWER_BUILD) bash tests/cases/power_breakdown/run.sh

# the spare list on broken layouts, and on the top changed by the trial patch
spare-list-test:
	TOP_ECO_ODB=build/lrx_top_eco/final/6_final.odb ECO_PATCH=eco/trial.eco \
	  bash tests/cases/spare_list/run.sh

# Power of a partition database at TT under the workload, simulated on its
# own netlist. Without POWER_SPEF the parasitics are estimated from placement.
# POWER_REFERENCE names a sign-off folder to compare with.
POWER_LEVEL     ?= lrx_link
POWER_ODB       ?= build/lrx_link/cts/cts.odb
POWER_SPEF      ?=
POWER_OUT       ?= build/power_estimate/$(POWER_LEVEL)
POWER_REFERENCE ?=

power-estimate:
	POWER_LEVEL=$(POWER_LEVEL) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) \
	  POWER_REFERENCE=$(POWER_REFERENCE) bash scripts/power_estimate.sh

# the power estimate on bad inputs
power-estimate-test:
	bash tests/cases/power_estimate/run.sh

# Release picture of the routed top with the partition's new clock gates in
# each copy, drawn from the final DEFs as they are
RELEASE_PICTURE_TOP  ?= $(RELEASE_TOP_FINAL)/6_final.def
RELEASE_PICTURE_LINK ?= build/lrx_link/final/6_final.def
RELEASE_PICTURE      ?= build/release_picture/lrx_top.png

release-picture:
	$(PYTHON_EXE) scripts/release_picture.py --top $(RELEASE_PICTURE_TOP) --link $(RELEASE_PICTURE_LINK) \
	  --out $(RELEASE_PICTURE) $(TOP_LEFS)

# the release picture on small and bad inputs, and on the final layouts
release-picture-test:
	TOP_DEF=$(RELEASE_PICTURE_TOP) LINK_DEF=$(RELEASE_PICTURE_LINK) LINK_LEF=$(TOP_LINK_BACKEND)/lrx_link.lef \
	  bash tests/cases/release_picture/run.sh

# sign-off's DRC of both final layouts with other draws of its sampled points
DRC_SEEDS ?= 2 3 4
drc-seeds: link-final $(RELEASE_TOP_STAGE)
	for seed in $(DRC_SEEDS); do \
	  for level in lrx_link lrx_top; do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed --out build/signoff_only/drc_$${level}_$$seed \
	      -j $(JOBS) || exit 1; \
	  done; \
	done

# Whole sign-off of both levels, and the project's own checks on the final
# layouts. Every step runs, and the target fails if any did.
signoff:
	@failed=""; \
	for step in link-signoff top-signoff flat-timing clock-report view-flat fourstate clkphase clkphase-netlist clkrace \
	            powerup equiv bench-depths scan-final level-report handoff level-report-test drc-seeds; do \
	  echo "=== signoff step $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed"

# Release 1.2, rebuilt from its own commit in a folder of its own and held to
# the digests of its release build (runs/021). Its sign-off is not rerun,
# because its lock check would compare it with release 1.3's bench.
RELEASE_1_2_COMMIT := 5fc2bd5
RELEASE_1_2_DIR    := build/release_1.2

release-1.2:
	rm -rf $(RELEASE_1_2_DIR)/src
	mkdir -p $(RELEASE_1_2_DIR)/src $(RELEASE_1_2_DIR)/build
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)/src
	ln -sfn ../build $(RELEASE_1_2_DIR)/src/build
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_DIR)/src eco-final
	$(PYTHON_EXE) scripts/base_digests.py --check eco/release_1.2_digests.txt \
	  --levels lrx_link lrx_top lrx_top_eco --build $(RELEASE_1_2_DIR)/build --report $(RELEASE_1_2_DIR)/digests.txt

# what CI runs
test:
	bash scripts/run_tests.sh

clean:
	rm -rf build/*
