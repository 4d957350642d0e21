# Hasp-FEC build and check targets
LEVELS    := lane_cluster message_bank hasp_fec
BUILD     ?= build
PYTHON    ?= python3
SIGNOFF   ?= signoff

.PHONY: all ci ci-designs ci-function ci-mutants ci-fourstate ci-flow ci-flow-top-mutants flow-build flow-build-b cases workload-codes signoff release handoff clean
all: ci

include flow.mk
include $(TOOL_CHECKS_MK)
include flow/checks.mk

# STIMULUS FROM THE REFERENCE MODEL
cases:
	$(PYTHON) -m model generate

# The workload's code tables in the specification are generated from the model and fail here when stale.
workload-codes:
	$(PYTHON) scripts/workload_codes.py
	git diff --exit-code -- doc/specification.rst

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

# Revision B's pins are compared with revision A's once both tops are routed.
ci-flow: flow-build
	$(MAKE) flow-checks flow-early
	$(PYTHON) scripts/slack_gate.py --build $(BUILD) $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level):10_final_timing)
	$(PYTHON) scripts/route_gate.py --build $(BUILD) $(FLOW_LEVELS) $(REVISION_B_LEVELS)
	$(MAKE) pin-compare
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

# REVISIONS
# Revision A is the base tile. Revision B is the late change: the bank and the top are laid out
# again from the frozen netlists as levels of their own, and the cluster is reused as signed off.
# Each level's sign-off name is that of its configuration, and its views carry the module's name.
TILE_A_LEVELS     := lane_cluster message_bank hasp_fec
TILE_B_LEVELS     := lane_cluster message_bank_b hasp_fec_b
SIGNOFF_LEVELS    := lane_cluster message_bank message_bank_b hasp_fec hasp_fec_b

# Revision B's layouts, once revision A's views exist: the bank first, then the top on it.
flow-build-b:
	$(MAKE) message_bank_b-route message_bank_b-abstract FLOW_THREADS=$(FLOW_THREADS) FLOW_CPUS=$(FLOW_CPUS)
	$(MAKE) hasp_fec_b-route hasp_fec_b-abstract FLOW_THREADS=$(FLOW_THREADS) FLOW_CPUS=$(FLOW_CPUS)

# FULL SIGN-OFF
# Both revisions are rebuilt to GDS and views, the ECO stage included, and the sign-off command
# runs whole on each of the five levels in turn. One whole run needs most of the machine's memory:
# with both partitions side by side, the kernel stopped the bank's RTL reader for lack of memory.
# Light steps run beside a whole run on cores of their own: revision B's flow and the project's
# layout checks beside the cluster's run, and revision A's flat timing, skew and IR beside
# revision B's top. Flat timing takes 8 GB a session, so there it runs one session at a time.
# Every step runs into its own log, and make fails at the end if any step failed.
#
# By the whole runs of make signoff from a clean checkout (cluster about 60 minutes, bank 59, top
# 85 on four threads) the five runs alone take about 5.8 hours and the whole target about 6.5.
# The top runs on four threads because its mutant proofs need about 17 GB a thread.
# SIGNOFF_RELEASE=1 adds make release at the end, which takes as long again.
SIGNOFF_CPUS      ?= 0-11
SIGNOFF_SIDE_CPUS ?= 12-14
SIGNOFF_THREADS_lane_cluster   ?= 8
SIGNOFF_THREADS_message_bank   ?= 8
SIGNOFF_THREADS_message_bank_b ?= 8
SIGNOFF_THREADS_hasp_fec       ?= 4
SIGNOFF_THREADS_hasp_fec_b     ?= 4
SIGNOFF_RUNS ?= $(BUILD)/signoff
SIGNOFF_LOGS  = $(BUILD)/logs/signoff
define signoff_step
{ ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  if test $$? = 0; then verdict=PASS; else verdict=FAIL; echo $(1) >> $(SIGNOFF_LOGS)/failed; fi; \
  printf '%-18s %s  %s\n' $(1) $$verdict "$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log)"; }
endef
signoff_level = $(call signoff_step,$(1),$(MAKE) signoff-level-$(1))
signoff_stop = ! grep -qx $(1) $(SIGNOFF_LOGS)/failed || { echo "make signoff: $(1) failed, see $(SIGNOFF_LOGS)/$(1).log"; exit 1; }

# The project's own checks on one revision's whole runs.
define signoff_revision_checks
$(call signoff_step,flat_timing_$(1),$(MAKE) flat-timing -j $(2) REVISION=$(1) FLAT_CPUS=$(3)); \
  $(call signoff_step,flat_skew_$(1),$(MAKE) flat-skew REVISION=$(1)); \
  $(call signoff_step,ir_spread_$(1),$(MAKE) ir-spread REVISION=$(1) IR_CPUS=$(3))
endef

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/failed
	@$(call signoff_step,flow_A,$(MAKE) flow-build)
	@$(call signoff_stop,flow_A)
	@{ $(call signoff_step,flow_B,$(MAKE) flow-build-b FLOW_THREADS=3 FLOW_CPUS=$(SIGNOFF_SIDE_CPUS)); \
	   $(call signoff_step,bumps_B,$(MAKE) ir-bumps REVISION=B); \
	   $(call signoff_step,pin_compare,$(MAKE) pin-compare); \
	   $(call signoff_step,floorplan,$(MAKE) flow-checks); \
	   $(call signoff_step,scanflush,$(MAKE) flow-scanflush FLOW_THREADS=3 FLOW_CPUS=$(SIGNOFF_SIDE_CPUS) SCAN_STAGE=10_final); \
	   $(call signoff_step,scanreset,$(MAKE) flow-scanreset FLOW_THREADS=3 FLOW_CPUS=$(SIGNOFF_SIDE_CPUS) SCAN_STAGE=10_final); \
	   $(call signoff_step,fourstate,$(MAKE) fourstate FLOW_CPUS=$(lastword $(subst -, ,$(SIGNOFF_SIDE_CPUS)))); } & side=$$!; \
	  $(call signoff_level,lane_cluster); wait $$side
	@$(call signoff_stop,flow_B)
	@$(call signoff_level,message_bank)
	@$(call signoff_level,message_bank_b)
	@$(call signoff_level,hasp_fec)
	@{ $(call signoff_revision_checks,A,1,$(SIGNOFF_SIDE_CPUS)); } & side=$$!; \
	  $(call signoff_level,hasp_fec_b); wait $$side
	@$(call signoff_revision_checks,B,4,$(SIGNOFF_CPUS))
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@$(if $(filter 1,$(SIGNOFF_RELEASE)),$(call signoff_step,release,$(MAKE) release),true)
	@test ! -s $(SIGNOFF_LOGS)/failed || { echo "make signoff: failed in $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; }

# One whole run. Every step of make signoff is a make of its own, so that make -n starts none of
# them beside the steps that share its line.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff-level-%:
	taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$*

# RELEASE
# The release bars on every level of both revisions, run after make signoff on its layouts into
# folders of their own. An open item fails a release, so each verdict is printed and logged as it
# stands. Only a run that gives no verdict fails this target.
RELEASE_LOGS = $(BUILD)/logs/release
release:
	@rm -rf $(RELEASE_LOGS) && mkdir -p $(RELEASE_LOGS)
	@status=0; $(foreach level,$(SIGNOFF_LEVELS),\
	  taskset -c $(SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(level).toml --release -j $(SIGNOFF_THREADS_$(level)) \
	    --out $(SIGNOFF_RUNS)/$(level).release > $(RELEASE_LOGS)/$(level).log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL)' $(RELEASE_LOGS)/$(level).log | tail -n 1); \
	  test -n "$$verdict" || { verdict="no verdict, see $(RELEASE_LOGS)/$(level).log"; status=1; }; \
	  printf '%-16s %s\n' $(level) "$$verdict" | tee -a $(RELEASE_LOGS)/verdicts.txt;) \
	exit $$status

# HAND-OFF VIEWS
# For each revision and each level, under its module's name: GDS, LEF (the top's with its L
# outline), Liberty at three corners, netlist, constraints by mode, the parasitics of its sign-off
# run's extraction at SS and FF, and the summary of its sign-off report. The pin comparison of the
# two revisions goes beside them.
HANDOFF = $(BUILD)/handoff
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for revision in A B; do \
	  levels="$(TILE_A_LEVELS)"; test $$revision = A || levels="$(TILE_B_LEVELS)"; \
	  for level in $$levels; do \
	    module=$${level%_b}; source=$(BUILD)/$$level; folder=$(HANDOFF)/$$revision/$$module; \
	    mkdir -p $$folder/constraints || exit 1; \
	    cp $$source/final.gds $$folder/$$module.gds && cp $$source/final.v $$folder/$$module.v \
	      && cp $$source/$$module.lef $$source/$${module}_slow.lib $$source/$${module}_typical.lib \
	            $$source/$${module}_fast.lib $$folder/ \
	      && cp constraints/$$module.func.sdc constraints/$$module.shift.sdc constraints/environment.sdc $$folder/constraints/ \
	      || exit 1; \
	    for corner in SS FF; do \
	      cp $(SIGNOFF_RUNS)/$$level/parasitics/$$corner.spef $$folder/$${module}_$$corner.spef || exit 1; \
	    done; \
	    $(PYTHON) scripts/signoff_summary.py $(SIGNOFF_RUNS)/$$level/report.json --level $$level \
	      > $$folder/signoff_summary.txt || exit 1; \
	    echo "$$folder: $$(ls $$folder | tr '\n' ' ')"; \
	  done; \
	done
	@cp $(PIN_OUT)/table.txt $(HANDOFF)/pin_comparison.txt && echo "$(HANDOFF)/pin_comparison.txt"

clean:
	rm -rf $(BUILD)/*
