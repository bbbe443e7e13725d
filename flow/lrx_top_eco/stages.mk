# lrx_top release 1.2 stages: the LINK_DOWN change in metal on release 1.1

ECO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_BUILD := $(ECO_ROOT)/build/lrx_top_eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_RERUN := $(PYTHON_EXE) $(ECO_ROOT)/flow/scripts/rerun.py

# release 1.1 sources that the change patches, and the patches
ECO_DIFFS   := $(ECO_ROOT)/eco/rtl.diff $(wildcard $(ECO_ROOT)/eco/tb.diff)
ECO_BASE_SRC := $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/rtl/macro/*.sv $(ECO_ROOT)/tb/*.sv))

.PHONY: eco-src eco-synth

# copy the RTL and bench, and apply the change to the copy
eco-src:
	@mkdir -p $(ECO_BUILD)
	@$(ECO_RERUN) --stage eco-src --stamp $(ECO_BUILD)/src.sha256 \
	  --output $(ECO_SRC)/rtl/top_seq.sv --output $(ECO_SRC)/tb/lrx_tb.sv \
	  --input "$(ECO_BASE_SRC) $(ECO_DIFFS)" \
	  -- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	            cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_SRC)/ && \
	            for diff in $(ECO_DIFFS); do patch -s -p1 -d $(ECO_SRC) < $$diff || exit 1; done && \
	            echo "eco-src: applied $(notdir $(ECO_DIFFS))"'

# the patched top's RTL, synthesized as release 1.1's top was
ECO_RTL := $(ECO_SRC)/rtl/lrx_pkg.sv \
           $(filter-out %/lrx_pkg.sv,$(sort $(patsubst $(ECO_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(wildcard $(ECO_ROOT)/rtl/*.sv))))

eco-synth: eco-src
	@mkdir -p $(ECO_BUILD)/synth
	@$(ECO_RERUN) --stage eco-synth --stamp $(ECO_BUILD)/synth/inputs.sha256 \
	  --output $(ECO_BUILD)/synth/1_2_yosys.v \
	  --input "$(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_ROOT)/eco/rtl.diff $(ECO_ROOT)/flow/lrx_top/config.mk $(TOP_SCRIPTS)/top_cell_count.py $(TOP_SCRIPTS)/top_drop_parameters.py" \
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

# The patch goes only onto a base that equals release 1.1.
eco-metal: eco-base-check

# whole sign-off of the changed top on the routed partition's views
.PHONY: eco-signoff
eco-signoff: eco-final eco-synth link-views
	cd $(ECO_ROOT) && signoff run signoff/lrx_top_eco.toml --out build/signoff/lrx_top_eco -j $(TOP_THREADS)
