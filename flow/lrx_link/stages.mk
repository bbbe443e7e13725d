# lrx_link implementation stages

LINK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LINK_BUILD    := $(LINK_ROOT)/build/lrx_link
LINK_THREADS  := 8
LINK_SCRIPTS  := $(LINK_ROOT)/flow/scripts
LINK_SETTINGS := $(LINK_ROOT)/flow/lrx_link/settings.tcl
LINK_RERUN    := $(PYTHON_EXE) $(LINK_SCRIPTS)/rerun.py

# sources and constraints
LINK_RTL      := $(LINK_ROOT)/rtl/lrx_pkg.sv \
                 $(filter-out %/lrx_pkg.sv %/lrx_top.sv %/top_%.sv,$(sort $(wildcard $(LINK_ROOT)/rtl/*.sv)))
LINK_FUNC_SDC ?= $(LINK_ROOT)/flow/constraints/lrx_link.func.sdc
LINK_FLOW_SDC ?= $(LINK_ROOT)/flow/constraints/lrx_link.flow.sdc
LINK_ARRIVAL  := $(LINK_ROOT)/flow/constraints/link_clock_arrival.tcl
# the slews that the top delivers at the partition pins and the lag at its
# clock drivers (make pin-slews)
LINK_PIN_SLEWS ?= $(LINK_ROOT)/flow/lrx_link/pin_slews.tsv
LINK_CLOCK_LAG ?= $(LINK_ROOT)/flow/lrx_link/clock_pin_lag.tsv
LINK_VIEW_OCV  := $(LINK_SCRIPTS)/view_ocv.tcl $(LINK_SCRIPTS)/view_ocv.py $(LINK_PIN_SLEWS) $(LINK_CLOCK_LAG)
LINK_VIEW_ENV  := PIN_SLEWS=$(LINK_PIN_SLEWS) CLOCK_PIN_LAG=$(LINK_CLOCK_LAG)

# the platform's list plus DFFHQx4, which has no scan twin
LINK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LINK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LINK_ROOT)/flow/lrx_link/config.mk \
            WORK_HOME=$(LINK_BUILD)/synth \
            RESULTS_DIR=$(LINK_BUILD)/synth LOG_DIR=$(LINK_BUILD)/synth/logs \
            REPORTS_DIR=$(LINK_BUILD)/synth/reports OBJECTS_DIR=$(LINK_BUILD)/synth/objects \
            VERILOG_FILES="$(LINK_RTL)" SDC_FILE=$(LINK_FUNC_SDC) \
            NUM_CORES=$(LINK_THREADS) DONT_USE_CELLS="$(LINK_DONT_USE)"

LINK_OPENROAD = env DESIGN_NAME=lrx_link DESIGN_SETTINGS=$(LINK_SETTINGS) BUILD_DIR=$(LINK_BUILD) \
                FUNC_SDC=$(LINK_FUNC_SDC) FLOW_SDC=$(LINK_FLOW_SDC) \
                openroad -exit -no_init -no_splash -threads $(LINK_THREADS)

# run one Tcl stage: name, input database, extra inputs
define link_stage
	@mkdir -p $(LINK_BUILD)/$(1)
	@$(LINK_RERUN) --stage link-$(1) --stamp $(LINK_BUILD)/$(1)/inputs.sha256 \
	  --output $(LINK_BUILD)/$(1)/$(1).odb \
	  --input "$(2) $(LINK_SETTINGS) $(LINK_SCRIPTS)/common.tcl $(LINK_SCRIPTS)/$(1).tcl $(3)" \
	  -- $(LINK_OPENROAD) -log $(LINK_BUILD)/$(1)/$(1).log $(LINK_SCRIPTS)/$(1).tcl
endef

.PHONY: link-synth link-floorplan link-pins link-taps link-pdn link-scan link-gplace link-scan-stitch link-place link-abstract link-ci link-check scan-sim-link \
        link-spares link-cts link-groute link-route link-eco link-trim link-final link-views link-signoff

link-synth:
	@mkdir -p $(LINK_BUILD)/synth
	@$(LINK_RERUN) --stage link-synth --stamp $(LINK_BUILD)/synth/inputs.sha256 \
	  --output $(LINK_BUILD)/synth/1_2_yosys.v \
	  --input "$(LINK_RTL) $(LINK_ROOT)/flow/lrx_link/config.mk" --setting "$(LINK_DONT_USE)" \
	  -- sh -c 'rm -f $(LINK_BUILD)/synth/1_*.v $(LINK_BUILD)/synth/1_*.rtlil && \
	            $(LINK_ORFS) $(LINK_BUILD)/synth/1_2_yosys.v && \
	            $(PYTHON_EXE) $(LINK_SCRIPTS)/cell_count.py $(LINK_BUILD)/synth/1_2_yosys.v \
	              > $(LINK_BUILD)/synth/cell_count.txt && cat $(LINK_BUILD)/synth/cell_count.txt'

link-floorplan: link-synth
	$(call link_stage,floorplan,$(LINK_BUILD)/synth/1_2_yosys.v $(LINK_FUNC_SDC) $(wildcard $(LINK_FLOW_SDC)) $(LINK_ARRIVAL) $(LINK_SCRIPTS)/checks.tcl)

link-pins: link-floorplan
	$(call link_stage,pins,$(LINK_BUILD)/floorplan/floorplan.odb)

link-taps: link-pins
	$(call link_stage,taps,$(LINK_BUILD)/pins/pins.odb)

link-pdn: link-taps
	$(call link_stage,pdn,$(LINK_BUILD)/taps/taps.odb)

link-scan: link-pdn
	$(call link_stage,scan,$(LINK_BUILD)/pdn/pdn.odb $(LINK_FUNC_SDC) $(wildcard $(LINK_FLOW_SDC)) $(LINK_ARRIVAL))

link-gplace: link-scan
	$(call link_stage,gplace,$(LINK_BUILD)/scan/scan.odb $(LINK_FUNC_SDC) $(wildcard $(LINK_FLOW_SDC)) $(LINK_ARRIVAL) $(LINK_SCRIPTS)/checks.tcl $(LINK_SCRIPTS)/guides.tcl)

link-scan-stitch: link-gplace
	$(call link_stage,scan_stitch,$(LINK_BUILD)/gplace/gplace.odb $(LINK_FUNC_SDC))

link-place: link-scan-stitch
	$(call link_stage,place,$(LINK_BUILD)/scan_stitch/scan_stitch.odb $(LINK_FUNC_SDC) $(wildcard $(LINK_FLOW_SDC)) $(LINK_ARRIVAL) $(LINK_SCRIPTS)/checks.tcl)
	@$(LINK_RERUN) --stage link-place-report --stamp $(LINK_BUILD)/place/report.sha256 \
	  --output $(LINK_BUILD)/place/summary.txt --output $(LINK_BUILD)/place/layout.png \
	  --input "$(LINK_BUILD)/place/place.odb $(LINK_FUNC_SDC) $(wildcard $(LINK_FLOW_SDC)) $(LINK_ARRIVAL) $(LINK_SETTINGS) \
	           $(LINK_SCRIPTS)/common.tcl $(LINK_SCRIPTS)/report.tcl $(LINK_SCRIPTS)/layout_image.py" \
	  -- env REPORT_STAGE=place $(LINK_OPENROAD) -log $(LINK_BUILD)/place/report.log $(LINK_SCRIPTS)/report.tcl

link-abstract: link-place
	@mkdir -p $(LINK_BUILD)/abstract
	@$(LINK_RERUN) --stage link-abstract --stamp $(LINK_BUILD)/abstract/inputs.sha256 \
	  --output $(LINK_BUILD)/abstract/lrx_link.lef \
	  --output $(LINK_BUILD)/abstract/lrx_link_slow.lib --output $(LINK_BUILD)/abstract/lrx_link_fast.lib \
	  --input "$(LINK_BUILD)/place/place.odb $(LINK_FUNC_SDC) $(LINK_ARRIVAL) $(LINK_SETTINGS) $(LINK_SCRIPTS)/common.tcl $(LINK_SCRIPTS)/abstract.tcl \
	           $(LINK_VIEW_OCV)" \
	  -- sh -c 'for corner in lef slow fast; do \
	              ABSTRACT_VIEW=$$corner $(LINK_VIEW_ENV) $(LINK_OPENROAD) -log $(LINK_BUILD)/abstract/$$corner.log \
	                $(LINK_SCRIPTS)/abstract.tcl || exit 1; \
	            done'

# clock tree, global and detailed routing
LINK_ROUTE_SCRIPTS := $(LINK_ROOT)/flow/lrx_link/backend.tcl $(LINK_FUNC_SDC) $(LINK_FLOW_SDC) $(LINK_ARRIVAL) $(LINK_SCRIPTS)/checks.tcl $(LINK_SCRIPTS)/stage_summary.tcl \
                      $(LINK_SCRIPTS)/extract.tcl $(LINK_SCRIPTS)/clock_tree.tcl $(LINK_SCRIPTS)/finish.tcl

# spare cell groups, legalized and held before the tree
link-spares: link-place
	$(call link_stage,spares,$(LINK_BUILD)/place/place.odb $(LINK_SCRIPTS)/checks.tcl $(LINK_SCRIPTS)/spare_cells.tcl)

link-cts: link-spares
	$(call link_stage,cts,$(LINK_BUILD)/spares/spares.odb $(LINK_ROUTE_SCRIPTS))

link-groute: link-cts
	$(call link_stage,groute,$(LINK_BUILD)/cts/cts.odb $(LINK_ROUTE_SCRIPTS))

link-route: link-groute
	$(call link_stage,route,$(LINK_BUILD)/groute/groute.odb $(LINK_ROUTE_SCRIPTS))

# capture bits centred again on the routed partition
link-eco: link-route
	$(call link_stage,eco,$(LINK_BUILD)/route/route.odb $(LINK_ROUTE_SCRIPTS))

# capture flops under the setup floor swapped to a faster Vt on the routed partition
link-trim: link-eco
	$(call link_stage,trim,$(LINK_BUILD)/eco/eco.odb $(LINK_BUILD)/eco/eco.spef $(LINK_ROUTE_SCRIPTS))

# fill, netlist, DEF, SPEF, GDS and picture
LINK_PLATFORM := $(FLOW_HOME)/platforms/asap7
LINK_LEFS     := $(LINK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(LINK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LINK_GDS      := $(foreach vt,R L SL,$(LINK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

link-final: link-trim
	@mkdir -p $(LINK_BUILD)/final
	@$(LINK_RERUN) --stage link-final --stamp $(LINK_BUILD)/final/inputs.sha256 \
	  --output $(LINK_BUILD)/final/6_final.odb --output $(LINK_BUILD)/final/6_final.gds \
	  --output $(LINK_BUILD)/final/layout.png \
	  --input "$(LINK_BUILD)/trim/trim.odb $(LINK_ROUTE_SCRIPTS) $(LINK_SETTINGS) $(LINK_SCRIPTS)/common.tcl \
	           $(LINK_SCRIPTS)/final.tcl $(LINK_SCRIPTS)/layout_image.py" \
	  -- sh -c 'rm -f $(LINK_BUILD)/final/6_final.gds && \
	            $(LINK_OPENROAD) -log $(LINK_BUILD)/final/final.log $(LINK_SCRIPTS)/final.tcl && \
	            $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	              --template $(LINK_PLATFORM)/KLayout/asap7.lyt --output $(LINK_BUILD)/final/klayout.lyt \
	              --lef-files $(LINK_LEFS) --reference-dir $(LINK_BUILD)/final && \
	            klayout -zz -rd design_name=lrx_link -rd in_def=$(LINK_BUILD)/final/6_final.def \
	              -rd in_files="$(LINK_GDS)" -rd seal_file="" -rd layer_map="" \
	              -rd out_file=$(LINK_BUILD)/final/6_final.gds -rd tech_file=$(LINK_BUILD)/final/klayout.lyt \
	              -r $(FLOW_HOME)/util/def2stream.py > $(LINK_BUILD)/final/gds.log 2>&1 && \
	            tail -3 $(LINK_BUILD)/final/gds.log'

# Routed abstract, one session per view. Each Liberty view holds the
# partition's OCV in its checks and is timed with the top's slews at its pins.
link-views: link-final
	@mkdir -p $(LINK_BUILD)/views
	@$(LINK_RERUN) --stage link-views --stamp $(LINK_BUILD)/views/inputs.sha256 \
	  --output $(LINK_BUILD)/views/lrx_link.lef \
	  --output $(LINK_BUILD)/views/lrx_link_slow.lib --output $(LINK_BUILD)/views/lrx_link_fast.lib \
	  --output $(LINK_BUILD)/views/lrx_link_typical.lib \
	  --input "$(LINK_BUILD)/final/6_final.odb $(LINK_BUILD)/final/6_final.spef $(LINK_FUNC_SDC) $(LINK_FLOW_SDC) $(LINK_ARRIVAL) \
	           $(LINK_SETTINGS) $(LINK_SCRIPTS)/common.tcl $(LINK_SCRIPTS)/abstract.tcl $(LINK_VIEW_OCV)" \
	  -- sh -c 'for view in lef slow fast typical; do \
	              ABSTRACT_VIEW=$$view ABSTRACT_SOURCE=final ABSTRACT_DIR=$(LINK_BUILD)/views $(LINK_VIEW_ENV) \
	                $(LINK_OPENROAD) -log $(LINK_BUILD)/views/$$view.log $(LINK_SCRIPTS)/abstract.tcl || exit 1; \
	            done'

# whole sign-off of the routed partition
link-signoff: link-final
	cd $(LINK_ROOT) && signoff run signoff/lrx_link.toml --out build/signoff/lrx_link -j $(LINK_THREADS)

# hold the placed partition to its floorplan and scan targets
link-check: link-place
	$(LINK_OPENROAD) -log $(LINK_BUILD)/place/check.log -python $(LINK_ROOT)/scripts/check_floorplan.py \
	  $(LINK_BUILD)/place/place.odb

# synthesis through global placement, as CI runs it
link-ci: link-gplace

# scan shift simulation of every chain
scan-sim-link: link-scan-stitch
	cd $(LINK_ROOT) && bash tests/scan/run.sh lrx_link
