ifndef SIM_MK
SIM_MK := 1

# SETTINGS
SIMULATOR       ?= poppy
SIM_CPUS        ?= $(firstword $(subst -, ,$(subst $(sim_comma), ,$(FLOW_CPUS))))
KIT_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL   := $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL          = $(wildcard rtl/common/*.v rtl/cluster/*.v rtl/bank/*.v rtl/top/*.v)
SIM_MACROS       = $(wildcard models/macros/*.v)
sim_comma := ,

# FOUR-STATE RUN
# The bench's short run on the RTL from an unknown start: tests/fourstate/fourstate_monitor.sv
# fails it when a control signal is unknown at a clk edge after the core reset, and the run
# must still end in BENCH PASS. The kit's model serves the RTL's clock gate cell.
FOURSTATE_TEST ?= packets
FOURSTATE_DIR   = $(BUILD)/fourstate

define fourstate_run
	@mkdir -p $(1)
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top hasp_fec_tb --top fourstate_monitor -nospecify -Itb \
	    tb/hasp_fec_tb.sv tests/fourstate/fourstate_monitor.sv $(2) $(SIM_MACROS) $(KIT_SEQ_MODEL) \
	    +test=$(FOURSTATE_TEST) $(3) > $(1)/run.log 2>&1; echo $$? > $(1)/status
	@grep -E '^(FOURSTATE|BENCH) ' $(1)/run.log || echo "no result line in $(1)/run.log"
endef

define fourstate_judge
	@test "$$(cat $(1)/status)" = 0 && grep -q '^FOURSTATE PASS' $(1)/run.log \
	    && grep -q '^BENCH PASS' $(1)/run.log \
	    || { grep -m 20 'FOURSTATE: \|ERROR' $(1)/run.log; echo "$(2) FAILED, see $(1)/run.log"; exit 1; }
endef

.PHONY: fourstate fourstate-functional fourstate-test-mode fourstate-fault
fourstate: fourstate-functional fourstate-test-mode

fourstate-functional:
	$(call fourstate_run,$(FOURSTATE_DIR),$(SIM_RTL))
	$(call fourstate_judge,$(FOURSTATE_DIR),fourstate)

# The same run after both pins are pulsed for four clk edges with test_mode high, far shorter than the
# synchronizers and the core reset handshake. The monitor also requires the partitions' reset ports to
# follow rst_n and s_llr_tready to fall with link_rst_n while test_mode is high.
fourstate-test-mode:
	$(call fourstate_run,$(FOURSTATE_DIR)/test_mode,$(SIM_RTL),+reset_in_test_mode)
	$(call fourstate_judge,$(FOURSTATE_DIR)/test_mode,fourstate in test mode)

# A scratch copy of the cluster without the reset of stat_row_valid must be caught.
fourstate-fault:
	@mkdir -p $(FOURSTATE_DIR)/fault
	@sed '/if (!reset_port_n) begin/,/end else begin/{/^    stat_row_valid <= 1.b0;$$/d}' \
	    rtl/cluster/lane_cluster.v > $(FOURSTATE_DIR)/fault/lane_cluster.v
	@! cmp -s rtl/cluster/lane_cluster.v $(FOURSTATE_DIR)/fault/lane_cluster.v || { echo "no reset line to remove"; exit 1; }
	$(call fourstate_run,$(FOURSTATE_DIR)/fault,$(filter-out rtl/cluster/lane_cluster.v,$(SIM_RTL)) $(FOURSTATE_DIR)/fault/lane_cluster.v)
	@grep -q 'FOURSTATE: u_cluster_0.stat_row_valid is' $(FOURSTATE_DIR)/fault/run.log \
	    && echo "the unreset stat_row_valid was found" \
	    || { echo "the unreset stat_row_valid was missed, see $(FOURSTATE_DIR)/fault/run.log"; exit 1; }

# TRELLIS MONITOR
# The bench's trellis cases on the RTL with tests/trellis/trellis_monitor.sv, which asserts the
# half-iteration turnaround, the unloaded check rows, the tail word's edge and the survivor macro
# reuse at the partition ports, and the bank's result queue beside unload reads and the clusters'
# Viterbi word queues inside them. Each run must end in
# BENCH PASS and TRELLIS PASS. The overlap runs must also show results written beside an unload.
# The core reset sweep holds the unload from its first beat, so the later block stays at the hold of its
# sub-block 0 and writes nothing. It must show core resets while that block runs beside the unload.
TRELLIS_DIR      = $(BUILD)/trellis
TRELLIS_TESTS   ?= trellis_overlap trellis_modes trellis_drop trellis_survivor trellis_reset_core trellis_reset_link \
                   trellis_sizes trellis_unequal trellis_drop_modes trellis_groups \
                   viterbi_n10_w1 viterbi_n137_w42 viterbi_n66_w2_third viterbi_short_words viterbi_same_settings \
                   turbo_tail_weak turbo_tail_bursts turbo_unload_short turbo_unload_long
TRELLIS_OVERLAP := trellis_overlap trellis_drop trellis_reset_link trellis_unequal trellis_drop_modes
TRELLIS_OVERLAP_RESETS := trellis_reset_core

.PHONY: trellis-monitor
trellis-monitor:
	@mkdir -p $(TRELLIS_DIR)
	@failed=0; for test in $(TRELLIS_TESTS); do \
	    case " $(TRELLIS_OVERLAP) " in *" $$test "*) overlap=+trellis_overlap_expected ;; *) overlap= ;; esac; \
	    case " $(TRELLIS_OVERLAP_RESETS) " in *" $$test "*) overlap=+trellis_overlap_resets_expected ;; esac; \
	    taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top hasp_fec_tb --top trellis_monitor -nospecify -Itb \
	        tb/hasp_fec_tb.sv tests/trellis/trellis_monitor.sv $(SIM_RTL) $(SIM_MACROS) $(KIT_SEQ_MODEL) \
	        +test=$$test +seed=1 $$overlap > $(TRELLIS_DIR)/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS' $(TRELLIS_DIR)/$$test.log && grep -q '^TRELLIS PASS' $(TRELLIS_DIR)/$$test.log; then \
	        echo "$$test: pass"; \
	    else echo "$$test: FAILED, see $(TRELLIS_DIR)/$$test.log"; grep -m 3 'TRELLIS: \|BENCH FAIL' $(TRELLIS_DIR)/$$test.log; failed=1; fi; \
	done; exit $$failed

# SCAN SHIFT
# tests/scan/scan_flush_tb.sv shifts through every chain of the stitched netlist in test mode. The
# kit has cell models for RVT only, so a copy is made for each threshold under its cell names.
SCAN_STAGE   ?= 5_scan_stitch
SCAN_CELLS    = $(BUILD)/scan_cells
SCAN_KINDS   := SIMPLE AO OA INVBUF SEQ
lane_cluster_SCAN_CHAINS := 6
message_bank_SCAN_CHAINS := 6
hasp_fec_SCAN_CHAINS     := 32
hasp_fec_SCAN_DEFINES    := -DSCAN_LINK_CLOCK
lane_cluster_SCAN_FAULT  := 1
message_bank_SCAN_FAULT  := 1
hasp_fec_SCAN_FAULT      := 31
lane_cluster_SCAN_OWN    := 0 1 2 3 4 5
message_bank_SCAN_OWN    := 0 1 2 3 4 5
hasp_fec_SCAN_OWN        := 30 31

# The top's run holds the partitions' netlists too, so that all 32 chains are shifted from its
# ports. Each partition's chains take the top's indices from its first one.
hasp_fec_SCAN_PARTS := lane_cluster:0 lane_cluster:6 lane_cluster:12 lane_cluster:18 message_bank:24
hasp_fec_b_SCAN_PARTS := lane_cluster:0 lane_cluster:6 lane_cluster:12 lane_cluster:18 message_bank_b:24
scan_part_level = $(firstword $(subst :, ,$(1)))
scan_part_first = $(lastword $(subst :, ,$(1)))

$(SCAN_CELLS)/models.f:
	@mkdir -p $(SCAN_CELLS)
	@for kind in $(SCAN_KINDS); do for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS)/asap7sc7p5t_$${kind}_RVT_TT_*.v > $(SCAN_CELLS)/$${kind}_$$vt.v \
	    && echo $(SCAN_CELLS)/$${kind}_$$vt.v; done; done > $@

# RESET VALUES OF THE RTL
# gatesyn elab --x-through writes the RTL as one module in which an unknown condition gives an unknown
# result, as gates do. scripts/scan_reset.py makes a bench of two copies of it, from an unknown state, one
# with the pin pulsed as in the scan bench and one with it held high, and poppy runs it. Only test_mode,
# scan_en and the other reset pin are tied, so the values hold for any data at the ports. A register bit
# that ends known and unlike the held copy is one that the reset must set. The top's copy holds the
# partitions' RTL too.
SCAN_RESET_EDGES  := 2
SCAN_RESET_DIR     = $(BUILD)/$(1)/scanreset
SCAN_RESET_LIBS    = $(LIB_FILES) $(foreach macro,$(sort $(foreach level,$(FLOW_LEVELS),$($(level)_MACROS))),$(KIT_LIB_DIR)/$(macro).lib)
lane_cluster_SCAN_RESET_PINS := rst_n
message_bank_SCAN_RESET_PINS := rst_n
hasp_fec_SCAN_RESET_PINS     := rst_n link_rst_n
lane_cluster_SCAN_RESET_CLOCKS := clk
message_bank_SCAN_RESET_CLOCKS := clk
hasp_fec_SCAN_RESET_CLOCKS     := clk link_clk
SCAN_RESET_TIES    := test_mode=1 scan_en=0

define scan_reset_pin_rules
$(call SCAN_RESET_DIR,$(1))/bench_$(2).sv: $(call SCAN_RESET_DIR,$(1))/elaborated.sv scripts/scan_reset.py
	@$(PYTHON) scripts/scan_reset.py bench --elaborated $$< --pin $(2) $(addprefix --clock ,$($(1)_SCAN_RESET_CLOCKS)) \
	    $(addprefix --tie ,$(SCAN_RESET_TIES) $(addsuffix =1,$(filter-out $(2),$($(1)_SCAN_RESET_PINS)))) \
	    --edges $(SCAN_RESET_EDGES) -o $$@

$(call SCAN_RESET_DIR,$(1))/values_$(2).txt: $(call SCAN_RESET_DIR,$(1))/bench_$(2).sv
	@echo "[$(1)] RTL reset values with $(2) low in test mode"
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top reset_values_tb -nospecify $$< $(call SCAN_RESET_DIR,$(1))/elaborated.sv \
	    $(SIM_MACROS) $(KIT_SEQ_MODEL) +values=$$@.part > $(call SCAN_RESET_DIR,$(1))/values_$(2).log 2>&1 \
	    && grep -q '^RESET VALUES' $(call SCAN_RESET_DIR,$(1))/values_$(2).log \
	    || { tail -20 $(call SCAN_RESET_DIR,$(1))/values_$(2).log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
endef

define scan_reset_rules
$(call SCAN_RESET_DIR,$(1))/elaborated.sv: $(SIM_RTL)
	@mkdir -p $$(@D)
	@taskset -c $(SIM_CPUS) $(SYNTHESIS_TOOL) elab --top $(1) --x-through --names $$(addprefix --lib ,$(SCAN_RESET_LIBS)) \
	    -o $$@ $(SIM_RTL) > $(call SCAN_RESET_DIR,$(1))/elaborated.log 2>&1 \
	    || { tail -20 $(call SCAN_RESET_DIR,$(1))/elaborated.log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_reset_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach pin,$($(level)_SCAN_RESET_PINS),$(eval $(call scan_reset_pin_rules,$(level),$(pin)))))

define scanflush_rules
$(1)_SCAN := $(BUILD)/$(1)/scanflush

$$($(1)_SCAN)/netlist.v: $(BUILD)/$(1)/$(SCAN_STAGE).odb tools/eqcheck/write_netlist.tcl
	@mkdir -p $$($(1)_SCAN)
	@NETLIST_DB=$(BUILD)/$(1)/$(SCAN_STAGE).odb NETLIST_OUT=$$@ \
	    $(LAYOUT_RUN) tools/eqcheck/write_netlist.tcl > $$($(1)_SCAN)/netlist.log 2>&1 \
	    || { tail -20 $$($(1)_SCAN)/netlist.log; exit 1; }

$$($(1)_SCAN)/chains.txt: $(BUILD)/$(1)/reports/scan_chains.txt \
        $(foreach part,$($(1)_SCAN_PARTS),$(BUILD)/$(call scan_part_level,$(part))/reports/scan_chains.txt)
	@mkdir -p $$($(1)_SCAN)
	@grep '^chain' $(BUILD)/$(1)/reports/scan_chains.txt > $$@
	@$(foreach part,$($(1)_SCAN_PARTS),awk -v first=$(call scan_part_first,$(part)) \
	    '/^chain/ { printf "chain %2d  %-10s %5d flops\n", $$$$2 + first, $$$$3, $$$$4 }' \
	    $(BUILD)/$(call scan_part_level,$(part))/reports/scan_chains.txt >> $$@;)

.PHONY: $(1)-scanflush
$(1)-scanflush: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt $(SCAN_CELLS)/models.f \
        $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v)
	@echo "[$(1)] scan shift through $$$$(grep -c '^chain' $$($(1)_SCAN)/chains.txt) chains of $(SCAN_STAGE)"
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top scan_flush_tb -nospecify \
	    -DSCAN_CHAINS=$($(call level_design,$(1))_SCAN_CHAINS) -DSCAN_DUT=$(call level_design,$(1)) $($(call level_design,$(1))_SCAN_DEFINES) \
	    tests/scan/scan_flush_tb.sv $$($(1)_SCAN)/netlist.v \
	    $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v) \
	    -f $(SCAN_CELLS)/models.f $(SIM_MACROS) +chains=$$($(1)_SCAN)/chains.txt \
	    $$(SCAN_PLUSARGS) > $$($(1)_SCAN)/run.log 2>&1; \
	    status=$$$$?; grep -E '^SCAN (chain|PASS|FAIL)' $$($(1)_SCAN)/run.log; \
	    if [ $$$$status -ne 0 ] || ! grep -q '^SCAN PASS' $$($(1)_SCAN)/run.log; then \
	        grep -m 10 'SCAN: \|ERROR\|rror:' $$($(1)_SCAN)/run.log; \
	        echo "[$(1)] scan shift FAILED, see $$($(1)_SCAN)/run.log"; exit 1; fi

# RESETS IN TEST MODE
# make LEVEL-scanreset pulses each reset pin in test mode between two shifts, on the same netlist and
# chains, and passes only when every flop that the RTL's reset sets takes its reset value from every load
# and the chains still shift. scripts/scan_reset.py traces the chains of the netlist and finds each flop's
# register in synthesis's record; a partition's values serve its chains at the top.
$$($(1)_SCAN)/reset_expected.txt: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt scripts/scan_reset.py \
        $(BUILD)/$(call level_design,$(1))/1_synth.registers.tsv \
        $(foreach pin,$($(call level_design,$(1))_SCAN_RESET_PINS),$(call SCAN_RESET_DIR,$(call level_design,$(1)))/values_$(pin).txt) \
        $(foreach part,$($(1)_SCAN_PARTS),$(BUILD)/$(call scan_part_level,$(part))/scanflush/reset_expected.txt)
	@$(PYTHON) scripts/scan_reset.py expect \
	    $(foreach pin,$($(call level_design,$(1))_SCAN_RESET_PINS),--values $(pin)=$(call SCAN_RESET_DIR,$(call level_design,$(1)))/values_$(pin).txt) \
	    --registers $(BUILD)/$(call level_design,$(1))/1_synth.registers.tsv --chains $$($(1)_SCAN)/chains.txt \
	    --netlist $$($(1)_SCAN)/netlist.v $(addprefix --own ,$($(call level_design,$(1))_SCAN_OWN)) \
	    $(foreach part,$($(1)_SCAN_PARTS),--part $(BUILD)/$(call scan_part_level,$(part))/scanflush/reset_expected.txt:$(call scan_part_first,$(part))) \
	    --edges $(SCAN_RESET_EDGES) --names $$($(1)_SCAN)/reset_names.txt -o $$@

.PHONY: $(1)-scanreset
$(1)-scanreset: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt $$($(1)_SCAN)/reset_expected.txt $(SCAN_CELLS)/models.f \
        $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v)
	@echo "[$(1)] reset pulses in test mode through $$$$(grep -c '^chain' $$($(1)_SCAN)/chains.txt) chains of $(SCAN_STAGE)"
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top scan_flush_tb -nospecify \
	    -DSCAN_CHAINS=$($(call level_design,$(1))_SCAN_CHAINS) -DSCAN_DUT=$(call level_design,$(1)) $($(call level_design,$(1))_SCAN_DEFINES) \
	    tests/scan/scan_flush_tb.sv $$($(1)_SCAN)/netlist.v \
	    $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v) \
	    -f $(SCAN_CELLS)/models.f $(SIM_MACROS) +chains=$$($(1)_SCAN)/chains.txt +reset_pulses \
	    +reset_expected=$$($(1)_SCAN)/reset_expected.txt $$(SCAN_PLUSARGS) > $$($(1)_SCAN)/reset.log 2>&1; \
	    status=$$$$?; grep -E '^SCAN (chain|reset|resets|PASS|FAIL)' $$($(1)_SCAN)/reset.log; \
	    if [ $$$$status -ne 0 ] || ! grep -q '^SCAN PASS' $$($(1)_SCAN)/reset.log; then \
	        grep -m 10 'SCAN: \|ERROR\|rror:' $$($(1)_SCAN)/reset.log; \
	        echo "[$(1)] reset pulses in test mode FAILED, see $$($(1)_SCAN)/reset.log"; exit 1; fi

# CUT RESET
# make LEVEL-scanreset-fault cuts the reset of one flop in a copy of the netlist, the first that the
# RTL's rst_n sets whose D gate takes a reset register's output and otherwise only flops without a
# reset, and passes only when the bench reports that flop. The level must have passed make
# LEVEL-scanreset first. At the top the flop lies in the top's own chain.
.PHONY: $(1)-scanreset-fault
$(1)-scanreset-fault: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt $$($(1)_SCAN)/reset_expected.txt $(SCAN_CELLS)/models.f \
        $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v)
	@grep -q '^SCAN PASS' $$($(1)_SCAN)/reset.log 2>/dev/null \
	    || { echo "[$(1)] the level has not passed make $(1)-scanreset, so a cut reset in it proves nothing"; exit 1; }
	@mkdir -p $$($(1)_SCAN)/reset_fault
	@$(PYTHON) scripts/scan_reset.py fault --netlist $$($(1)_SCAN)/netlist.v --pin rst_n \
	    --values $(call SCAN_RESET_DIR,$(call level_design,$(1)))/values_rst_n.txt \
	    --registers $(BUILD)/$(call level_design,$(1))/1_synth.registers.tsv --names $$($(1)_SCAN)/reset_names.txt \
	    -o $$($(1)_SCAN)/reset_fault/netlist.v > $$($(1)_SCAN)/reset_fault/cut.txt \
	    || { cat $$($(1)_SCAN)/reset_fault/cut.txt; exit 1; }
	@cat $$($(1)_SCAN)/reset_fault/cut.txt
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top scan_flush_tb -nospecify \
	    -DSCAN_CHAINS=$($(call level_design,$(1))_SCAN_CHAINS) -DSCAN_DUT=$(call level_design,$(1)) $($(call level_design,$(1))_SCAN_DEFINES) \
	    tests/scan/scan_flush_tb.sv $$($(1)_SCAN)/reset_fault/netlist.v \
	    $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v) \
	    -f $(SCAN_CELLS)/models.f $(SIM_MACROS) +chains=$$($(1)_SCAN)/chains.txt +reset_pulses \
	    +reset_expected=$$($(1)_SCAN)/reset_expected.txt > $$($(1)_SCAN)/reset_fault/run.log 2>&1; \
	    flop=$$$$(sed -n 's/^chain \([0-9]*\) position \([0-9]*\):.*/flop \2 of chain \1 /p' $$($(1)_SCAN)/reset_fault/cut.txt); \
	    if [ -n "$$$$flop" ] && grep -q "SCAN: reset by rst_n: $$$$flop" $$($(1)_SCAN)/reset_fault/run.log; then \
	        grep -E '^SCAN resets' $$($(1)_SCAN)/reset_fault/run.log; echo "[$(1)] the cut reset was found"; \
	    else echo "[$(1)] the cut reset was missed, see $$($(1)_SCAN)/reset_fault/run.log"; exit 1; fi

# BROKEN CHAIN
# make LEVEL-scanflush-fault leaves one flop of a chain that the level stitches out of a copy of
# the netlist, and passes only when the bench reports that chain. The chain must have passed in
# the level's own run first, or the fault would show nothing.
.PHONY: $(1)-scanflush-fault
$(1)-scanflush-fault: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt $(SCAN_CELLS)/models.f \
        $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v)
	@grep -qE '^SCAN chain +$($(call level_design,$(1))_SCAN_FAULT):.* 0 wrong' $$($(1)_SCAN)/run.log 2>/dev/null \
	    || { echo "[$(1)] chain $($(call level_design,$(1))_SCAN_FAULT) has not passed make $(1)-scanflush, so a fault in it proves nothing"; exit 1; }
	@mkdir -p $$($(1)_SCAN)/fault
	@NETLIST_DB=$(BUILD)/$(1)/$(SCAN_STAGE).odb NETLIST_OUT=$$($(1)_SCAN)/fault/netlist.v \
	    FAULT_CHAIN=$($(call level_design,$(1))_SCAN_FAULT) FAULT_POSITION=100 \
	    $(LAYOUT_RUN) tools/sim/break_chain.tcl > $$($(1)_SCAN)/fault/netlist.log 2>&1 \
	    || { tail -20 $$($(1)_SCAN)/fault/netlist.log; exit 1; }
	@grep '^chain' $$($(1)_SCAN)/fault/netlist.log
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top scan_flush_tb -nospecify \
	    -DSCAN_CHAINS=$($(call level_design,$(1))_SCAN_CHAINS) -DSCAN_DUT=$(call level_design,$(1)) $($(call level_design,$(1))_SCAN_DEFINES) \
	    tests/scan/scan_flush_tb.sv $$($(1)_SCAN)/fault/netlist.v \
	    $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v) \
	    -f $(SCAN_CELLS)/models.f $(SIM_MACROS) +chains=$$($(1)_SCAN)/chains.txt > $$($(1)_SCAN)/fault/run.log 2>&1; \
	    if grep -q 'SCAN: chain $($(call level_design,$(1))_SCAN_FAULT) ' $$($(1)_SCAN)/fault/run.log; then \
	        grep -m 1 'SCAN: chain $($(call level_design,$(1))_SCAN_FAULT) ' $$($(1)_SCAN)/fault/run.log; echo "[$(1)] the broken chain was found"; \
	    else echo "[$(1)] the broken chain was missed, see $$($(1)_SCAN)/fault/run.log"; exit 1; fi

# UNGATED OUTPUT
# make LEVEL-scanflush-gate-fault ties the scan enable input of one chain's output gate high
# in a copy of the netlist, and passes only when the bench sees that output move with scan_en low.
.PHONY: $(1)-scanflush-gate-fault
$(1)-scanflush-gate-fault: $$($(1)_SCAN)/netlist.v $$($(1)_SCAN)/chains.txt $(SCAN_CELLS)/models.f \
        $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v)
	@mkdir -p $$($(1)_SCAN)/gate_fault
	@awk '/ scan_out_gate_$($(call level_design,$(1))_SCAN_FAULT) \(/ { inside = 1 } inside && /\.B\(/ { sub(/\.B\([^)]*\)/, ".B(1'"'"'b1)"); inside = 0; done = 1 } { print } \
	    END { exit !done }' $$($(1)_SCAN)/netlist.v > $$($(1)_SCAN)/gate_fault/netlist.v \
	    || { echo "[$(1)] no scan_out_gate_$($(call level_design,$(1))_SCAN_FAULT) in the netlist"; exit 1; }
	@taskset -c $(SIM_CPUS) $(SIMULATOR) sim --top scan_flush_tb -nospecify \
	    -DSCAN_CHAINS=$($(call level_design,$(1))_SCAN_CHAINS) -DSCAN_DUT=$(call level_design,$(1)) $($(call level_design,$(1))_SCAN_DEFINES) \
	    tests/scan/scan_flush_tb.sv $$($(1)_SCAN)/gate_fault/netlist.v \
	    $(foreach level,$(sort $(foreach part,$($(1)_SCAN_PARTS),$(call scan_part_level,$(part)))),$(BUILD)/$(level)/scanflush/netlist.v) \
	    -f $(SCAN_CELLS)/models.f $(SIM_MACROS) +chains=$$($(1)_SCAN)/chains.txt > $$($(1)_SCAN)/gate_fault/run.log 2>&1; \
	    if grep -q 'SCAN: chain $($(call level_design,$(1))_SCAN_FAULT) gave 1 at its output' $$($(1)_SCAN)/gate_fault/run.log; then \
	        echo "[$(1)] the ungated scan output was found"; \
	    else echo "[$(1)] the ungated scan output was missed, see $$($(1)_SCAN)/gate_fault/run.log"; exit 1; fi
endef
$(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(eval $(call scanflush_rules,$(level))))

.PHONY: flow-scanflush flow-scanreset
flow-scanflush: $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level)-scanflush)
flow-scanreset: $(foreach level,$(FLOW_LEVELS) $(REVISION_B_LEVELS),$(level)-scanreset)

endif
