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

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_SCRIPTS = tools/eqcheck.sh
EQUIVALENCE_COMMAND = bash tools/eqcheck.sh
