# lrx_top implementation stages

TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD    := $(TOP_ROOT)/build/lrx_top
TOP_THREADS  := 8
TOP_SCRIPTS  := $(TOP_ROOT)/flow/scripts
TOP_SETTINGS := $(TOP_ROOT)/flow/lrx_top/settings.tcl
TOP_RERUN    := $(PYTHON_EXE) $(TOP_SCRIPTS)/rerun.py

# sources and constraints
TOP_RTL      := $(TOP_ROOT)/rtl/lrx_pkg.sv \
                $(filter-out %/lrx_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
TOP_FUNC_SDC ?= $(TOP_ROOT)/flow/constraints/lrx_top.func.sdc
TOP_FLOW_SDC ?= $(TOP_ROOT)/flow/constraints/lrx_top.flow.sdc

# partition views: the routed partition's, which sign-off compares the layout with
TOP_LINK_ABSTRACT ?= $(TOP_ROOT)/build/lrx_link/views
TOP_LINK_VIEWS    := $(TOP_LINK_ABSTRACT)/lrx_link.lef $(TOP_LINK_ABSTRACT)/lrx_link_slow.lib
TOP_LINK_FAST     := $(TOP_LINK_ABSTRACT)/lrx_link_fast.lib

# the platform's list plus DFFHQx4, which has no scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/lrx_top/config.mk \
           WORK_HOME=$(TOP_BUILD)/synth \
           RESULTS_DIR=$(TOP_BUILD)/synth LOG_DIR=$(TOP_BUILD)/synth/logs \
           REPORTS_DIR=$(TOP_BUILD)/synth/reports OBJECTS_DIR=$(TOP_BUILD)/synth/objects \
           VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_FUNC_SDC) \
           NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_OPENROAD = env DESIGN_NAME=lrx_top DESIGN_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_BUILD) \
               FUNC_SDC=$(TOP_FUNC_SDC) FLOW_SDC=$(TOP_FLOW_SDC) NETLIST=$(TOP_BUILD)/synth/1_2_yosys.v \
               LINK_LEF=$(TOP_LINK_ABSTRACT)/lrx_link.lef \
               LINK_LIB_SLOW=$(TOP_LINK_ABSTRACT)/lrx_link_slow.lib \
               LINK_LIB_FAST=$(TOP_LINK_ABSTRACT)/lrx_link_fast.lib \
               openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

TOP_COMMON := $(TOP_SETTINGS) $(TOP_SCRIPTS)/common.tcl $(TOP_SCRIPTS)/checks.tcl $(TOP_SCRIPTS)/top_common.tcl

# run one Tcl stage: name, input database, extra inputs
define top_stage
	@mkdir -p $(TOP_BUILD)/$(1)
	@$(TOP_RERUN) --stage top-$(1) --stamp $(TOP_BUILD)/$(1)/inputs.sha256 \
	  --output $(TOP_BUILD)/$(1)/$(1).odb \
	  --input "$(2) $(TOP_COMMON) $(TOP_SCRIPTS)/top_$(1).tcl $(3)" \
	  -- $(TOP_OPENROAD) -log $(TOP_BUILD)/$(1)/$(1).log $(TOP_SCRIPTS)/top_$(1).tcl
endef

.PHONY: top-synth top-floorplan top-macros top-pins top-pdn top-taps top-place top-scan-stitch top-scan-place top-spares scan-sim-top

top-synth:
	@mkdir -p $(TOP_BUILD)/synth
	@$(TOP_RERUN) --stage top-synth --stamp $(TOP_BUILD)/synth/inputs.sha256 \
	  --output $(TOP_BUILD)/synth/1_2_yosys.v \
	  --input "$(TOP_RTL) $(TOP_ROOT)/flow/lrx_top/config.mk $(TOP_SCRIPTS)/top_cell_count.py $(TOP_SCRIPTS)/top_drop_parameters.py" --setting "$(TOP_DONT_USE)" \
	  -- sh -c 'rm -f $(TOP_BUILD)/synth/1_*.v $(TOP_BUILD)/synth/1_*.rtlil && \
	            $(TOP_ORFS) $(TOP_BUILD)/synth/1_2_yosys.v && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/top_drop_parameters.py $(TOP_BUILD)/synth/1_2_yosys.v && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/top_cell_count.py $(TOP_BUILD)/synth/1_2_yosys.v \
	              > $(TOP_BUILD)/synth/cell_count.txt && cat $(TOP_BUILD)/synth/cell_count.txt'

top-floorplan: top-taps

top-macros: top-synth link-views
	$(call top_stage,floorplan,$(TOP_BUILD)/synth/1_2_yosys.v $(TOP_FUNC_SDC) $(TOP_LINK_VIEWS))
	$(call top_stage,macros,$(TOP_BUILD)/floorplan/floorplan.odb)

top-pins: top-macros
	$(call top_stage,pins,$(TOP_BUILD)/macros/macros.odb)

top-pdn: top-pins
	$(call top_stage,pdn,$(TOP_BUILD)/pins/pins.odb)

top-taps: top-pdn
	$(call top_stage,taps,$(TOP_BUILD)/pdn/pdn.odb)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_BUILD)/taps/taps.odb $(TOP_FUNC_SDC) $(TOP_LINK_VIEWS) $(TOP_SCRIPTS)/top_image.py)

# stitch the top's chains after placement, then repair and legalize again
top-scan-stitch: top-place
	@mkdir -p $(TOP_BUILD)/scan_stitch
	@$(TOP_RERUN) --stage top-scan-stitch --stamp $(TOP_BUILD)/scan_stitch/inputs.sha256 \
	  --output $(TOP_BUILD)/scan_stitch/scan_stitch.odb \
	  --input "$(TOP_BUILD)/place/place.odb $(TOP_COMMON) $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_FUNC_SDC) $(TOP_LINK_VIEWS)" \
	  -- $(TOP_OPENROAD) -log $(TOP_BUILD)/scan_stitch/scan_stitch.log $(TOP_SCRIPTS)/scan_stitch.tcl

top-scan-place: top-scan-stitch
	@mkdir -p $(TOP_BUILD)/scan_place
	@$(TOP_RERUN) --stage top-scan-place --stamp $(TOP_BUILD)/scan_place/inputs.sha256 \
	  --output $(TOP_BUILD)/scan_place/scan_place.odb \
	  --input "$(TOP_BUILD)/scan_stitch/scan_stitch.odb $(TOP_COMMON) $(TOP_SCRIPTS)/top_place.tcl $(TOP_FUNC_SDC) $(TOP_LINK_VIEWS) $(TOP_SCRIPTS)/top_image.py" \
	  -- env PLACE_STAGE=scan_place $(TOP_OPENROAD) -log $(TOP_BUILD)/scan_place/scan_place.log $(TOP_SCRIPTS)/top_place.tcl

# spare cell groups in the logic strip and the west end, before the tree
top-spares: top-scan-place
	$(call top_stage,spares,$(TOP_BUILD)/scan_place/scan_place.odb $(TOP_SCRIPTS)/spare_cells.tcl)

# scan shift simulation of every chain, partitions included
scan-sim-top: top-scan-stitch link-scan-stitch
	cd $(TOP_ROOT) && bash tests/scan/run.sh lrx_top

# The back end reads the same routed partition's views.
TOP_LINK_BACKEND ?= $(TOP_LINK_ABSTRACT)
TOP_BACKEND_OPENROAD = env DESIGN_NAME=lrx_top DESIGN_SETTINGS=$(TOP_SETTINGS) BUILD_DIR=$(TOP_BUILD) \
               FUNC_SDC=$(TOP_FUNC_SDC) FLOW_SDC=$(TOP_FLOW_SDC) \
               LINK_LEF=$(TOP_LINK_BACKEND)/lrx_link.lef \
               LINK_LIB_SLOW=$(TOP_LINK_BACKEND)/lrx_link_slow.lib \
               LINK_LIB_FAST=$(TOP_LINK_BACKEND)/lrx_link_fast.lib \
               openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# run one back-end stage: name, input database, extra inputs
define top_backend_stage
	@mkdir -p $(TOP_BUILD)/$(1)
	@$(TOP_RERUN) --stage top-$(1) --stamp $(TOP_BUILD)/$(1)/inputs.sha256 \
	  --output $(TOP_BUILD)/$(1)/$(1).odb \
	  --input "$(2) $(TOP_COMMON) $(TOP_BACKEND) $(TOP_SCRIPTS)/top_$(1).tcl" \
	  -- $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/$(1)/$(1).log $(TOP_SCRIPTS)/top_$(1).tcl
endef

# clock tree, routing and final views
TOP_BACKEND := $(TOP_ROOT)/flow/lrx_top/backend.tcl $(TOP_FUNC_SDC) $(TOP_FLOW_SDC) $(TOP_SCRIPTS)/top_backend.tcl \
               $(TOP_SCRIPTS)/extract.tcl $(TOP_SCRIPTS)/clock_tree.tcl $(TOP_SCRIPTS)/finish.tcl \
               $(foreach view,lrx_link.lef lrx_link_slow.lib lrx_link_fast.lib,$(TOP_LINK_BACKEND)/$(view))

.PHONY: top-cts top-cts-hold top-groute top-groute-hold top-route top-eco top-final

# Each stage loads one corner: the tree and setup repair at the slow corner,
# hold repair at the fast one.
top-cts: top-spares
	$(call top_backend_stage,cts,$(TOP_BUILD)/spares/spares.odb)

top-cts-hold: top-cts
	$(call top_backend_stage,cts_hold,$(TOP_BUILD)/cts/cts.odb)

top-groute: top-cts-hold
	$(call top_backend_stage,groute,$(TOP_BUILD)/cts_hold/cts_hold.odb)

top-groute-hold: top-groute
	$(call top_backend_stage,groute_hold,$(TOP_BUILD)/groute/groute.odb)

# detailed routing and the ECO rounds run at 12 threads, the rest at 8
top-route: top-groute-hold
	@mkdir -p $(TOP_BUILD)/route
	@$(TOP_RERUN) --stage top-route --stamp $(TOP_BUILD)/route/inputs.sha256 \
	  --output $(TOP_BUILD)/route/route.odb \
	  --input "$(TOP_BUILD)/groute_hold/groute_hold.odb $(TOP_COMMON) $(TOP_BACKEND) $(TOP_SCRIPTS)/top_route.tcl" \
	  -- $(subst -threads $(TOP_THREADS),-threads 12,$(TOP_BACKEND_OPENROAD)) \
	    -log $(TOP_BUILD)/route/route.log $(TOP_SCRIPTS)/top_route.tcl

# clock trim, hold and slew ECO on the routed top in three rounds: endpoint
# slacks, slew and clock arrivals on extracted parasitics in each mode and
# corner, then the lag trims, then hold and slew buffers twice, each round
# with its routes and on the result of the round before
TOP_SHIFT_SDC ?= $(TOP_ROOT)/flow/constraints/lrx_top.shift.sdc
TOP_ECO_SCAN = for session in "func slow" "func fast" "shift slow" "shift fast"; do \
	  set -- $$session; \
	  ECO_STAGE=$(1) ECO_MODE=$$1 ECO_CORNER=$$2 SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    $(subst -threads $(TOP_THREADS),-threads 2,$(TOP_BACKEND_OPENROAD)) \
	    -log $(TOP_BUILD)/eco/$(1)_$$1_$$2.log $(TOP_SCRIPTS)/top_eco_scan.tcl & \
	done; \
	for session in 1 2 3 4; do wait -n || exit 1; done

top-eco: top-route
	@mkdir -p $(TOP_BUILD)/eco
	@$(TOP_RERUN) --stage top-eco --stamp $(TOP_BUILD)/eco/inputs.sha256 \
	  --output $(TOP_BUILD)/eco/eco.odb \
	  --input "$(TOP_BUILD)/route/route.odb $(TOP_COMMON) $(TOP_BACKEND) $(TOP_SHIFT_SDC) \
	           $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_eco_scan.tcl" \
	  -- bash -c '$(call TOP_ECO_SCAN,route) && \
	            ECO_ROUND=0 $(subst -threads $(TOP_THREADS),-threads 12,$(TOP_BACKEND_OPENROAD)) \
	              -log $(TOP_BUILD)/eco/eco_round0.log $(TOP_SCRIPTS)/top_eco.tcl && \
	            $(call TOP_ECO_SCAN,eco_lag) && \
	            ECO_ROUND=1 $(subst -threads $(TOP_THREADS),-threads 12,$(TOP_BACKEND_OPENROAD)) \
	              -log $(TOP_BUILD)/eco/eco_round1.log $(TOP_SCRIPTS)/top_eco.tcl && \
	            $(call TOP_ECO_SCAN,eco_first) && \
	            ECO_ROUND=2 $(subst -threads $(TOP_THREADS),-threads 12,$(TOP_BACKEND_OPENROAD)) \
	              -log $(TOP_BUILD)/eco/eco_round2.log $(TOP_SCRIPTS)/top_eco.tcl && \
	            $(call TOP_ECO_SCAN,eco)'

# fill, netlist, DEF, SPEF, GDS and picture
TOP_LINK_GDS ?= $(TOP_ROOT)/build/lrx_link/final/6_final.gds
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TOP_LINK_BACKEND)/lrx_link.lef
TOP_GDS      := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_LINK_GDS)

# The SRAM view has no layout, so its cell is allowed to stay empty.
top-final: top-eco
	@mkdir -p $(TOP_BUILD)/final
	@$(TOP_RERUN) --stage top-final --stamp $(TOP_BUILD)/final/inputs.sha256 \
	  --output $(TOP_BUILD)/final/6_final.odb --output $(TOP_BUILD)/final/6_final.gds \
	  --output $(TOP_BUILD)/final/layout.png \
	  --input "$(TOP_BUILD)/eco/eco.odb $(TOP_BACKEND) $(TOP_COMMON) $(TOP_LINK_GDS) \
	           $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/top_layout_image.py" \
	  -- sh -c 'rm -f $(TOP_BUILD)/final/6_final.gds && \
	            $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/final/final.log $(TOP_SCRIPTS)/top_final.tcl && \
	            $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	              --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_BUILD)/final/klayout.lyt \
	              --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)/final && \
	            GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=lrx_top \
	              -rd in_def=$(TOP_BUILD)/final/6_final.def -rd in_files="$(TOP_GDS)" \
	              -rd seal_file="" -rd layer_map="" -rd out_file=$(TOP_BUILD)/final/6_final.gds \
	              -rd tech_file=$(TOP_BUILD)/final/klayout.lyt \
	              -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/final/gds.log 2>&1 && \
	            tail -3 $(TOP_BUILD)/final/gds.log && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/top_layout_image.py $(TOP_BUILD)/final/6_final.def \
	              $(TOP_LEFS) $(TOP_BUILD)/final/layout.png'

# functional timing of a stage, one corner a session (top-report-cts, -groute, -route, -final)
top-report-%:
	@for corner in slow fast; do \
	  REPORT_STAGE=$* REPORT_CORNER=$$corner $(TOP_BACKEND_OPENROAD) \
	    -log $(TOP_BUILD)/$*/report_$$corner.log $(TOP_SCRIPTS)/top_report.tcl || exit 1; \
	done

# whole sign-off of the top on the routed partition's views
.PHONY: top-signoff
top-signoff: top-final link-views
	cd $(TOP_ROOT) && signoff run signoff/lrx_top.toml --out build/signoff/lrx_top -j $(TOP_THREADS)
