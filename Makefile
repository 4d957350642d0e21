# Hasp-FEC build and check targets
LEVELS    := lane_cluster message_bank hasp_fec
BUILD     ?= build
PYTHON    ?= python3
SIGNOFF   ?= signoff

.PHONY: all ci ci-designs ci-function ci-mutants ci-fourstate ci-flow ci-flow-top-mutants cases signoff clean
all: ci

include flow.mk
include $(TOOL_CHECKS_MK)
include flow/checks.mk

# STIMULUS FROM THE REFERENCE MODEL
cases:
	$(PYTHON) -m model generate

# DESIGN DESCRIPTIONS
# designs/*.json are generated from the RTL tree; CI fails when the committed ones are stale.
ci-designs:
	$(PYTHON) scripts/design_json.py
	git diff --exit-code -- designs

# FUNCTION CHECKS BY THE SIGN-OFF COMMAND
FUNCTION_CHECKS ?= lock,design,bench,coverage
FUNCTION_THREADS ?= 8
ci-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) \
	    --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# MUTANTS
# The partitions' draws run first on most cores. The top's proofs build the whole tile and need about
# 17 GB a thread, so its draw runs on one core beside the flow.
MUTANT_THREADS ?= 6
ci-mutants:
	@for level in lane_cluster message_bank; do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(MUTANT_THREADS) \
	    --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	done

# FOUR-STATE RUN OF THE RTL
ci-fourstate:
	$(MAKE) fourstate FLOW_CPUS=0

# FLOW AT FULL SIZE
# Both partitions are routed side by side and their views come from the routed databases; the top
# is then routed on them. Slack and router violations fail unless signoff/pending lists them. The
# scan shift runs on the routed netlists.
ci-flow:
	@$(MAKE) lane_cluster-route lane_cluster-abstract FLOW_THREADS=7 FLOW_CPUS=0-6 & partition=$$!; \
	  $(MAKE) message_bank-route message_bank-abstract FLOW_THREADS=7 FLOW_CPUS=7-13; status=$$?; \
	  wait $$partition && test $$status = 0
	$(MAKE) hasp_fec-route hasp_fec-abstract FLOW_THREADS=8 FLOW_CPUS=0-7
	$(MAKE) flow-checks flow-early
	$(PYTHON) scripts/slack_gate.py --build $(BUILD) lane_cluster:10_final message_bank:10_final hasp_fec:10_final
	$(PYTHON) scripts/route_gate.py --build $(BUILD) lane_cluster message_bank hasp_fec
	$(MAKE) flow-equivalence flow-scanflush FLOW_THREADS=4 FLOW_CPUS=0-3 SCAN_STAGE=10_final

ci-flow-top-mutants:
	@mkdir -p $(BUILD)/logs
	@taskset -c 14 $(SIGNOFF) run signoff/hasp_fec.toml --only mutants -j 1 --out $(BUILD)/signoff/hasp_fec.mutants \
	    > $(BUILD)/logs/hasp_fec.mutants.log 2>&1 & mutants=$$!; \
	  $(MAKE) ci-flow; status=$$?; \
	  wait $$mutants; mutant_status=$$?; \
	  tail -n 4 $(BUILD)/logs/hasp_fec.mutants.log; \
	  test $$status = 0 && test $$mutant_status = 0

ci: ci-designs ci-function ci-fourstate ci-mutants ci-flow-top-mutants

# FULL SIGN-OFF, PARTITIONS FIRST
signoff:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*
