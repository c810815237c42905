# Naivasha-ICI build: test cases, synthesis, layout stages and checks

Q ?= 2
THREADS ?= 4
DESIGN_TOP := naivasha_ici
BUILD ?= build/naivasha_ici
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/naivasha_ici.sdc
SIGNOFF_CONFIG := signoff/naivasha_ici.toml
PICTURE := doc/naivasha_ici_placement.png
PLACED_DEF ?= $(BUILD)/place.def

include flow/config.mk
include tools/tools.mk

RESULTS_DIR = $(BUILD)
REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
SYNTH_STAGES = $(BUILD)/synth/stages
SYNTH_REPORTS = $(BUILD)/synth

# The layout reads the SDC in its flow mode, with scan_en and test_mode free.
SIGNOFF_MODE = flow

FLOW_SETTINGS := $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' flow/config.mk)
export $(FLOW_SETTINGS)
export Q THREADS DESIGN_TOP RTL_FILES SDC_FILE SIGNOFF_MODE
export RESULTS_DIR REPORTS_DIR SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORTS

KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(WIRE_RC)
LAYOUT_FILES = flow/setup.tcl flow/config.mk $(SDC_FILE) $(KIT_FILES)

# Stage control
# A stage runs again only when the sum of its inputs' contents differs from
# the one kept at its last good run, or an output is missing. Dates are not
# looked at. $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
stage = mkdir -p $(LOGS); \
	sum=$$( (sha256sum $(2); echo '$(TOOL_VERSIONS) THREADS=$(THREADS) Q=$(Q)') | sha256sum | cut -c1-64); \
	if [ "$$(cat $(BUILD)/$(1).sum 2>/dev/null)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).sum; \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		$(4) && echo "$$sum" > $(BUILD)/$(1).sum; \
	fi

# $(call layout_stage,NAME,SCRIPT,PREVIOUS)
layout_stage = $(call stage,$(1),$(2) $(LAYOUT_FILES) $(BUILD)/$(3).odb,$(BUILD)/$(1).odb $(BUILD)/$(1).def,\
	STAGE_INPUT=$(3) $(call run_layout,$(2),$(LOGS)/$(1).log))

.PHONY: all cases synth floorplan pdn scan global_place place picture ci-flow equivalence early check-floorplan

all: place

cases:
	python3 model/gen_cases.py --q $(Q) --out tests/cases

synth:
	@$(call stage,synth,$(RTL_FILES) design.json $(SDC_FILE) $(SYNTH_SCRIPTS) flow/config.mk $(KIT_FILES),$(SYNTH_NETLIST),\
		$(SYNTH_COMMAND) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; false; })
	@grep -E '^ +[0-9]+ +[0-9.]+ +cells$$' $(SYNTH_REPORTS)/cells.txt

floorplan: synth
	@$(call stage,floorplan,flow/floorplan.tcl $(LAYOUT_FILES) $(SYNTH_NETLIST),$(BUILD)/floorplan.odb $(BUILD)/floorplan.def,\
		$(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log))
	@cat $(REPORTS_DIR)/floorplan.txt

pdn: floorplan
	@$(call layout_stage,pdn,flow/pdn.tcl,floorplan)

scan: pdn
	@$(call layout_stage,scan,flow/scan_swap.tcl,pdn)
	@cat $(REPORTS_DIR)/scan_swap.txt

global_place: scan
	@$(call layout_stage,global_place,flow/global_place.tcl,scan)

place: global_place
	@$(call layout_stage,place,flow/detail_place.tcl,global_place)
	@head -4 $(REPORTS_DIR)/place_timing.txt

picture: place
	@$(call stage,picture,flow/picture.tcl $(BUILD)/place.def $(KIT_FILES),$(PICTURE),\
		PICTURE=$(PICTURE) DEF_FILE=$(BUILD)/place.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1)

# CI: synthesis through global placement, then the checks that stop on any finding
ci-flow: global_place
	@for mode in func shift; do \
		echo "checks in $$mode mode, log in $(LOGS)/checks_$$mode.log"; \
		SIGNOFF_MODE=$$mode STAGE_INPUT=global_place $(call run_layout,flow/checks.tcl,$(LOGS)/checks_$$mode.log) || exit 1; \
		tail -1 $(LOGS)/checks_$$mode.log; \
	done

equivalence: place
	@$(call stage,equivalence,$(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(BUILD)/place.v $(SYNTH_NETLIST) $(KIT_FILES),$(BUILD)/equivalence/passed,\
		BUILD=$(BUILD) $(EQUIVALENCE_COMMAND) > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; false; })
	@tail -1 $(LOGS)/equivalence.log

# Sign-off sets the mode of each of its own sessions.
early: place
	env -u SIGNOFF_MODE signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(BUILD)/signoff_early

check-floorplan: place
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
