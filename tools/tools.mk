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

# FINAL TIMING
# The final layout is timed in OpenROAD, which sign-off's extractor and timer are. On the bank's
# final layout (run r102a), with sign-off's own SPEF and reference register, laypnr read the worst
# setup 4.8 ps under sign-off's figure and an output port's setup 32.5 ps under it, because it takes
# an output budget from the reference register's early clock arrival with reconvergence credit,
# where OpenSTA takes the late arrival.
TIMING_TOOL ?= openroad
TIMING_RUN  = taskset -c $(FLOW_CPUS) $(TIMING_TOOL) -no_splash -threads $(FLOW_THREADS) -exit

# CHECKS OF THE FLOW'S RESULTS
# Included by the Makefile after the flow's rules, whose level lists they use.
TOOL_CHECKS_MK := tools/eqcheck.mk tools/sim.mk

endif
