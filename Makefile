# Hasp-FEC build and check targets
LEVELS    := lane_cluster message_bank hasp_fec
BUILD     ?= build
PYTHON    ?= python3
SIGNOFF   ?= signoff

.PHONY: all ci ci-designs ci-function ci-fourstate ci-flow cases signoff clean
all: ci

include flow.mk
include tools/eqcheck.mk
include tools/sim.mk

# STIMULUS FROM THE REFERENCE MODEL
cases:
	$(PYTHON) -m model generate

# DESIGN DESCRIPTIONS
# designs/*.json are generated from the RTL tree; CI fails when the committed ones are stale.
ci-designs:
	$(PYTHON) scripts/design_json.py
	git diff --exit-code -- designs

# FUNCTION CHECKS BY THE SIGN-OFF COMMAND
FUNCTION_CHECKS ?= lock,design,bench
ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$$level.function \
	    || exit 1; \
	done

# FLOW AT FULL SIZE, AS FAR AS EACH LEVEL GOES
ci-flow:
	@$(MAKE) lane_cluster-place lane_cluster-abstract FLOW_THREADS=7 FLOW_CPUS=0-6 & partition=$$!; \
	  $(MAKE) message_bank-place message_bank-abstract FLOW_THREADS=7 FLOW_CPUS=7-13; status=$$?; \
	  wait $$partition && test $$status = 0
	$(MAKE) hasp_fec-place FLOW_THREADS=8
	$(MAKE) flow-checks flow-early
	$(PYTHON) scripts/slack_gate.py --build $(BUILD) $(LEVELS)
	$(MAKE) flow-eqcheck flow-scanflush FLOW_THREADS=4 FLOW_CPUS=0-3

# FOUR-STATE RUN OF THE RTL
ci-fourstate:
	$(MAKE) fourstate FLOW_CPUS=0

ci: ci-designs ci-function ci-fourstate ci-flow

# FULL SIGN-OFF, PARTITIONS FIRST
signoff:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*
