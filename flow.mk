BUILD ?= build
FLOW_LEVELS := lane_cluster message_bank hasp_fec
FLOW_STAGES := floorplan scan_swap global_place scan_stitch detail_place clock_tree global_route detail_route eco final

include tools/tools.mk

# KIT
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS      := L R SL
export TECH_LEF    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS   := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL  := $(PLATFORM_DIR)/setRC.tcl
export TAP_CELL    := TAPCELL_ASAP7_75t_R
KLAYOUT_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS           := $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LIBS = $(foreach vt,$(KIT_VTS),\
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export LIB_FILES := $(call KIT_LIBS,SS)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the scan flops and the
# larger clock gates are placed by the flow only. The smallest sizes crowd the pins of the rows.
export DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFL* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*

# LEVELS
lane_cluster_RTL    ?= $(wildcard rtl/cluster/*.v) $(wildcard rtl/common/*.v)
message_bank_RTL    ?= $(wildcard rtl/bank/*.v) $(wildcard rtl/common/*.v)
hasp_fec_RTL        ?= $(wildcard rtl/top/*.v) $(wildcard rtl/common/*.v) rtl/cluster/lane_cluster.v rtl/bank/message_bank.v
lane_cluster_MACROS := fakeram7_64x256 fakeram_256x64
message_bank_MACROS := fakeram_256x128 fakeram_256x64
hasp_fec_MACROS     := fakeram_256x64 fakeregfile_64x64
hasp_fec_BLOCKS     := lane_cluster message_bank

# REVISION B
# The late revision's bank and top are levels of their own, with folders of their own, built by the
# same scripts from the base revision's netlists; REVISION=b selects the tile's late figures. The
# clusters are reused as signed off, so the top reads them from the base build.
REVISION_B_LEVELS       := message_bank_b hasp_fec_b
message_bank_b_DESIGN   := message_bank
hasp_fec_b_DESIGN       := hasp_fec
message_bank_b_REVISION := b
hasp_fec_b_REVISION     := b
message_bank_b_RTL       = $(message_bank_RTL)
hasp_fec_b_RTL           = $(hasp_fec_RTL)
message_bank_b_MACROS   := $(message_bank_MACROS)
hasp_fec_b_MACROS       := $(hasp_fec_MACROS)
hasp_fec_b_BLOCKS       := $(hasp_fec_BLOCKS)
hasp_fec_b_BLOCK_LEVELS := lane_cluster message_bank_b

# A level's design, the levels whose builds give its blocks, and a block's views in its build.
level_design = $(or $($(1)_DESIGN),$(1))
level_blocks = $(or $($(1)_BLOCK_LEVELS),$($(1)_BLOCKS))
block_view   = $(BUILD)/$(1)/$(call level_design,$(1))$(2)

# Environment of one level's runs.
level_env = LEVEL=$(call level_design,$(1)) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(FLOW_THREADS) \
    SDC_FILE=constraints/$(call level_design,$(1)).func.sdc SHIFT_SDC_FILE=constraints/$(call level_design,$(1)).shift.sdc \
    OUT_DIR=$(BUILD)/$(1) $(if $($(1)_REVISION),REVISION=$($(1)_REVISION)) \
    RTL_FILES="$($(1)_RTL)" BLACKBOXES="$($(1)_BLOCKS)" \
    MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
    MACRO_LIB_FILES="$(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib)" \
    $(if $($(1)_BLOCKS),BLOCK_LEFS="$(foreach b,$(call level_blocks,$(1)),$(call block_view,$(b),.lef))" \
                         BLOCK_LIBS="$(foreach b,$(call level_blocks,$(1)),$(call block_view,$(b),_slow.lib))")

# One stage: its log is kept, and a failure shows the end of it. Stages behind the clock tree
# time the fast corner too, for hold.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@$(level_env) $(3) $(LAYOUT_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef
HOLD_CORNER = HOLD_LIB_FILES="$(call KIT_LIBS,FF)"

# One mode of the final timing, on wires extracted from the final layout.
define run_timing
	@echo "[$(1)] final timing, $(2) mode"
	@$(level_env) $(HOLD_CORNER) TIMING_MODE=$(2) TIMING_SDC=$(3) \
	    $(TIMING_RUN) flow/final_timing.tcl > $(BUILD)/$(1)/logs/final_timing_$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/final_timing_$(2).log; exit 1; }
endef

# One timing view of a partition, in a session with that corner's cells alone: with several
# corners loaded, the fast view would take the slow clock-to-output.
define run_view
	@echo "[$(1)] $(2) timing view"
	@$(level_env) ABSTRACT_STAGE=$($(1)_ABSTRACT_STAGE) VIEW_CORNER=$(2) LIB_FILES="$(call KIT_LIBS,$(3))" \
	    $(if $($(1)_BLOCKS),BLOCK_LIBS="$(foreach b,$(call level_blocks,$(1)),$(call block_view,$(b),_$(2).lib))") \
	    $(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }
endef

# A partition's views come from its routed database once it routes, and from placement before.
# The top's views for the chip come from its routed database.
lane_cluster_ABSTRACT_STAGE ?= 10_final
message_bank_ABSTRACT_STAGE ?= 10_final
hasp_fec_ABSTRACT_STAGE     ?= 10_final
message_bank_b_ABSTRACT_STAGE ?= $(message_bank_ABSTRACT_STAGE)
hasp_fec_b_ABSTRACT_STAGE     ?= $(hasp_fec_ABSTRACT_STAGE)

# STAMPS
# Stages depend on stamps of their scripts, which change only with the content, so that a file that
# is touched or checked out again restarts nothing.
STAMPS = $(BUILD)/stamps
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))
$(STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

define synth_rule
$$($(1)_DIR)/1_synth.v: $$(call stamps,$$($(1)_RTL) constraints/$(1).func.sdc constraints/environment.sdc tools/synth.tcl)
	@mkdir -p $$($(1)_DIR)/logs
	@echo "[$(1)] synthesis"
	@$$(call level_env,$(1)) $$(call SYNTH_RUN,$$($(1)_DIR)) > $$($(1)_DIR)/logs/synth.log 2>&1 \
	    || { tail -40 $$($(1)_DIR)/logs/synth.log; exit 1; }
endef

# Revision B takes the base revision's netlist, and keeps its scan chains in the base revision's
# order, since the frozen netlist check allows no rewired chain. Global placement sees the chains
# in that order.
define revision_rule
$$($(1)_DIR)/1_synth.v: $(BUILD)/$($(1)_DESIGN)/1_synth.v
	@mkdir -p $$($(1)_DIR)/logs
	@echo "[$(1)] netlist of $($(1)_DESIGN)"
	@cp $$< $$@

$$($(1)_DIR)/scan_order.txt: $(BUILD)/$($(1)_DESIGN)/5_scan_stitch.odb $$(call stamps,flow/base_revision.tcl)
	@mkdir -p $$($(1)_DIR)/logs
	@echo "[$(1)] scan order of $($(1)_DESIGN)"
	@$$(call level_env,$($(1)_DESIGN)) SCAN_ORDER=$$@ $(LAYOUT_RUN) flow/base_revision.tcl > $$($(1)_DIR)/logs/base_revision.log 2>&1 \
	    || { tail -40 $$($(1)_DIR)/logs/base_revision.log; exit 1; }
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_FLOW := flow/load.tcl flow/tile.tcl $(filter-out %/route_settings.tcl %/clock_tree.tcl,$(wildcard flow/$(call level_design,$(1))/*.tcl))
$(1)_ROUTE_FLOW := flow/route_settings.tcl $(wildcard flow/$(call level_design,$(1))/route_settings.tcl flow/$(call level_design,$(1))/clock_tree.tcl)

$(if $($(1)_DESIGN),$(call revision_rule,$(1)),$(call synth_rule,$(1)))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/1_synth.v \
        $$(call stamps,flow/floorplan.tcl flow/macro_procs.tcl flow/pin_procs.tcl flow/grid.tcl $$($(1)_FLOW)) \
        $(foreach b,$(call level_blocks,$(1)),$(call block_view,$(b),.lef))
	$$(call run_stage,$(1),floorplan)
$$($(1)_DIR)/3_scan_swap.odb: $$($(1)_DIR)/2_floorplan.odb $$(call stamps,flow/scan_swap.tcl)
	$$(call run_stage,$(1),scan_swap)
$$($(1)_DIR)/4_global_place.odb: $$($(1)_DIR)/3_scan_swap.odb $$(call stamps,flow/global_place.tcl) \
        $(if $($(1)_DESIGN),$$($(1)_DIR)/scan_order.txt $$(call stamps,flow/base_chains.tcl))
	$$(call run_stage,$(1),global_place,$(if $($(1)_DESIGN),SCAN_ORDER=$$($(1)_DIR)/scan_order.txt))
$$($(1)_DIR)/5_scan_stitch.odb: $$($(1)_DIR)/4_global_place.odb $$(call stamps,flow/scan_stitch.tcl) \
        $(if $($(1)_DESIGN),$$($(1)_DIR)/scan_order.txt)
	$$(call run_stage,$(1),scan_stitch,$(if $($(1)_DESIGN),SCAN_ORDER=$$($(1)_DIR)/scan_order.txt))
$$($(1)_DIR)/6_detail_place.odb: $$($(1)_DIR)/5_scan_stitch.odb $$(call stamps,flow/detail_place.tcl)
	$$(call run_stage,$(1),detail_place)
$$($(1)_DIR)/trial_route.odb: $$($(1)_DIR)/6_detail_place.odb $$(call stamps,flow/trial_route.tcl)
	$$(call run_stage,$(1),trial_route)

# From the clock tree on, the level's route settings count too.
$$($(1)_DIR)/7_clock_tree.odb: $$($(1)_DIR)/6_detail_place.odb \
        $$(call stamps,flow/clock_tree.tcl constraints/$(call level_design,$(1)).shift.sdc $$($(1)_ROUTE_FLOW))
	$$(call run_stage,$(1),clock_tree,$$(HOLD_CORNER))
$$($(1)_DIR)/8_global_route.odb: $$($(1)_DIR)/7_clock_tree.odb $$(call stamps,flow/global_route.tcl $$(wildcard $$(FLOW_HOOKS)/global_route.tcl))
	$$(call run_stage,$(1),global_route,$$(HOLD_CORNER))
$$($(1)_DIR)/9_detail_route.odb: $$($(1)_DIR)/8_global_route.odb \
        $$(call stamps,flow/detail_route.tcl $$(wildcard $$(FLOW_HOOKS)/routed_timing.tcl $$(FLOW_HOOKS)/detail_route.tcl $$(FLOW_HOOKS)/global_route.tcl))
	$$(call run_stage,$(1),detail_route,$$(HOLD_CORNER))
$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/9_detail_route.odb $$(call stamps,flow/eco.tcl)
	$$(call run_stage,$(1),eco,$$(HOLD_CORNER))
$$($(1)_DIR)/10_final.odb: $$($(1)_DIR)/9_eco.odb $$(call stamps,flow/final.tcl)
	$$(call run_stage,$(1),final,$$(HOLD_CORNER))
# The final timing reads the final DEF in sessions of its own, the functional one first, since it
# writes the SPEF that the shift session reads.
$$($(1)_DIR)/reports/10_final_timing.txt: $$($(1)_DIR)/10_final.odb \
        $$(call stamps,flow/final_timing.tcl flow/parasitics.tcl constraints/$(call level_design,$(1)).func.sdc \
            constraints/$(call level_design,$(1)).shift.sdc constraints/environment.sdc)
	$$(call run_timing,$(1),func,constraints/$(call level_design,$(1)).func.sdc)
	$$(call run_timing,$(1),shift,constraints/$(call level_design,$(1)).shift.sdc)
# The top takes the partitions' own GDS, and its input FIFO macros have no layout.
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/10_final.odb $$(call stamps,flow/merge_gds.py) \
        $(foreach b,$(call level_blocks,$(1)),$(BUILD)/$(b)/final.gds)
	@echo "[$(1)] GDS"
	@$$(PYTHON_EXE) flow/merge_gds.py --def $$($(1)_DIR)/final.def --tech $$(KLAYOUT_TECH) --out $$@ \
	    --lef $$(TECH_LEF) $$(CELL_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	          $(foreach b,$(call level_blocks,$(1)),$(call block_view,$(b),.lef)) \
	    --gds $$(CELL_GDS) \
	    $(if $($(1)_BLOCKS),--blocks $(foreach b,$(call level_blocks,$(1)),$(BUILD)/$(b)/final.gds) --allow-empty 'fake.*') \
	    > $$($(1)_DIR)/logs/merge_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/merge_gds.log; exit 1; }
$$($(1)_DIR)/$(call level_design,$(1)).lef: $$($(1)_DIR)/$$($(1)_ABSTRACT_STAGE).odb \
        $$(call stamps,flow/abstract.tcl constraints/$(call level_design,$(1)).func.sdc constraints/environment.sdc)
	$$(call run_stage,$(1),abstract,ABSTRACT_STAGE=$$($(1)_ABSTRACT_STAGE))
	$$(call run_view,$(1),typical,TT)
	$$(call run_view,$(1),fast,FF)

.PHONY: $(1)-synth $(1)-place $(1)-route $(1)-trial_route $(1)-checks $(addprefix $(1)-,$(FLOW_STAGES))
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-place: $$($(1)_DIR)/6_detail_place.odb
$(1)-route: $$($(1)_DIR)/final.gds $$($(1)_DIR)/reports/10_final_timing.txt
$(1)-trial_route: $$($(1)_DIR)/trial_route.odb
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-scan_swap: $$($(1)_DIR)/3_scan_swap.odb
$(1)-global_place: $$($(1)_DIR)/4_global_place.odb
$(1)-scan_stitch: $$($(1)_DIR)/5_scan_stitch.odb
$(1)-detail_place: $$($(1)_DIR)/6_detail_place.odb
$(1)-clock_tree: $$($(1)_DIR)/7_clock_tree.odb
$(1)-global_route: $$($(1)_DIR)/8_global_route.odb
$(1)-detail_route: $$($(1)_DIR)/9_detail_route.odb
$(1)-eco: $$($(1)_DIR)/9_eco.odb
$(1)-final: $$($(1)_DIR)/10_final.odb $$($(1)_DIR)/reports/10_final_timing.txt
$(1)-abstract: $$($(1)_DIR)/$(call level_design,$(1)).lef
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: flow flow-place
flow-place: $(foreach level,$(FLOW_LEVELS),$(level)-place)

# As far as each level goes today: the cluster routed with its views, the bank to its trial global
# route and placed views, the top to detailed placement on those views.
flow: lane_cluster-route lane_cluster-abstract message_bank-trial_route message_bank-abstract hasp_fec-place

# ASSUMED BUMPS
# The IR check's feed points at the bump sites that the specification assumes (Power), on the
# top's M9 straps in its final DEF. The file is committed; run this after the grid changes. It reads
# the DEF as it stands, so that it never restarts a level's build.
.PHONY: hasp_fec-bumps
hasp_fec-bumps: $(BUILD)/hasp_fec/final.def
	$(PYTHON_EXE) scripts/bump_sources.py --def $(BUILD)/hasp_fec/final.def --pitch 43.2 --pad 16 \
	    --out signoff/hasp_fec.bumps.toml

# Revision B's sites come from its own final DEF, since its notch reaches further south.
.PHONY: hasp_fec_b-bumps
hasp_fec_b-bumps: $(BUILD)/hasp_fec_b/final.def
	$(PYTHON_EXE) scripts/bump_sources.py --def $(BUILD)/hasp_fec_b/final.def --pitch 43.2 --pad 16 \
	    --out signoff/hasp_fec_b.bumps.toml

# PICTURES
# make LEVEL-picture STAGE=6_detail_place draws that stage's DEF with the open OpenROAD.
STAGE ?= 6_detail_place
PICTURE_RESOLUTION ?= 0.25
define picture_rule
.PHONY: $(1)-picture
$(1)-picture:
	@$$(call level_env,$(1)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/$$(STAGE).def \
	    PICTURE_PNG=$(BUILD)/$(1)/reports/$$(STAGE).png PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@echo "[$(1)] $(BUILD)/$(1)/reports/$$(STAGE).png"
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call picture_rule,$(level))))

# FLOORPLAN AND SCAN CHECKS
# make LEVEL-checks [CHECK_STAGE=...] holds a stage's database to the floorplan and scan targets.
CHECK_STAGE ?= 6_detail_place
define check_rule
.PHONY: $(1)-checks
$(1)-checks:
	@mkdir -p $(BUILD)/$(1)/reports
	@$$(call level_env,$(1)) CHECK_DB=$(BUILD)/$(1)/$$(CHECK_STAGE).odb CHECK_GUIDES=$(BUILD)/$(1)/trial_route.guide \
	    $(LAYOUT_RUN) scripts/floorplan_checks.tcl > $(BUILD)/$(1)/reports/checks.log 2>&1; \
	    status=$$$$?; grep -E '^(PASS|FAIL|CHECKS)|Error' $(BUILD)/$(1)/reports/checks.log; exit $$$$status
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call check_rule,$(level))))

# Each check is seen to fail on a database that breaks its rule: make LEVEL-check-faults.
CHECK_FAULTS := utilization slvt_share keepouts pin_sides macro_orientation routing_layers scan_chains
lane_cluster_FAULTS := $(CHECK_FAULTS)
message_bank_FAULTS := $(CHECK_FAULTS)
hasp_fec_FAULTS     := $(filter-out utilization,$(CHECK_FAULTS)) channels
message_bank_b_FAULTS := $(message_bank_FAULTS)
hasp_fec_b_FAULTS     := $(hasp_fec_FAULTS)
define fault_rule
.PHONY: $(1)-check-faults
$(1)-check-faults:
	@mkdir -p $(BUILD)/$(1)/faults
	@missed=0; for fault in $($(1)_FAULTS); do \
	    $$(call level_env,$(1)) CHECK_DB=$(BUILD)/$(1)/$$(CHECK_STAGE).odb CHECK_FAULT=$$$$fault \
	        FAULT_DB=$(BUILD)/$(1)/faults/$$$$fault.odb \
	        $(LAYOUT_RUN) scripts/floorplan_check_faults.tcl > $(BUILD)/$(1)/faults/$$$$fault.make.log 2>&1 \
	        || { echo "could not make the fault $$$$fault"; missed=1; continue; }; \
	    $$(call level_env,$(1)) CHECK_DB=$(BUILD)/$(1)/faults/$$$$fault.odb \
	        $(LAYOUT_RUN) scripts/floorplan_checks.tcl > $(BUILD)/$(1)/faults/$$$$fault.log 2>&1; \
	    if grep -q "^FAIL $$$$fault " $(BUILD)/$(1)/faults/$$$$fault.log; then \
	        echo "seen:   $$$$(grep "^FAIL $$$$fault " $(BUILD)/$(1)/faults/$$$$fault.log)"; \
	    else echo "missed: $$$$fault"; missed=1; fi; \
	done; exit $$$$missed
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call fault_rule,$(level))))

# CONGESTION MAP
# make LEVEL-congestion draws the trial global route's congestion report over the placed DEF.
define congestion_rule
.PHONY: $(1)-congestion
$(1)-congestion: $(BUILD)/$(1)/trial_route.odb
	@python3 scripts/congestion_map.py --def $(BUILD)/$(1)/6_detail_place.def \
	    --report $(BUILD)/$(1)/reports/congestion.rpt \
	    --lef $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	    --out $(BUILD)/$(1)/reports/congestion.png
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call congestion_rule,$(level))))

# make LEVEL-cuts tables the horizontal tracks left over and over capacity on each vertical cut of
# the trial global route, in the bands and the macro row (ROUTE_DB=... for another stage's route).
ROUTE_DB ?= trial_route
define cuts_rule
.PHONY: $(1)-cuts
$(1)-cuts: $(BUILD)/$(1)/$$(ROUTE_DB).odb
	@mkdir -p $(BUILD)/$(1)/reports
	@$$(call level_env,$(1)) CUTS_DB=$(BUILD)/$(1)/$$(ROUTE_DB).odb CUTS_REPORT=$(BUILD)/$(1)/reports/$$(ROUTE_DB).cuts.txt \
	    $(LAYOUT_RUN) scripts/route_cuts.tcl > $(BUILD)/$(1)/logs/cuts.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/cuts.log; exit 1; }
	@grep '^CUTS' $(BUILD)/$(1)/logs/cuts.log
	@echo "[$(1)] $(BUILD)/$(1)/reports/$$(ROUTE_DB).cuts.txt"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call cuts_rule,$(level))))

# AGGREGATES
.PHONY: flow-checks flow-check-faults flow-early
flow-checks: $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level)-checks)
flow-check-faults: $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level)-check-faults)

# The sign-off command's early run on each placed level.
flow-early:
	@for level in $(FLOW_LEVELS) $(REVISION_B_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(BUILD)/$$level/$(CHECK_STAGE).def || exit 1; \
	done
