ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL    ?= laypnr

# SYNTHESIS
export CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
export SYNTH_EFFORT    ?= medium
export LEAK_PRICE      ?= 0.3

# One run of the synthesis script for a level; the level's settings come in the environment.
SYNTH_RUN  = taskset -c $(FLOW_CPUS) $(SYNTHESIS_TOOL) --run-record $(1)/logs/synth.run.json tools/synth.tcl

# LAYOUT
# Stages are plain Tcl; the hooks in tools/hooks add the layout tool's own commands to them.
export FLOW_HOOKS ?= $(CURDIR)/tools/hooks
LAYOUT_RUN = taskset -c $(FLOW_CPUS) $(LAYOUT_TOOL) -exit

# CHECKS OF THE FLOW'S RESULTS
# Included by the Makefile after the flow's rules, whose level lists they use.
TOOL_CHECKS_MK := tools/eqcheck.mk tools/sim.mk

endif
