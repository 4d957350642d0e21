ifndef EQCHECK_MK
EQCHECK_MK := 1

# SETTINGS
EQCHECK_TOOL    ?= eqcheck
REFERENCE_TOOL  ?= gatesyn
EQCHECK_WALL_S  ?= 300
EQCHECK_THREADS ?= $(FLOW_THREADS)
EQCHECK_CPUS    ?= $(FLOW_CPUS)

# The search for the planted difference took up to 4 minutes in the cluster.
EQCHECK_FAULT_WALL_S ?= 1200

# STAGE
# Each level is compared at its last netlist: a partition at the stage its views come from (the
# routed database once it routes), any other level at detailed placement unless LEVEL_EQCHECK_STAGE
# names another. EQCHECK_STAGE given on the command line takes every level to that stage.
EQCHECK_STAGE ?=
eqcheck_stage = $(or $(EQCHECK_STAGE),$($(1)_EQCHECK_STAGE),$($(1)_ABSTRACT_STAGE),6_detail_place)

# FUNCTIONAL MODE
# scan_en and test_mode are low in functional operation. The scan swap joins SE of every clock gate
# that synthesis inferred to test_mode | scan_en, so with test_mode high the netlist clocks
# registers that the RTL holds, and the two are compared with both inputs low.
EQCHECK_CONSTANTS := {scan_en: 0, test_mode: 0}

lane_cluster_CLOCKS := clk
message_bank_CLOCKS := clk
hasp_fec_CLOCKS     := clk link_clk

# Job keys of a level beyond the common ones. With two clocks the pulse rule cannot hold, so
# crossings and glitches are left to the sign-off command's crossing check.
lane_cluster_EQCHECK_KEYS :=
message_bank_EQCHECK_KEYS :=
hasp_fec_EQCHECK_KEYS     := control_rule: off

eqcheck_libs = $(LIB_FILES) $(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib)
yaml_list = [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(foreach item,$(1),'$(item)'))]
eqcheck_empty :=
eqcheck_space := $(eqcheck_empty) $(eqcheck_empty)
eqcheck_comma := ,

define eqcheck_rules
$(1)_EQ := $(BUILD)/$(1)/eqcheck
$(1)_EQ_STAGE := $(call eqcheck_stage,$(1))

# NETLIST
# The full netlist goes beside the database. The compared copy has no scan outputs, which the RTL
# ties low, and lies one folder below the check's own, where the checker wants its inputs.
$$($(1)_EQ)/in/netlist.v: $(BUILD)/$(1)/$$($(1)_EQ_STAGE).odb $$($(1)_EQ)/stage tools/eqcheck/write_netlist.tcl
	@mkdir -p $$($(1)_EQ)/in
	@echo "[$(1)] netlist of $$($(1)_EQ_STAGE)"
	@NETLIST_DB=$(BUILD)/$(1)/$$($(1)_EQ_STAGE).odb NETLIST_OUT=$(BUILD)/$(1)/$$($(1)_EQ_STAGE).v \
	    NETLIST_COMPARED=$$@ $(LAYOUT_RUN) tools/eqcheck/write_netlist.tcl > $$($(1)_EQ)/netlist.log 2>&1 \
	    || { tail -20 $$($(1)_EQ)/netlist.log; exit 1; }

# The file stage names the stage of the compared netlist and changes only with it, so that a check
# of another stage writes its netlist anew even where the database is older.
$$($(1)_EQ)/stage: FORCE
	@mkdir -p $$(@D)
	@echo $$($(1)_EQ_STAGE) | cmp -s - $$@ || echo $$($(1)_EQ_STAGE) > $$@

# REFERENCE
# The top's partitions are black boxes here, compared at their pins.
$$($(1)_EQ)/in/reference.v: $$($(1)_RTL)
	@mkdir -p $$($(1)_EQ)/in
	@echo "[$(1)] reference"
	@$(REFERENCE_TOOL) ref --top $(call level_design,$(1)) $$(addprefix --lib ,$$(call eqcheck_libs,$(1))) \
	    $(addprefix --blackbox ,$($(1)_BLOCKS)) --remove-port scan_out \
	    --findings $$($(1)_EQ)/in/findings.txt -o $$@ $$($(1)_RTL) > $$($(1)_EQ)/reference.log 2>&1 \
	    || { tail -20 $$($(1)_EQ)/reference.log; exit 1; }

# HINTS
# The inner stages of synthesis guide the search; the checker refuses a symbolic link, so they are copied.
# A later revision has the base revision's netlist, and its stages.
$$($(1)_EQ)/in/stages/hints.lec: $(BUILD)/$(call level_design,$(1))/1_synth.v
	@rm -rf $$($(1)_EQ)/in/stages
	@mkdir -p $$($(1)_EQ)/in
	@cp -r $(BUILD)/$(call level_design,$(1))/stages $$($(1)_EQ)/in/stages

# JOB
# An x of the RTL (a read past the end of a table, say) lets the netlist take any value there, as
# the findings list them.
$$($(1)_EQ)/job.yaml: $$($(1)_EQ)/in/reference.v tools/eqcheck.mk
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(call level_design,$(1))'"; \
	   echo "verilog_design2_top: '$(call level_design,$(1))'"; \
	   echo "liberty_files: $$(call yaml_list,$$(call eqcheck_libs,$(1)))"; \
	   echo "mode: replace"; \
	   if grep -qE '^(x|undriven|full_case|parallel_case) ' $$($(1)_EQ)/in/findings.txt; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: $$(call yaml_list,$($(call level_design,$(1))_CLOCKS))"; \
	   echo "constants: $(EQCHECK_CONSTANTS)"; \
	   echo "hints: ['in/stages']"; \
	   $(if $($(call level_design,$(1))_EQCHECK_KEYS),echo "$($(call level_design,$(1))_EQCHECK_KEYS)";) \
	   echo "threads: $(EQCHECK_THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $$@

# CHECK
# Only a proof passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or job.
.PHONY: $(1)-equivalence
$(1)-equivalence: $$($(1)_EQ)/in/netlist.v $$($(1)_EQ)/in/reference.v $$($(1)_EQ)/in/stages/hints.lec $$($(1)_EQ)/job.yaml
	@echo "[$(1)] equivalence of $$($(1)_EQ_STAGE) with the RTL"
	@cd $$$$(realpath $$($(1)_EQ)) && taskset -c $(EQCHECK_CPUS) $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; grep -h 'Verdict' run.log | tail -1; \
	    if [ $$$$status -ne 0 ]; then echo "[$(1)] equivalence FAILED (exit $$$$status), see $$($(1)_EQ)/eqcheck.log"; exit 1; fi
	@echo "[$(1)] equivalence PASSED"

# BROKEN NETLIST
# make LEVEL-equivalence-fault turns the first plain AND2x2 of the compared netlist into an OR2x2 and
# passes only when the checker finds the difference (exit 1). The level's own check has to pass
# first, since a difference that the unchanged netlist already shows would pass here too.
.PHONY: $(1)-equivalence-fault
$(1)-equivalence-fault: $(1)-equivalence
	@rm -rf $$($(1)_EQ)/fault
	@mkdir -p $$($(1)_EQ)/fault
	@cp -r $$($(1)_EQ)/in $$($(1)_EQ)/fault/in
	@awk '!done && /^ *AND2x2_ASAP7_75t_(R|L|SL) / && !/scan_out_gate/ { print "changed:", $$$$2 > "/dev/stderr"; sub(/AND2x2/, "OR2x2"); done = 1 } 1' \
	    $$($(1)_EQ)/in/netlist.v > $$($(1)_EQ)/fault/in/netlist.v
	@cmp -s $$($(1)_EQ)/in/netlist.v $$($(1)_EQ)/fault/in/netlist.v && { echo "[$(1)] no gate to change"; exit 1; } || true
	@sed 's/^budget_wall_s: .*/budget_wall_s: $(EQCHECK_FAULT_WALL_S)/' $$($(1)_EQ)/job.yaml > $$($(1)_EQ)/fault/job.yaml
	@cd $$$$(realpath $$($(1)_EQ)/fault) && taskset -c $(EQCHECK_CPUS) $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; grep -h 'Verdict' run.log | tail -1; \
	    if [ $$$$status -ne 1 ]; then echo "[$(1)] the changed gate was not found (exit $$$$status)"; exit 1; fi
	@echo "[$(1)] the changed gate was found"
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call eqcheck_rules,$(level))))

FORCE:

.PHONY: flow-equivalence
flow-equivalence: $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level)-equivalence)

endif
