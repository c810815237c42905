# Tool commands, included by the project's Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions go into every stage's input sum, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | tail -1; $(PNR_TOOL) -version 2>&1 | tail -1; $(EQUIVALENCE_TOOL) --version 2>&1 | tail -1)

# Synthesis
SYNTH_SCRIPTS = tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl

# Layout: $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# The clock tree script sets the SRAM clocks' lead as latency on their clock
# pins. laypnr's tree builder builds such a latency as skew only when asked.
CTS_EXTRA_ARGS = -latency_as_skew
export CTS_EXTRA_ARGS

# Options that change layout results, for the stages' input sums
TOOL_OPTIONS = CTS_EXTRA_ARGS=$(CTS_EXTRA_ARGS)

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_SCRIPTS = tools/eqcheck.sh
EQUIVALENCE_COMMAND = bash tools/eqcheck.sh

# Simulator
# Gate-level runs take the kit's cell models without their specify blocks and
# the SRAM's functional model. $(call run_netlist_sim,TOPS,FILES AND ARGUMENTS,LOG)
SIM_TOOL := poppy
run_netlist_sim = $(SIM_TOOL) sim --threads $(THREADS) -DFUNCTIONAL -nospecify $(addprefix --top ,$(1)) $(2) > $(3) 2>&1

# Every flop and latch starts at a random 0 or 1 instead of X, as in silicon
SIM_RANDOM_START = -initreg random:1

# Activity as SAIF, from a time in ps to the end of the run: $(call sim_activity,FILE,SCOPE,FROM)
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
