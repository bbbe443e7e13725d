# lrx_top metal-only ECO on the routed top

ECO_BUILD  ?= $(TOP_ROOT)/build/lrx_top_eco
ECO_PATCH  ?= $(TOP_ROOT)/eco/trial.eco
ECO_START  ?= $(TOP_BUILD)/final/6_final.odb
ECO_METAL  := $(ECO_BUILD)/metal
ECO_FINAL  := $(ECO_BUILD)/final
ECO_SCRIPT := $(TOP_SCRIPTS)/eco_metal.py

# OpenROAD's Python leaves Tcl out with -no_init, and the scratch routing
# session needs it for the routers' commands.
ECO_PYTHON        := openroad -exit -no_init -no_splash -python $(ECO_SCRIPT)
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_PYTHON  := openroad -exit -no_splash -threads $(ECO_ROUTE_THREADS) -python $(ECO_SCRIPT)
ECO_DRC_PYTHON    := openroad -exit -no_splash -threads 4 -python $(ECO_SCRIPT)

# Routing rounds: each blocks the places of the rule markers that the check of
# the round before found on patch nets. Within a round, corner-spacing markers
# are first mended by running the patch wire's line end on past the other
# shape's end (eco_metal.py mend), and the mended result is checked again.
ECO_ROUNDS := 3
ECO_FINAL_OPENROAD = $(subst BUILD_DIR=$(TOP_BUILD),BUILD_DIR=$(ECO_BUILD),$(TOP_BACKEND_OPENROAD))

.PHONY: eco-metal eco-final eco-patch-test

# Check and apply the patch, route its nets in a scratch session with every
# other net held as special wiring, splice the routes into the patched
# database, check the rules around the patch nets as sign-off does (again,
# with the markers' places blocked, until none is left), and compare the
# result with the start. The result is kept only if the comparison passes.
eco-metal:
	@mkdir -p $(ECO_METAL)
	@$(TOP_RERUN) --stage eco-metal --stamp $(ECO_METAL)/inputs.sha256 \
	  --output $(ECO_METAL)/metal.odb --output $(ECO_METAL)/metal_report.txt \
	  --input "$(ECO_START) $(ECO_PATCH) $(ECO_SCRIPT) $(TOP_ROOT)/flow/lrx_top/backend.tcl $(TOP_LEFS)" \
	  --setting "rounds $(ECO_ROUNDS)" \
	  -- bash -c 'set -o pipefail && \
	    rm -f $(ECO_METAL)/metal.odb $(ECO_METAL)/metal_report.txt $(ECO_METAL)/spliced.odb $(ECO_METAL)/avoid.txt \
	      $(ECO_METAL)/mended.json $(ECO_METAL)/rules_*.rpt $(ECO_METAL)/rules_*.log $(ECO_METAL)/route_*.log \
	      $(ECO_METAL)/mend_*.log && \
	    $(ECO_PYTHON) apply --start $(ECO_START) --patch $(ECO_PATCH) --odb $(ECO_METAL)/patched.odb \
	      --def $(ECO_METAL)/patched.def --plan $(ECO_METAL)/plan.json 2>&1 | tee $(ECO_METAL)/apply.log && \
	    clean=0 && \
	    for round in $$(seq 1 $(ECO_ROUNDS)); do \
	      echo "eco-metal: routing round $$round"; \
	      ( $(ECO_ROUTE_PYTHON) route --def $(ECO_METAL)/patched.def $(addprefix --lef ,$(TOP_LEFS)) \
	          --settings $(TOP_ROOT)/flow/lrx_top/backend.tcl --plan $(ECO_METAL)/plan.json --avoid $(ECO_METAL)/avoid.txt \
	          --wires $(ECO_METAL)/wires.json --drc $(ECO_METAL)/drc.rpt --antennas $(ECO_METAL)/antennas.rpt \
	          > $(ECO_METAL)/route_$$round.log 2>&1; status=$$?; \
	        grep -E "^eco_metal:|DRT-0199|ANT-|ERROR" $(ECO_METAL)/route_$$round.log | tail -n 12; exit $$status ) || exit 1; \
	      $(ECO_PYTHON) splice --odb $(ECO_METAL)/patched.odb --wires $(ECO_METAL)/wires.json \
	        --out $(ECO_METAL)/spliced.odb > $(ECO_METAL)/splice.log 2>&1 || { tail -n 20 $(ECO_METAL)/splice.log; exit 1; }; \
	      $(ECO_DRC_PYTHON) drc --odb $(ECO_METAL)/spliced.odb --plan $(ECO_METAL)/plan.json \
	        --report $(ECO_METAL)/rules.rpt --places $(ECO_METAL)/avoid.txt > $(ECO_METAL)/rules_$$round.log 2>&1; status=$$?; \
	      grep "^eco_metal:" $(ECO_METAL)/rules_$$round.log | tail -n 25; \
	      if [ $$status = 0 ]; then clean=1; break; fi; \
	      cp $(ECO_METAL)/rules.rpt $(ECO_METAL)/rules_$$round.rpt; \
	      if $(ECO_PYTHON) mend --odb $(ECO_METAL)/spliced.odb --plan $(ECO_METAL)/plan.json --wires $(ECO_METAL)/wires.json \
	           --report $(ECO_METAL)/rules_$$round.rpt --out $(ECO_METAL)/mended.json > $(ECO_METAL)/mend_$$round.log 2>&1; then \
	        grep "^eco_metal:" $(ECO_METAL)/mend_$$round.log | tail -n 25; \
	        $(ECO_PYTHON) splice --odb $(ECO_METAL)/patched.odb --wires $(ECO_METAL)/mended.json \
	          --out $(ECO_METAL)/spliced.odb > $(ECO_METAL)/splice.log 2>&1 || { tail -n 20 $(ECO_METAL)/splice.log; exit 1; }; \
	        $(ECO_DRC_PYTHON) drc --odb $(ECO_METAL)/spliced.odb --plan $(ECO_METAL)/plan.json \
	          --report $(ECO_METAL)/rules.rpt --places $(ECO_METAL)/avoid.txt > $(ECO_METAL)/rules_$${round}_mended.log 2>&1; status=$$?; \
	        grep "^eco_metal:" $(ECO_METAL)/rules_$${round}_mended.log | tail -n 25; \
	        if [ $$status = 0 ]; then mv $(ECO_METAL)/mended.json $(ECO_METAL)/wires.json; clean=1; break; fi; \
	      else \
	        grep "^eco_metal:" $(ECO_METAL)/mend_$$round.log | tail -n 8; \
	      fi; \
	    done; \
	    [ $$clean = 1 ] || { echo "eco-metal: rule markers on patch nets after $(ECO_ROUNDS) rounds"; exit 1; } && \
	    $(ECO_PYTHON) check --start $(ECO_START) --result $(ECO_METAL)/spliced.odb --plan $(ECO_METAL)/plan.json \
	      --routed $(ECO_METAL)/wires.json --report $(ECO_METAL)/metal_report.txt \
	      2>&1 | tee $(ECO_METAL)/check.log && \
	    mv $(ECO_METAL)/spliced.odb $(ECO_METAL)/metal.odb'

# netlist, DEF, SPEF, SDC and GDS of the patched top, as top-final writes
# them, without its fill and renaming, and the picture with the used spares
eco-final: eco-metal
	@mkdir -p $(ECO_FINAL)
	@$(TOP_RERUN) --stage eco-final --stamp $(ECO_FINAL)/inputs.sha256 \
	  --output $(ECO_FINAL)/6_final.odb --output $(ECO_FINAL)/6_final.def --output $(ECO_FINAL)/6_final.v \
	  --output $(ECO_FINAL)/6_final.gds \
	  --output $(ECO_FINAL)/6_final.spef --output $(ECO_FINAL)/6_final.sdc \
	  --output $(ECO_FINAL)/layout.png \
	  --input "$(ECO_METAL)/metal.odb $(TOP_BACKEND) $(TOP_COMMON) $(TOP_LINK_GDS) \
	           $(TOP_SCRIPTS)/eco_final.tcl $(TOP_SCRIPTS)/top_layout_image.py $(TOP_SCRIPTS)/eco_layout_image.py $(ECO_PATCH)" \
	  -- sh -c 'rm -f $(ECO_FINAL)/6_final.* && \
	            $(ECO_FINAL_OPENROAD) -log $(ECO_FINAL)/final.log $(TOP_SCRIPTS)/eco_final.tcl && \
	            $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	              --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(ECO_FINAL)/klayout.lyt \
	              --lef-files $(TOP_LEFS) --reference-dir $(ECO_FINAL) && \
	            GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=lrx_top \
	              -rd in_def=$(ECO_FINAL)/6_final.def -rd in_files="$(TOP_GDS)" \
	              -rd seal_file="" -rd layer_map="" -rd out_file=$(ECO_FINAL)/6_final.gds \
	              -rd tech_file=$(ECO_FINAL)/klayout.lyt \
	              -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL)/gds.log 2>&1 && \
	            tail -3 $(ECO_FINAL)/gds.log && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/eco_layout_image.py $(ECO_PATCH) $(ECO_FINAL)/6_final.def \
	              $(TOP_LEFS) $(ECO_FINAL)/layout.png'

# the stage's checks on bad patches and a moved cell, and the trial's terms
eco-patch-test:
	cd $(TOP_ROOT) && ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_PATCHED_NETLIST=$(ECO_FINAL)/6_final.v \
	  ECO_TEST_DIR=$(ECO_BUILD)/patch_test bash tests/cases/eco_patch/run.sh
