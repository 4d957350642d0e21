# REVISIONS
# REVISION=B points the checks below at the late change, which lays out the bank and the top again
# as levels of their own (message_bank_b, hasp_fec_b) and reuses the cluster as signed off.
REVISION ?= A
ifeq ($(filter A B,$(REVISION)),)
$(error REVISION must be A or B, not '$(REVISION)')
endif
REVISION_SUFFIX := $(if $(filter B,$(REVISION)),_b)
REVISION_REUSED := lane_cluster
revision_level = $(if $(filter $(REVISION_REUSED),$(1)),$(1),$(1)$(REVISION_SUFFIX))

# FLAT TIMING AND SKEW ACROSS THE LEVELS
# Each level is read from its own sign-off run folder (its final netlist, extracted parasitics and
# report), so make signoff must have run every level first. Setting FLAT_TOP=lane_cluster times the
# cluster alone against its own sign-off. Levels are named by module, and each module's run is
# that of the revision.
FLAT_TOP    ?= hasp_fec
FLAT_OUT    ?= $(BUILD)/flat$(REVISION_SUFFIX)
FLAT_MODES  ?= func shift
FLAT_PATHS  ?= 20
FLAT_CPUS   ?= 14
FLAT_RUN_lane_cluster ?= $(BUILD)/signoff/$(call revision_level,lane_cluster)
FLAT_RUN_message_bank ?= $(BUILD)/signoff/$(call revision_level,message_bank)
FLAT_RUN_hasp_fec     ?= $(BUILD)/signoff/$(call revision_level,hasp_fec)
FLAT_LEVELS  = $(FLAT_TOP) $($(FLAT_TOP)_BLOCKS)
FLAT_RUNS    = $(foreach level,$(FLAT_LEVELS),$(level) $(FLAT_RUN_$(level)))

# The specification's budget for skew between port registers across levels (Clocking).
FLAT_SKEW_LIMIT ?= 30
# Every loaded net has parasitics once the partitions' nets are joined to the top's.
FLAT_UNANNOTATED_LIMIT ?= 0

# CELLS
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which leaves the
# registers behind it untimed in shift mode. The session reads copies of the sequential cells
# without the condition on that arc.
FLAT_SEQ = $(foreach corner,SS FF,$(foreach vt,$(KIT_VTS),$(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(FLAT_OUT)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	@test $$(wc -l < $<) -gt $$(wc -l < $@.tmp) || { echo "$<: no clock gate arc condition found"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

FLAT_MACRO_LIBS = $(foreach macro,$(sort $(foreach level,$(FLOW_LEVELS),$($(level)_MACROS))),$(KIT_LIB_DIR)/$(macro).lib)
flat_liberty = $(patsubst $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%,$(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_%,$(call KIT_LIBS,$(1))) \
    $(FLAT_MACRO_LIBS)

# SESSIONS
# One corner a session: setup at the slow corner and hold at the fast one, in each mode.
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(mode)_setup $(mode)_hold)
flat_corner_setup := SS
flat_corner_hold  := FF
flat_delay_setup  := max
flat_delay_hold   := min
flat_mode  = $(word 1,$(subst _, ,$(1)))
flat_check = $(word 2,$(subst _, ,$(1)))

# One session: $(1) is the mode and check (func_setup), $(2) the report folder, $(3) the level
# folders and $(4) any SDC read after the top's.
flat_session = FLAT_TOP=$(FLAT_TOP) FLAT_RUNS="$(3)" FLAT_MODE=$(call flat_mode,$(1)) \
    FLAT_CORNER=$(flat_corner_$(call flat_check,$(1))) FLAT_DELAY=$(flat_delay_$(call flat_check,$(1))) \
    FLAT_LIBERTY="$(call flat_liberty,$(flat_corner_$(call flat_check,$(1))))" \
    FLAT_SDC="constraints/$(FLAT_TOP).$(call flat_mode,$(1)).sdc $(4)" \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
    FLAT_PATHS=$(FLAT_PATHS) FLAT_PYTHON=$(PYTHON) FLAT_REPORTS=$(2) \
    /usr/bin/time -o $(2)/session.time -f "%e s, %M kB" taskset -c $(FLAT_CPUS) \
    sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(2)/session.log 2>&1

$(FLAT_OUT)/%/timing.verdict: scripts/flat_timing.tcl scripts/stitch_spef.py $(FLAT_SEQ) $(wildcard constraints/*.sdc) \
        $(wildcard $(foreach level,$(FLAT_LEVELS),$(FLAT_RUN_$(level))/report.json))
	@mkdir -p $(@D)
	@echo "[flat] $(FLAT_TOP) $*"
	@$(call flat_session,$*,$(@D),$(FLAT_RUNS)) || { grep -v '^Warning' $(@D)/session.log | tail -20; rm -f $@; exit 1; }

$(FLAT_OUT)/%/skew.verdict: $(FLAT_OUT)/%/timing.verdict
	@test -f $@

# A check passes only where every session's verdict is PASS.
define flat_judge
	@status=0; for session in $(FLAT_SESSIONS); do \
	  printf '%-12s %s\n' $$session "$$(cat $(FLAT_OUT)/$$session/$(1).verdict)"; \
	  grep -qx PASS $(FLAT_OUT)/$$session/$(1).verdict || status=1; \
	done; exit $$status
endef

.PHONY: flat-timing flat-skew flat-timing-fault flat-skew-fault
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/timing.verdict)
	$(call flat_judge,timing)

flat-skew: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/skew.verdict)
	$(call flat_judge,skew)

# PLANTED FAULTS
# Each check must fail on its own fault, for the reason given, in the functional setup session.
# The timing fault is the top's parasitics cut off halfway at a net boundary, as an extraction that
# stopped would leave them.
FLAT_FAULT_TIMING = $(FLAT_OUT)/fault_timing
FLAT_FAULT_RUNS   = $(foreach level,$(FLAT_LEVELS),$(level) $(if $(filter $(FLAT_TOP),$(level)),$(FLAT_FAULT_TIMING)/run,$(FLAT_RUN_$(level))))
flat-timing-fault: $(FLAT_SEQ)
	@rm -rf $(FLAT_FAULT_TIMING) && mkdir -p $(FLAT_FAULT_TIMING)/run/parasitics
	@ln -s $(abspath $(FLAT_RUN_$(FLAT_TOP)))/layout $(abspath $(FLAT_RUN_$(FLAT_TOP)))/report.json $(FLAT_FAULT_TIMING)/run/
	@spef=$(FLAT_RUN_$(FLAT_TOP))/parasitics/SS.spef; \
	  awk -v keep=$$(( $$(grep -c '^\*D_NET' $$spef) / 2 )) '/^\*D_NET/ && ++nets > keep { exit } { print }' \
	    $$spef > $(FLAT_FAULT_TIMING)/run/parasitics/SS.spef
	@echo "[flat] $(FLAT_TOP) func_setup with the top's parasitics cut off halfway"
	@-$(call flat_session,func_setup,$(FLAT_FAULT_TIMING),$(FLAT_FAULT_RUNS))
	@cat $(FLAT_FAULT_TIMING)/timing.verdict
	@grep -q 'loaded nets without full parasitics, over' $(FLAT_FAULT_TIMING)/timing.verdict \
	    && echo "flat-timing-fault: caught"

# The skew fault is one partition copy whose clock tree runs a quarter slower than its own
# sign-off saw, early and late.
FLAT_FAULT_SKEW     = $(FLAT_OUT)/fault_skew
FLAT_FAULT_INSTANCE ?= u_cluster_2
flat-skew-fault: $(FLAT_SEQ)
	@rm -rf $(FLAT_FAULT_SKEW) && mkdir -p $(FLAT_FAULT_SKEW)
	@printf 'set_timing_derate -early 1.25 -cell_delay [get_cells {%s/clkbuf*}]\nset_timing_derate -late 1.25 -cell_delay [get_cells {%s/clkbuf*}]\n' \
	    $(FLAT_FAULT_INSTANCE) $(FLAT_FAULT_INSTANCE) > $(FLAT_FAULT_SKEW)/slow_partition_clock.sdc
	@echo "[flat] $(FLAT_TOP) func_setup with the clock tree of $(FLAT_FAULT_INSTANCE) a quarter slower"
	@-$(call flat_session,func_setup,$(FLAT_FAULT_SKEW),$(FLAT_RUNS),$(FLAT_FAULT_SKEW)/slow_partition_clock.sdc)
	@cat $(FLAT_FAULT_SKEW)/skew.verdict
	@grep -q 'ps of skew' $(FLAT_FAULT_SKEW)/skew.verdict && echo "flat-skew-fault: caught"

# TOP IR DROP WITH THE BLOCKS' CURRENT SPREAD
# The sign-off command's IR check joins a macro's whole current at one node to a single point of
# each pin shape, so a partition's current enters the top's grid at its middle. This check draws
# each partition's and SRAM's power through every via on its pins instead, from the top's sign-off
# run (layout and power) and the assumed bumps, at the limit of the top's IR share.
IR_RUN      ?= $(BUILD)/signoff/$(call revision_level,hasp_fec)
IR_OUT      ?= $(BUILD)/ir_spread$(REVISION_SUFFIX)
IR_CPUS     ?= 4-6
IR_SOURCES  ?= signoff/$(call revision_level,hasp_fec).bumps.toml
# The power is computed at the typical corner, whose supply this is.
IR_SUPPLY   ?= 0.7
IR_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(foreach m,$(hasp_fec_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
    $(foreach b,$(hasp_fec_BLOCKS),$(BUILD)/$(call revision_level,$(b))/$(b).lef)
IR_BLOCKS    = $(foreach b,$(hasp_fec_BLOCKS),$(b) $(BUILD)/signoff/$(call revision_level,$(b))/report.json)

# One run: $(1) is the feed points and $(2) the report folder.
ir_spread = mkdir -p $(2) && IR_LEFS="$(IR_LEFS)" IR_DEF=$(IR_RUN)/layout/final.def \
    IR_POWER=$(IR_RUN)/power/instances.tsv IR_BLOCKS="$(IR_BLOCKS)" IR_LIMITS=signoff/hasp_fec.limits.toml \
    IR_SOURCES=$(1) IR_RC=$(SET_RC_TCL) IR_SUPPLY=$(IR_SUPPLY) IR_OUT=$(2) \
    taskset -c $(IR_CPUS) openroad -no_splash -threads 3 -exit scripts/ir_spread.tcl > $(2)/session.log 2>&1

# The assumed bumps on the revision's own M9 straps, none over its notch. The file is committed, and
# make signoff writes it again from the top's final DEF before the top's run.
.PHONY: ir-spread ir-spread-fault ir-bumps
ir-bumps:
	$(PYTHON_EXE) scripts/bump_sources.py --def $(BUILD)/$(call revision_level,hasp_fec)/final.def --pitch 43.2 --pad 16 \
	    --out $(IR_SOURCES)

ir-spread:
	@$(call ir_spread,$(IR_SOURCES),$(IR_OUT)); status=$$?; grep -E '^(PASS|FAIL)|IR SPREAD' $(IR_OUT)/session.log; exit $$status

# PLANTED FAULT
# Only the bumps within 100 um of the south edge feed the grid, so the top's own region lies
# hundreds of microns from its feed: the check must fail on the drop.
ir-spread-fault:
	@mkdir -p $(IR_OUT)/fault
	@awk -F', ' '/^  \["/ && $$3 + 0 >= 100 { next } { print }' $(IR_SOURCES) > $(IR_OUT)/fault/bumps.toml
	@-$(call ir_spread,$(IR_OUT)/fault/bumps.toml,$(IR_OUT)/fault)
	@grep -E '^(PASS|FAIL)|IR SPREAD' $(IR_OUT)/fault/session.log
	@grep -q '^FAIL drop/' $(IR_OUT)/fault/session.log && echo "ir-spread-fault: caught"

# PIN COMPARISON OF THE TWO REVISIONS
# Every pin of the top in revision A against revision B: kept edges exactly, the notch floor in
# order. The table goes into the hand-off.
PIN_A_DEF ?= $(BUILD)/hasp_fec/final.def
PIN_B_DEF ?= $(BUILD)/hasp_fec_b/final.def
PIN_OUT   ?= $(BUILD)/pin_compare

.PHONY: pin-compare pin-compare-fault
pin-compare:
	@mkdir -p $(PIN_OUT)
	@$(PYTHON) scripts/pin_compare.py --a $(PIN_A_DEF) --b $(PIN_B_DEF) --table $(PIN_OUT)/table.txt

# PLANTED FAULTS
# Each is a copy of revision B's DEF with one fault, and must fail for its own reason. The first
# moves one west pin by a single 0.048 um grid step.
PIN_FAULTS := west_moved notch_order layer_changed pin_missing unreadable
pin_fault_west_moved    := --move link_clk 0 0.048
pin_fault_notch_order   := --swap m_bits_tdata[3] m_bits_tdata[4]
pin_fault_layer_changed := --layer clk M3
pin_fault_pin_missing   := --drop scan_out[31]
pin_fault_unreadable    := --garble s_llr_tvalid
pin_caught_west_moved    := FAIL link_clk on the west edge moved
pin_caught_notch_order   := FAIL notch floor out of order at position
pin_caught_layer_changed := FAIL clk on the south edge changed layer
pin_caught_pin_missing   := FAIL scan_out[31] is in revision A only
pin_caught_unreadable    := PIN COMPARE FAIL: cannot read:

pin-compare-fault:
	@mkdir -p $(PIN_OUT)/fault
	@missed=0; \
	$(foreach fault,$(PIN_FAULTS),\
	$(PYTHON) scripts/pin_fault.py --def $(PIN_B_DEF) --out $(PIN_OUT)/fault/final.def $(pin_fault_$(fault)) > /dev/null || exit 1; \
	if $(PYTHON) scripts/pin_compare.py --a $(PIN_A_DEF) --b $(PIN_OUT)/fault/final.def > $(PIN_OUT)/fault/$(fault).txt; then \
	  echo "missed: $(fault) passed"; missed=1; \
	elif grep -qF '$(pin_caught_$(fault))' $(PIN_OUT)/fault/$(fault).txt; then \
	  echo "seen:   $(fault): $$(grep -m1 -F '$(pin_caught_$(fault))' $(PIN_OUT)/fault/$(fault).txt)"; \
	else echo "missed: $(fault) failed for another reason, see $(PIN_OUT)/fault/$(fault).txt"; missed=1; fi; ) \
	rm -f $(PIN_OUT)/fault/final.def; exit $$missed
