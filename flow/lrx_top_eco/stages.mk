# lrx_top metal-ECO stages on the routed top

ECO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_BUILD := $(ECO_ROOT)/build/lrx_top_eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_RERUN := $(PYTHON_EXE) $(ECO_ROOT)/flow/scripts/rerun.py

# The LINK_DOWN change is in rtl/ and tb/ since release 1.3, so the copy
# takes no patch.
ECO_BASE_SRC := $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/rtl/macro/*.sv $(ECO_ROOT)/tb/*.sv))

.PHONY: eco-src eco-synth

# copy the RTL and bench
eco-src:
	@mkdir -p $(ECO_BUILD)
	@$(ECO_RERUN) --stage eco-src --stamp $(ECO_BUILD)/src.sha256 \
	  --output $(ECO_SRC)/rtl/top_seq.sv --output $(ECO_SRC)/tb/lrx_tb.sv \
	  --input "$(ECO_BASE_SRC)" \
	  -- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	            cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/ && \
	            echo "eco-src: copied rtl and tb"'

# the patched top's RTL, synthesized as release 1.1's top was
ECO_RTL := $(ECO_SRC)/rtl/lrx_pkg.sv \
           $(filter-out %/lrx_pkg.sv,$(sort $(patsubst $(ECO_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(wildcard $(ECO_ROOT)/rtl/*.sv))))

eco-synth: eco-src
	@mkdir -p $(ECO_BUILD)/synth
	@$(ECO_RERUN) --stage eco-synth --stamp $(ECO_BUILD)/synth/inputs.sha256 \
	  --output $(ECO_BUILD)/synth/1_2_yosys.v \
	  --input "$(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_ROOT)/flow/lrx_top/config.mk $(TOP_SCRIPTS)/top_cell_count.py $(TOP_SCRIPTS)/top_drop_parameters.py" \
	  --setting "$(TOP_DONT_USE)" \
	  -- sh -c 'rm -f $(ECO_BUILD)/synth/1_*.v $(ECO_BUILD)/synth/1_*.rtlil && \
	            $(subst $(TOP_BUILD)/synth,$(ECO_BUILD)/synth,$(subst VERILOG_FILES="$(TOP_RTL)",VERILOG_FILES="$(ECO_RTL)",$(TOP_ORFS))) \
	              $(ECO_BUILD)/synth/1_2_yosys.v && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/top_drop_parameters.py $(ECO_BUILD)/synth/1_2_yosys.v && \
	            $(PYTHON_EXE) $(TOP_SCRIPTS)/top_cell_count.py $(ECO_BUILD)/synth/1_2_yosys.v \
	              > $(ECO_BUILD)/synth/cell_count.txt && cat $(ECO_BUILD)/synth/cell_count.txt'

# the check of the rebuilt base, and the metal patch on it
-include $(ECO_ROOT)/flow/lrx_top_eco/base.mk
-include $(ECO_ROOT)/flow/lrx_top_eco/metal.mk

# The patch goes only onto a base whose final files equal eco/base_digests.txt.
eco-metal: eco-base-check

# Whole sign-off of the changed top on the routed partition's views. It is no
# step of make signoff, because the trial patch is no release.
.PHONY: eco-signoff
eco-signoff: eco-final eco-synth link-views
	cd $(ECO_ROOT) && signoff run signoff/lrx_top_eco.toml --out build/signoff/lrx_top_eco -j $(TOP_THREADS)

# Compare the top's GDS with the changed top's, cell by cell and layer by
# layer. Only the signal layers and their vias may differ.
ECO_LAYER_NAMES := 19/0=M1,20/0=M2,30/0=M3,40/0=M4,50/0=M5,60/0=M6,70/0=M7,80/0=M8,90/0=M9,18/0=V0,21/0=V1,25/0=V2,35/0=V3,45/0=V4,55/0=V5,65/0=V6,75/0=V7,85/0=V8,95/0=V9,19/2=M1.LABEL,20/2=M2.LABEL,30/2=M3.LABEL,40/2=M4.LABEL,50/2=M5.LABEL,60/2=M6.LABEL,70/2=M7.LABEL,19/251=M1.PIN,20/251=M2.PIN,30/251=M3.PIN,40/251=M4.PIN,50/251=M5.PIN,60/251=M6.PIN,70/251=M7.PIN
ECO_SIGNAL_LAYERS := M1,M2,M3,M4,M5,M6,M7,V0,V1,V2,V3,V4,V5,V6

.PHONY: eco-masks mask-diff-test
eco-masks: eco-final
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/mask_diff.py --before $(TOP_BUILD)/final/6_final.gds --after $(ECO_BUILD)/final/6_final.gds \
	  --layer-names "$(ECO_LAYER_NAMES)" --allow "$(ECO_SIGNAL_LAYERS)" --out $(ECO_BUILD)/masks.txt

# the comparison on files that must fail it
mask-diff-test:
	cd $(ECO_ROOT) && ECO_LAYER_NAMES="$(ECO_LAYER_NAMES)" bash tests/cases/mask_diff/run.sh

# Regenerate the base digests and the trial patch from the final files of a
# build folder, which is read and never rebuilt
ECO_GENERATE_BUILD  ?= build
ECO_GENERATE_SOURCE ?= release 1.3 build
.PHONY: eco-generate
eco-generate:
	@mkdir -p $(ECO_BUILD)/terms
	cd $(ECO_ROOT) && $(PYTHON_EXE) scripts/base_digests.py --write eco/base_digests.txt \
	  --build $(ECO_GENERATE_BUILD) --source "$(ECO_GENERATE_SOURCE)"
	cd $(ECO_ROOT) && $(PYTHON_EXE) scripts/eco_terms.py --netlist $(ECO_GENERATE_BUILD)/lrx_top/final/6_final.v \
	  --def $(ECO_GENERATE_BUILD)/lrx_top/final/6_final.def --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --out $(ECO_BUILD)/terms/terms.txt --patch eco/trial.eco
