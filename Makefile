# Hasp-FEC build and check targets
LEVELS    := lane_cluster message_bank hasp_fec
BUILD     ?= build
PYTHON    ?= python3
SIGNOFF   ?= signoff
JOBS      ?= 4

.PHONY: all ci lint cases bench early checks signoff clean
all: ci

-include tools/tools.mk
-include flow.mk

# RTL LINT
lint:
	@for level in $(LEVELS); do \
	  verilator --lint-only -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    -f $(BUILD)/filelists/$$level.f --top-module $$level || exit 1; \
	done

# STIMULUS FROM THE REFERENCE MODEL
cases:
	$(PYTHON) -m model.generate --out tests/cases

# FUNCTION CHECKS BY THE SIGN-OFF COMMAND
bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*
