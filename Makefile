# Hasp-FEC build and check targets
LEVELS    := lane_cluster message_bank hasp_fec
BUILD     ?= build
PYTHON    ?= python3
SIGNOFF   ?= signoff

.PHONY: all ci ci-designs ci-function ci-mutants ci-fourstate ci-flow ci-flow-top-mutants flow-build cases signoff handoff clean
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
# is then routed on them, beside revision B's bank, and revision B's top last, on the same clusters.
# Slack and router violations fail unless signoff/pending lists them. The scan shift runs on the
# routed netlists.
flow-build:
	@$(MAKE) lane_cluster-route lane_cluster-abstract FLOW_THREADS=7 FLOW_CPUS=0-6 & partition=$$!; \
	  $(MAKE) message_bank-route message_bank-abstract FLOW_THREADS=7 FLOW_CPUS=7-13; status=$$?; \
	  wait $$partition && test $$status = 0
	@$(MAKE) message_bank_b-route message_bank_b-abstract FLOW_THREADS=6 FLOW_CPUS=8-13 & partition=$$!; \
	  $(MAKE) hasp_fec-route hasp_fec-abstract FLOW_THREADS=8 FLOW_CPUS=0-7; status=$$?; \
	  wait $$partition && test $$status = 0
	$(MAKE) hasp_fec_b-route hasp_fec_b-abstract FLOW_THREADS=8 FLOW_CPUS=0-7

ci-flow: flow-build
	$(MAKE) flow-checks flow-early
	$(PYTHON) scripts/slack_gate.py --build $(BUILD) lane_cluster:10_final_timing message_bank:10_final_timing hasp_fec:10_final_timing \
	    message_bank_b:10_final_timing hasp_fec_b:10_final_timing
	$(PYTHON) scripts/route_gate.py --build $(BUILD) lane_cluster message_bank hasp_fec message_bank_b hasp_fec_b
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

# FULL SIGN-OFF
# Every level is rebuilt to GDS and views, the ECO stage included. The sign-off command then runs
# whole on each level in turn, partitions first. One run needs most of the machine's memory: with
# both partitions side by side, the kernel stopped the bank's RTL reader for lack of memory. The
# project's own checks follow, on the same layouts and sign-off runs. Every step runs into its own
# log, and make fails at the end if any step failed.
SIGNOFF_THREADS ?= 4
SIGNOFF_LOGS = $(BUILD)/logs/signoff
define signoff_step
{ ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  if test $$? = 0; then verdict=PASS; else verdict=FAIL; echo $(1) >> $(SIGNOFF_LOGS)/failed; fi; \
  printf '%-14s %s  %s\n' $(1) $$verdict "$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)"; }
endef
signoff_level = $(call signoff_step,$(1),taskset -c $(2) $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) \
    --out $(BUILD)/signoff/$(1))

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/failed
	@$(call signoff_step,flow,$(MAKE) flow-build)
	@test ! -s $(SIGNOFF_LOGS)/failed || { echo "make signoff: the flow failed, see $(SIGNOFF_LOGS)/flow.log"; exit 1; }
	@$(call signoff_level,lane_cluster,0-13)
	@$(call signoff_level,message_bank,0-13)
	@$(call signoff_level,hasp_fec,0-13)
	@$(call signoff_step,floorplan,$(MAKE) flow-checks)
	@$(call signoff_step,scanflush,$(MAKE) flow-scanflush FLOW_THREADS=4 FLOW_CPUS=0-3 SCAN_STAGE=10_final)
	@$(call signoff_step,fourstate,$(MAKE) fourstate FLOW_CPUS=0)
	@$(call signoff_step,flat_timing,$(MAKE) flat-timing -j 4 FLAT_CPUS=0-13)
	@$(call signoff_step,flat_skew,$(MAKE) flat-skew)
	@$(call signoff_step,ir_spread,$(MAKE) ir-spread)
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@test ! -s $(SIGNOFF_LOGS)/failed || { echo "make signoff: failed in $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; }

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty at three corners, netlist and constraints by mode, and the
# parasitics of its sign-off run's extraction, into build/handoff/LEVEL/.
HANDOFF = $(BUILD)/handoff
handoff:
	@for level in $(LEVELS); do \
	  folder=$(HANDOFF)/$$level; rm -rf $$folder && mkdir -p $$folder/constraints || exit 1; \
	  cp $(BUILD)/$$level/final.gds $$folder/$$level.gds && cp $(BUILD)/$$level/final.v $$folder/$$level.v \
	    && cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_slow.lib $(BUILD)/$$level/$${level}_typical.lib \
	          $(BUILD)/$$level/$${level}_fast.lib $$folder/ \
	    && cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/environment.sdc $$folder/constraints/ \
	    || exit 1; \
	  for corner in SS FF; do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $$folder/$${level}_$$corner.spef || exit 1; \
	  done; \
	  echo "$$folder: $$(ls $$folder | tr '\n' ' ')"; \
	done

clean:
	rm -rf $(BUILD)/*
