# lrx_top ECO base: the final files of both levels, held to their digests

ifndef ECO_BASE_MK
ECO_BASE_MK := 1

ECO_BASE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_BASE_DIGESTS := $(ECO_BASE_ROOT)/eco/base_digests.txt
ECO_BASE_REPORT  ?= $(ECO_BASE_ROOT)/build/lrx_top_eco/base_check.txt

.PHONY: eco-base-check base-digests-test

# check the final files of both levels against the committed digests
eco-base-check: link-final top-final
	@$(PYTHON_EXE) $(ECO_BASE_ROOT)/scripts/base_digests.py --check $(ECO_BASE_DIGESTS) \
	  --build $(ECO_BASE_ROOT)/build --report $(ECO_BASE_REPORT)

# the check on wrong bases, and on the release build
base-digests-test:
	bash $(ECO_BASE_ROOT)/tests/cases/base_digests/run.sh

endif
