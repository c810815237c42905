# Naivasha-ICI build: test cases, synthesis, layout stages and checks

Q ?= 2
THREADS ?= 4
DESIGN_TOP := naivasha_ici

# The part: the 91.43 MHz releases by default, or with GRADE=114 the
# 114.29 MHz grade, which has its own sources, design description,
# constraints, layout settings and build folder.
# With GRADE=114 and PART=compact, the compact part: the grade's sources,
# design description, synthesis and constraints in an outline of its own, with
# its own layout settings, floorplan and grid scripts and build folder.
# With GRADE=114 and PART=mbist, the compact part with memory BIST: the
# grade's sources with release 4.0's and 4.1's changes, in release 3.0's
# outline and pin-out. The grade and the compact part take the grade's
# sources with release 2.1's change.
GRADE ?=
PART ?=
ifeq ($(GRADE),114)
DESIGN_FILE := eco/release_2_1/design.json
PART_SOURCES := grade-sources
SDC_FILE := constraints/naivasha_ici_114.sdc
ifeq ($(PART),compact)
BUILD ?= build/naivasha_ici_compact
FLOW_CONFIG := flow/config_compact.mk
FLOW_CONFIG_FILES := flow/config.mk flow/config_114.mk flow/config_compact.mk
SIGNOFF_CONFIG := signoff/naivasha_ici_compact.toml
FLOORPLAN_SCRIPTS := flow/floorplan_compact.tcl flow/compact_pins.tcl
PDN_SCRIPT := flow/pdn_compact.tcl
CHECK_FLOORPLAN_SCRIPT := scripts/check_floorplan_compact.tcl
else ifeq ($(PART),mbist)
DESIGN_FILE := eco/release_4_1/design.json
BUILD ?= build/naivasha_ici_mbist
FLOW_CONFIG := flow/config_mbist.mk
FLOW_CONFIG_FILES := flow/config.mk flow/config_114.mk flow/config_compact.mk flow/config_mbist.mk
SIGNOFF_CONFIG := signoff/naivasha_ici_mbist.toml
# The pin-out is release 3.0's, which make compact-pins writes.
FLOORPLAN_SCRIPTS := flow/floorplan_mbist.tcl flow/compact_pins.tcl
PDN_SCRIPT := flow/pdn_compact.tcl
CHECK_FLOORPLAN_SCRIPT := scripts/check_floorplan_compact.tcl
PART_SOURCES := mbist-sources
else ifeq ($(PART),)
BUILD ?= build/naivasha_ici_114
FLOW_CONFIG := flow/config_114.mk
FLOW_CONFIG_FILES := flow/config.mk flow/config_114.mk
SIGNOFF_CONFIG := signoff/naivasha_ici_114.toml
# The grade keeps release 1.2's pin-out, which make slot-pins writes.
FLOORPLAN_SCRIPTS := flow/floorplan_114.tcl flow/floorplan.tcl flow/slot_pins.tcl
else
$(error PART is empty, compact or mbist)
endif
else ifeq ($(GRADE),)
DESIGN_FILE := design.json
BUILD ?= build/naivasha_ici
SDC_FILE := constraints/naivasha_ici.sdc
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_FILES := flow/config.mk
SIGNOFF_CONFIG := signoff/naivasha_ici.toml
FLOORPLAN_SCRIPTS := flow/floorplan.tcl
ifneq ($(PART),)
$(error PART=$(PART) needs GRADE=114)
endif
else
$(error GRADE is empty or 114)
endif
PDN_SCRIPT ?= flow/pdn.tcl
CHECK_FLOORPLAN_SCRIPT ?= scripts/check_floorplan.tcl
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# The release that views, make signoff and the checks on the layout take:
# 1.2 by default, or 1.1. The grade is judged on its own routed layout.
RELEASE ?= 1.2
RELEASE_ARGS := --release
BENCH_PERIOD_ARGS :=
PICTURE := doc/naivasha_ici_placement.png
ifeq ($(GRADE),114)
RELEASE_CONFIG := $(SIGNOFF_CONFIG)
RELEASE_STAGE := final
RELEASE_LAYOUT := gds
RELEASE_SOURCES := grade-sources
RELEASE_COPY := grade-sources
RELEASE_DESIGN := $(DESIGN_FILE)
BENCH_PERIOD_ARGS := +period_ns=8.75
ifeq ($(PART),compact)
RELEASE_MANIFEST := runs/release_3_1_manifest.txt
PICTURE := doc/naivasha_ici_compact_placement.png
ROUTED_PICTURE := doc/naivasha_ici_compact_routed.png
else ifeq ($(PART),mbist)
RELEASE_MANIFEST := runs/release_4_1_manifest.txt
RELEASE_SOURCES := mbist-sources
RELEASE_COPY := mbist-sources
PICTURE := doc/naivasha_ici_mbist_placement.png
ROUTED_PICTURE := doc/naivasha_ici_mbist_routed.png
else
RELEASE_MANIFEST := runs/release_2_1_manifest.txt
PICTURE := doc/naivasha_ici_114_placement.png
ROUTED_PICTURE := doc/naivasha_ici_114_routed.png
endif
# Spare clusters go into the placed rows ahead of the tree, and every later
# stage counts them.
CTS_INPUT := place_spares
GUARDED_STAGES := cts global_route detail_route eco final
else ifeq ($(RELEASE),1.1)
RELEASE_CONFIG := signoff/naivasha_ici_1_1.toml
RELEASE_STAGE := spares
RELEASE_LAYOUT := spares-gds
RELEASE_SOURCES := eco-sources
RELEASE_COPY := eco-sources
RELEASE_DESIGN := design.json
ROUTED_PICTURE := $(BUILD)/naivasha_ici_routed_1_1.png
else ifeq ($(RELEASE),1.2)
RELEASE_CONFIG := signoff/naivasha_ici_1_2.toml
RELEASE_STAGE := release_1_2
RELEASE_LAYOUT := release-1-2
RELEASE_SOURCES := eco-sources-1-2 synth-1-2
RELEASE_COPY := eco-sources-1-2
RELEASE_DESIGN := eco/release_1_2/design.json
RELEASE_MANIFEST := runs/release_1_2_manifest.txt
ROUTED_PICTURE := doc/naivasha_ici_routed.png
else
$(error RELEASE is 1.1 or 1.2)
endif
PLACED_DEF ?= $(BUILD)/place.def
RELEASE_MANIFEST ?=
PART_SOURCES ?=
CTS_INPUT ?= place
GUARDED_STAGES ?=

include $(FLOW_CONFIG)
include tools/tools.mk

RESULTS_DIR = $(BUILD)
REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
SYNTH_STAGES = $(BUILD)/synth/stages
SYNTH_REPORTS = $(BUILD)/synth
FINAL = $(BUILD)/final

# Project checks that sign-off runs with, as make targets
OWN_CHECKS ?= power scan-sim xcheck clock-report gate-rules proofs random-start \
	$(if $(GRADE),spare-clocks) $(if $(PART),check-floorplan $(if $(filter compact,$(PART)),same-netlist) power-sources-check read-bus) \
	$(if $(RELEASE_MANIFEST),release-manifest) $(if $(filter mbist,$(PART)),test-power)

# The layout reads the SDC in its flow mode, with scan_en and test_mode free.
SIGNOFF_MODE = flow

FLOW_SETTINGS := $(sort $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' $(FLOW_CONFIG_FILES)))
export $(FLOW_SETTINGS)
export Q THREADS DESIGN_TOP RTL_FILES SDC_FILE SIGNOFF_MODE
export RESULTS_DIR REPORTS_DIR SYNTH_NETLIST SYNTH_STAGES SYNTH_REPORTS

KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(CELL_FAST_LIB) $(SRAM_FAST_LIB) $(WIRE_RC) $(RCX_RULES)
LAYOUT_FILES = flow/setup.tcl $(FLOW_CONFIG_FILES) $(SDC_FILE) $(KIT_FILES)

# Stage control
# A stage runs again only when the sum of its inputs' contents differs from
# the one kept at its last good run, or an output is missing. Dates are not
# looked at. $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
stage = mkdir -p $(LOGS); \
	sum=$$( (sha256sum $(2); echo '$(TOOL_VERSIONS) $(TOOL_OPTIONS) THREADS=$(THREADS) Q=$(Q)') | sha256sum | cut -c1-64); \
	if [ "$$(cat $(BUILD)/$(1).sum 2>/dev/null)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).sum; \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		$(4) && echo "$$sum" > $(BUILD)/$(1).sum; \
	fi

# A stage of GUARDED_STAGES runs its script under flow/spare_guard.tcl,
# which then counts the spare clusters. $(call stage_script,NAME,SCRIPT)
guard_files = $(if $(filter $(1),$(GUARDED_STAGES)),flow/spare_guard.tcl)
stage_script = $(if $(filter $(1),$(GUARDED_STAGES)),GUARDED_STAGE=$(1) GUARDED_SCRIPT=$(2) \
	$(call run_layout,flow/spare_guard.tcl,$(LOGS)/$(1).log),$(call run_layout,$(2),$(LOGS)/$(1).log))

# $(call layout_stage,NAME,SCRIPT,PREVIOUS)
layout_stage = $(call stage,$(1),$(2) $(call guard_files,$(1)) $(LAYOUT_FILES) $(BUILD)/$(3).odb,$(BUILD)/$(1).odb $(BUILD)/$(1).def,\
	STAGE_INPUT=$(3) $(call stage_script,$(1),$(2)))

.PHONY: all cases synth floorplan pdn scan global_place stitch place place_spares cts global_route detail_route eco final gds spares spares-gds metal-trial \
	picture routed-picture views signoff ci-flow equivalence early check-floorplan

all: gds

cases:
	python3 model/gen_cases.py --q $(Q) --out tests/cases

synth: $(PART_SOURCES)
	@$(call stage,synth,$(RTL_FILES) $(DESIGN_FILE) $(SDC_FILE) $(SYNTH_SCRIPTS) $(FLOW_CONFIG_FILES) $(KIT_FILES),$(SYNTH_NETLIST),\
		$(SYNTH_COMMAND) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; false; })
	@grep -E '^ +[0-9]+ +[0-9.]+ +cells$$' $(SYNTH_REPORTS)/cells.txt

floorplan: synth
	@$(call stage,floorplan,$(FLOORPLAN_SCRIPTS) $(LAYOUT_FILES) $(SYNTH_NETLIST),$(BUILD)/floorplan.odb $(BUILD)/floorplan.def,\
		$(call run_layout,$(firstword $(FLOORPLAN_SCRIPTS)),$(LOGS)/floorplan.log))
	@cat $(REPORTS_DIR)/floorplan.txt

pdn: floorplan
	@$(call layout_stage,pdn,$(PDN_SCRIPT),floorplan)

scan: pdn
	@$(call layout_stage,scan,flow/scan_swap.tcl,pdn)
	@cat $(REPORTS_DIR)/scan_swap.txt

global_place: scan
	@$(call layout_stage,global_place,flow/global_place.tcl,scan)

stitch: global_place
	@$(call layout_stage,stitch,flow/scan_stitch.tcl,global_place)
	@cat $(REPORTS_DIR)/scan_stitch.txt

place: stitch
	@$(call layout_stage,place,flow/detail_place.tcl,stitch)
	@head -4 $(REPORTS_DIR)/place_timing.txt

# Grade: spare clusters in the placed rows
place_spares: place
	@$(call layout_stage,place_spares,flow/place_spares.tcl,place)
	@sed -n '/^Clusters/,/^Reach/p' $(REPORTS_DIR)/place_spares.txt

cts: $(CTS_INPUT)
	@$(call layout_stage,cts,flow/clock_tree.tcl,$(CTS_INPUT))
	@cat $(REPORTS_DIR)/cts_timing.txt

global_route: cts
	@$(call layout_stage,global_route,flow/global_route.tcl,cts)
	@cat $(REPORTS_DIR)/global_route.txt

detail_route: global_route
	@$(call layout_stage,detail_route,flow/detail_route.tcl,global_route)
	@cat $(REPORTS_DIR)/detail_route.txt

eco: detail_route
	@$(call layout_stage,eco,flow/eco.tcl,detail_route)
	@cat $(REPORTS_DIR)/eco.txt

final: eco
	@$(call stage,final,flow/final.tcl $(call guard_files,final) $(LAYOUT_FILES) $(BUILD)/eco.odb,$(BUILD)/final.odb $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v,\
		STAGE_INPUT=eco $(call stage_script,final,flow/final.tcl))
	@cat $(REPORTS_DIR)/final.txt

# $(call stream_gds,NAME,FOLDER)
stream_gds = $(call stage,$(1),flow/stream_gds.py $(2)/$(DESIGN_TOP).def $(KIT_FILES) $(CELL_GDS) $(SRAM_GDS) $(GDS_LAYER_MAP),$(2)/$(DESIGN_TOP).gds,\
		klayout -zz -r flow/stream_gds.py -rd def_file=$(2)/$(DESIGN_TOP).def -rd top=$(DESIGN_TOP) \
		-rd out=$(2)/$(DESIGN_TOP).gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
		-rd layouts="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(GDS_LAYER_MAP) -rd empty='$(GDS_EMPTY_CELLS)' \
		> $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; false; })

gds: final
	@$(call stream_gds,gds,$(FINAL))
	@tail -1 $(LOGS)/gds.log

# Release 1.1
# Spare cells are added to release 1.0's routed database, which the stages
# above rebuild from release 1.0's files.
SPARES = $(BUILD)/spares

spares: final
	@$(call stage,spares,flow/spares.tcl $(LAYOUT_FILES) $(BUILD)/final.odb,$(BUILD)/spares.odb $(SPARES)/$(DESIGN_TOP).def $(SPARES)/$(DESIGN_TOP).v,\
		STAGE_INPUT=final $(call run_layout,flow/spares.tcl,$(LOGS)/spares.log))
	@cat $(REPORTS_DIR)/spares.txt

spares-gds: spares
	@$(call stream_gds,spares_gds,$(SPARES))
	@tail -1 $(LOGS)/spares_gds.log

# Metal-only change on release 1.1, or with GRADE=114 on the grade's final
# database, tried on a scratch copy that no release takes. METAL_TRIAL_NAME
# names the trial; its change file is eco/NAME.tcl and its results go to
# $(BUILD)/NAME.
METAL_TRIAL_NAME ?= metal_trial
METAL_TRIAL = $(BUILD)/$(METAL_TRIAL_NAME)
METAL_ECO_CHANGES ?= eco/$(METAL_TRIAL_NAME).tcl
METAL_TRIAL_START = $(if $(GRADE),final,spares)
METAL_TRIAL_START_LAYOUT = $(if $(GRADE),gds,spares-gds)
METAL_TRIAL_START_DIR = $(BUILD)/$(METAL_TRIAL_START)

metal-trial: $(METAL_TRIAL_START_LAYOUT)
	@$(call stage,$(METAL_TRIAL_NAME),flow/metal_eco.tcl $(METAL_ECO_CHANGES) $(LAYOUT_FILES) $(BUILD)/$(METAL_TRIAL_START).odb,\
		$(BUILD)/$(METAL_TRIAL_NAME).odb $(METAL_TRIAL)/$(DESIGN_TOP).def $(METAL_TRIAL)/$(DESIGN_TOP).v,\
		STAGE_INPUT=$(METAL_TRIAL_START) METAL_ECO_NAME=$(METAL_TRIAL_NAME) METAL_ECO_CHANGES=$(METAL_ECO_CHANGES) \
		$(call run_layout,flow/metal_eco.tcl,$(LOGS)/$(METAL_TRIAL_NAME).log))
	@cat $(REPORTS_DIR)/$(METAL_TRIAL_NAME).txt
	@$(call stream_gds,$(METAL_TRIAL_NAME)_gds,$(METAL_TRIAL))
	@tail -1 $(LOGS)/$(METAL_TRIAL_NAME)_gds.log
	@$(call stage,$(METAL_TRIAL_NAME)_masks,scripts/base_layers.py $(GDS_LAYER_MAP) $(METAL_TRIAL_START_DIR)/$(DESIGN_TOP).gds $(METAL_TRIAL)/$(DESIGN_TOP).gds,\
		$(REPORTS_DIR)/$(METAL_TRIAL_NAME)_masks.txt,$(call base_layers,$(METAL_TRIAL_START_DIR),$(METAL_TRIAL),$(METAL_TRIAL_NAME)_masks))
	@tail -1 $(REPORTS_DIR)/$(METAL_TRIAL_NAME)_masks.txt

# Release 1.2
# The status change of eco/release_1_2 is made in metal only: its change file
# rewires spare cells on release 1.1's routed database. Its GDS base layers
# are compared with release 1.1's, mask by mask.
RELEASE_1_2 = $(BUILD)/release_1_2
RELEASE_1_2_CHANGES = $(ECO_1_2)/status_length.tcl

.PHONY: release-1-2
release-1-2: spares-gds
	@$(call stage,release_1_2,flow/metal_eco.tcl $(RELEASE_1_2_CHANGES) $(LAYOUT_FILES) $(BUILD)/spares.odb,\
		$(BUILD)/release_1_2.odb $(RELEASE_1_2)/$(DESIGN_TOP).def $(RELEASE_1_2)/$(DESIGN_TOP).v $(RELEASE_1_2)/spare_use.txt,\
		STAGE_INPUT=spares METAL_ECO_NAME=release_1_2 METAL_ECO_CHANGES=$(RELEASE_1_2_CHANGES) \
		$(call run_layout,flow/metal_eco.tcl,$(LOGS)/release_1_2.log))
	@cat $(REPORTS_DIR)/release_1_2.txt
	@$(call stream_gds,release_1_2_gds,$(RELEASE_1_2))
	@tail -1 $(LOGS)/release_1_2_gds.log
	@$(call stage,release_1_2_masks,scripts/base_layers.py $(GDS_LAYER_MAP) $(SPARES)/$(DESIGN_TOP).gds $(RELEASE_1_2)/$(DESIGN_TOP).gds,\
		$(REPORTS_DIR)/release_1_2_masks.txt,$(call base_layers,$(SPARES),$(RELEASE_1_2),release_1_2_masks))
	@tail -1 $(REPORTS_DIR)/release_1_2_masks.txt

# $(call base_layers,START FOLDER,END FOLDER,NAME): the two GDS files' base
# layers compared mask by mask; a difference fails the stage
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
base_layers = $(LAYOUT_PYTHON) scripts/base_layers.py $(1)/$(DESIGN_TOP).gds $(2)/$(DESIGN_TOP).gds --top $(DESIGN_TOP) \
	--map $(GDS_LAYER_MAP) --threads $(THREADS) --report $(REPORTS_DIR)/$(3).txt > $(LOGS)/$(3).log 2>&1 \
	|| { tail -20 $(REPORTS_DIR)/$(3).txt $(LOGS)/$(3).log; false; }

picture: place
	@$(call stage,picture,flow/picture.tcl $(BUILD)/place.def $(KIT_FILES),$(PICTURE),\
		PICTURE=$(PICTURE) DEF_FILE=$(BUILD)/place.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1)

routed-picture: $(RELEASE_LAYOUT)
	@$(call stage,routed_picture,flow/picture.tcl $(BUILD)/$(RELEASE_STAGE)/$(DESIGN_TOP).def $(KIT_FILES),$(ROUTED_PICTURE),\
		PICTURE=$(ROUTED_PICTURE) DEF_FILE=$(BUILD)/$(RELEASE_STAGE)/$(DESIGN_TOP).def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1)

# Hand-off views
# They come from the routed block of the release. Each corner's Liberty is
# written in a session of its own, and the corners run from slow to fast, which the
# read-back check of the Liberty files relies on.
VIEWS_DIR = $(BUILD)/views
# The views' file names carry the grade, and the cell inside stays naivasha_ici.
VIEW_NAME = $(if $(PART),$(DESIGN_TOP)_$(PART),$(if $(GRADE),$(DESIGN_TOP)_$(GRADE),$(DESIGN_TOP)))
VIEW_STAGE = $(RELEASE_STAGE)
VIEW_SOURCE = $(BUILD)/$(RELEASE_STAGE)
# The spare list marks the spares that a metal-only change uses.
VIEW_SPARE_USE = $(if $(filter spares final,$(RELEASE_STAGE)),,$(VIEW_SOURCE)/spare_use.txt)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS_slow_1p08V_125C = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)
VIEW_LIBS_typ_1p20V_25C = $(CELL_TYP_LIB) $(SRAM_TYP_LIB)
VIEW_LIBS_fast_1p32V_m40C = $(CELL_FAST_LIB) $(SRAM_FAST_LIB)
# Wire capacitance of the max, nominal and min RC against the platform's
# nominal extraction, the spread that sign-off takes for this kit
VIEW_CAP_SCALES = slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88
export VIEWS_DIR VIEW_CAP_SCALES VIEW_STAGE VIEW_NAME

# The chip times scan shift as well, so both modes get constraints.
VIEW_MODES = func shift
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(VIEW_NAME),.lef .v .gds $(foreach mode,$(VIEW_MODES),_$(mode).sdc) _chains.txt _spares.txt \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
# The manifest lets a rebuild be compared with a release, file by file.
VIEW_MANIFEST = $(VIEWS_DIR)/$(VIEW_NAME)_manifest.txt
VIEW_INPUTS = Makefile flow/view_*.tcl flow/setup.tcl $(FLOW_CONFIG_FILES) scripts/lef_antenna.py scripts/view_manifest.py scripts/spare_list.tcl \
	$(SDC_FILE) $(BUILD)/$(VIEW_STAGE).odb \
	$(addprefix $(VIEW_SOURCE)/$(DESIGN_TOP),.def .v .gds) $(VIEW_SPARE_USE) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
	$(RCX_RULES) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))

# $(call view_session,SCRIPT,LOG,CORNERS,SETTINGS), in the func mode unless
# SETTINGS give another
view_session = { SIGNOFF_MODE=func VIEW_CORNER_LIBS='$(foreach corner,$(3),$(corner) {$(VIEW_LIBS_$(corner))})' $(4) \
	$(call run_layout,flow/view_$(1).tcl,$(LOGS)/views_$(2).log); }

views_command = rm -f $(REPORTS_DIR)/views.txt && rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) \
	&& cp $(VIEW_SOURCE)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(VIEW_NAME).v && cp $(VIEW_SOURCE)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(VIEW_NAME).gds \
	&& $(call view_session,spef,spef) \
	&& $(call view_session,lef,lef) \
	&& python3 scripts/lef_antenna.py $(BUILD)/views_abstract.lef $(VIEW_SOURCE)/$(DESIGN_TOP).def --tech $(TECH_LEF) \
		--lef $(CELL_LEF) $(SRAM_LEF) --out $(VIEWS_DIR)/$(VIEW_NAME).lef --report $(REPORTS_DIR)/views.txt >/dev/null \
	$(foreach corner,$(VIEW_CORNERS),&& $(call view_session,liberty,liberty_$(corner),$(corner))) \
	$(foreach mode,$(VIEW_MODES),&& $(call view_session,sdc,sdc_$(mode),$(VIEW_CORNERS),SIGNOFF_MODE=$(mode))) \
	&& $(call view_session,scan,scan) \
	&& CHECK_DEF=$(VIEW_SOURCE)/$(DESIGN_TOP).def SPARE_LIST=$(VIEWS_DIR)/$(VIEW_NAME)_spares.txt SPARE_USE=$(VIEW_SPARE_USE) \
		SPARE_CLOCK_GATE=$(SPARE_CLOCK_GATE) \
		$(call run_layout,scripts/spare_list.tcl,$(LOGS)/views_spares.log) \
	&& $(call view_session,check,check_lef,,VIEW_FILE=$(VIEWS_DIR)/$(VIEW_NAME).lef) \
	$(foreach corner,$(VIEW_CORNERS),&& $(call view_session,check,check_$(corner),,VIEW_FILE=$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib)) \
	$(foreach mode,$(VIEW_MODES),&& $(call view_session,check,check_sdc_$(mode),$(firstword $(VIEW_CORNERS)),VIEW_FILE=$(VIEWS_DIR)/$(VIEW_NAME)_$(mode).sdc)) \
	&& $(call view_session,check,check_chains,,VIEW_FILE=$(VIEWS_DIR)/$(VIEW_NAME)_chains.txt) \
	&& python3 scripts/view_manifest.py write $(VIEW_MANIFEST) \
	&& python3 scripts/view_manifest.py check $(VIEW_MANIFEST) $(VIEW_FILES) --report $(REPORTS_DIR)/views.txt >/dev/null

views: $(RELEASE_LAYOUT)
	@$(call stage,views,$(VIEW_INPUTS),$(VIEW_FILES) $(VIEW_MANIFEST) $(REPORTS_DIR)/views.txt,$(views_command))
	@cat $(REPORTS_DIR)/views.txt

# Views against the release
# Every view of this build against the manifest committed with the release,
# by size and SHA-256.
.PHONY: release-manifest
release-manifest:
	@[ -n "$(RELEASE_MANIFEST)" ] || { echo "release-manifest: this release has no committed manifest"; exit 1; }
	@python3 scripts/view_manifest.py compare $(VIEW_MANIFEST) $(RELEASE_MANIFEST)

# Spare cells
# Every spare cell by cluster, and the clock leaves near each cluster that
# can take one more load. The list fails on a layout without spares.
SPARE_LIST = $(REPORTS_DIR)/spare_list.txt

.PHONY: spare-list
spare-list:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(LOGS) $(REPORTS_DIR) && rm -f $(SPARE_LIST)
	@SPARE_LIST=$(SPARE_LIST) $(call run_layout,scripts/spare_list.tcl,$(LOGS)/spare_list.log); \
		status=$$?; sed -n '/^Nearest/,$$p' $(SPARE_LIST) 2>/dev/null; exit $$status

# Spare clocks
# On the routed layout, each cluster's clock under the gate that
# SPARE_CLOCK_GATE names (the spare flops' own leaf, or the nearest leaf of
# that gate with a free load) and the logic's reach to the clusters. It fails
# on a cluster without such a clock within 150 um.
SPARE_CLOCKS = $(REPORTS_DIR)/spare_clocks.txt

.PHONY: spare-clocks
spare-clocks:
	$(call require_layout,$(CHECK_DEF))
	@[ -n "$(SPARE_CLOCK_GATE)" ] || { echo "spare-clocks: SPARE_CLOCK_GATE names no clock gate"; exit 1; }
	@mkdir -p $(LOGS) $(REPORTS_DIR) && rm -f $(SPARE_CLOCKS)
	@SPARE_LIST=$(SPARE_CLOCKS) SPARE_CLOCK_GATE=$(SPARE_CLOCK_GATE) $(call run_layout,scripts/spare_list.tcl,$(LOGS)/spare_clocks.log); \
		status=$$?; sed -n '/^Clock of/,$$p' $(SPARE_CLOCKS) 2>/dev/null; exit $$status

# Sign-off of the release at the release bars, and the project's own checks.
# Release 1.0's database is judged by signoff/naivasha_ici.toml once `make
# gds` has rebuilt it. Every check runs whatever an earlier one gave, and the
# target fails if any failed. SIGNOFF_ARGS may add --record after a change
# that moves the main figures.
SIGNOFF_ARGS ?=

# The grade's sign-off also reads release 1.2's final DEF, which its frozen
# check holds the grade to, and the memory BIST part's reads release 3.0's.
SIGNOFF_INPUTS = $(RELEASE_SOURCES) $(RELEASE_LAYOUT) routed-picture views $(if $(GRADE),$(if $(PART),,slot-reference)) \
	$(if $(filter mbist,$(PART)),compact-reference)

# Release 1.2's layout, built by a make of its own with the release's defaults
.PHONY: slot-reference
slot-reference:
	@env $(addprefix -u ,$(GRADE_UNEXPORT)) $(MAKE) --no-print-directory GRADE= release-1-2

# Release 3.0's layout, which the memory BIST part's frozen check holds it to
.PHONY: compact-reference
compact-reference:
	@env $(addprefix -u ,$(GRADE_UNEXPORT) $(FLOW_SETTINGS)) $(MAKE) --no-print-directory GRADE=114 PART=compact gds

signoff: $(SIGNOFF_INPUTS)
	@status=0; \
	env -u SIGNOFF_MODE signoff run $(RELEASE_CONFIG) $(RELEASE_ARGS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		make --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Power and drop in the memory test
# make mbist-test-power runs sign-off's power and drop checks with the clean
# memory test as the workload, on the part's routed layout.
TEST_POWER_CONFIG = signoff/$(DESIGN_TOP)_mbist_test.toml

.PHONY: test-power
test-power: $(PART_SOURCES)
	@[ "$(PART)" = mbist ] || { echo "test-power: only the memory BIST part has a memory test"; exit 1; }
	$(call require_layout,$(SYNTH_NETLIST) $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v $(FINAL)/$(DESIGN_TOP).gds)
	env -u SIGNOFF_MODE signoff run $(TEST_POWER_CONFIG) --only power,ir -j $(THREADS) --out $(BUILD)/signoff_test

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
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -no_splash -exit $(CHECK_FLOORPLAN_SCRIPT)

# Checks on the layout
# They read the routed database and fail while it is missing. CHECK_DEF and
# CHECK_NETLIST point them at another stage, such as the placed one, and
# SPEF_FILE, when given, replaces the extraction of a routed database.
CHECK_DEF ?= $(BUILD)/$(RELEASE_STAGE)/$(DESIGN_TOP).def
CHECK_NETLIST ?= $(BUILD)/$(RELEASE_STAGE)/$(DESIGN_TOP).v
CELL_TYP_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB ?= $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(if $(filter mbist,$(PART)),,sg13g2_sram/verilog/$(SRAM_CELL).v))
# The memory BIST part's SRAMs are simulated in the project's shell around
# the kit's core model, which checks a test's accesses and takes faults.
ifeq ($(PART),mbist)
KIT_MODELS += tb/models/sram_march_shell.sv
endif
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
# Release 1.1 kept release 1.0's RTL and bench for these checks, and release
# 1.2 takes its own patched copy.
ifneq ($(GRADE),)
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_BENCH_FILES = $(BENCH_FILES)
else ifeq ($(RELEASE),1.1)
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_BENCH_FILES = $(BENCH_FILES)
else
CHECK_RTL_FILES = $(ECO_1_2_RTL_FILES)
CHECK_BENCH_FILES = $(ECO_1_2_BENCH_FILES)
endif
export CHECK_DEF CHECK_NETLIST RCX_RULES

.PHONY: power scan-sim xcheck clock-report gate-rules proofs

require_layout = @for file in $(1); do \
		[ -f "$$file" ] || { echo "$$file is missing: build the layout first, or name another stage"; exit 1; }; \
	done

# Power
# Each run goes twice through the simulator. The first run is whole, so the
# bench and the clock gate rules must pass, and the window module finds the
# window. The second records activity from the window's start, and the
# window module stops it at the end. Both start from random flop values and
# the window module fills the SRAM models with random words, as in silicon, so
# that no net is unknown in the window and drops out of the activity.
# POWER_SIM_ARGS adds plusargs to every run (+sram_start=unknown keeps the
# SRAM models unknown at the start).
POWER_SIM_ARGS ?= $(BENCH_PERIOD_ARGS) $(GATE_RULES_ARGS)
POWER_DIR = $(BUILD)/power
POWER_ACTIVITY_WORKLOAD ?= $(POWER_DIR)/workload.saif
POWER_ACTIVITY_PARTIAL ?= $(POWER_DIR)/partial.saif
POWER_ACTIVITY_IDLE ?= $(POWER_DIR)/idle.saif
export POWER_ACTIVITY_WORKLOAD POWER_ACTIVITY_PARTIAL POWER_ACTIVITY_IDLE
POWER_SIM_FILES = $(KIT_MODELS) $(CHECK_NETLIST) $(CHECK_BENCH_FILES) tests/clock_gate_rules.sv tests/power_window.sv

# $(call power_activity,TEST)
power_activity = \
	echo "power: $(1) run, logs in $(POWER_DIR)"; \
	$(call run_netlist_sim,naivasha_ici_tb power_window,$(POWER_SIM_FILES) $(SIM_RANDOM_START) $(POWER_SIM_ARGS) +test=$(1),$(POWER_DIR)/$(1)_bench.log) \
		&& grep -q '^BENCH PASS' $(POWER_DIR)/$(1)_bench.log \
		|| { tail -5 $(POWER_DIR)/$(1)_bench.log; echo "power: the $(1) run failed on the netlist"; exit 1; }; \
	from=$$(sed -n 's/^POWER WINDOW $(1) from \([0-9]*\) ps$$/\1/p' $(POWER_DIR)/$(1)_bench.log); \
	[ -n "$$from" ] || { echo "power: the $(1) run shows no window"; exit 1; }; \
	$(call run_netlist_sim,naivasha_ici_tb power_window,$(POWER_SIM_FILES) $(SIM_RANDOM_START) $(POWER_SIM_ARGS) \
		$(call sim_activity,$(POWER_DIR)/$(1).saif,naivasha_ici_tb.dut,$$from) +test=$(1) +window_from=$$from,$(POWER_DIR)/$(1).log) \
		&& grep -q '^POWER WINDOW $(1) to' $(POWER_DIR)/$(1).log \
		|| { tail -5 $(POWER_DIR)/$(1).log; echo "power: the $(1) activity run failed"; exit 1; }

power: $(RELEASE_COPY)
	$(call require_layout,$(CHECK_DEF) $(CHECK_NETLIST))
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/power.txt
	@$(call power_activity,workload)
	@$(call power_activity,partial)
	@$(call power_activity,idle)
	@CHECK_LIBS="$(CELL_TYP_LIB) $(SRAM_TYP_LIB)" CHECK_WORK=$(POWER_DIR) POWER_REPORT=$(POWER_DIR)/power.txt \
		$(call run_layout,scripts/power.tcl,$(POWER_DIR)/power.log); \
		status=$$?; cat $(POWER_DIR)/power.txt 2>/dev/null; exit $$status

# SRAM power from access counts
# Each power run goes once through the simulator on the RTL, with a counter
# beside the bench that sorts every SRAM clock edge in the power check's
# window into reads and writes. The script prices them with the typical
# Liberty's clock-pin energies and adds the macros' leakage.
# The memory BIST part adds its clean memory test. Its window is the one that
# the run prints (FIGURE mbist_from_ns and mbist_to_ns), as the part's test
# power check takes it, so that test runs once alone for the figures and
# again with the counter set to them.
SRAM_POWER_DIR = $(BUILD)/sram_power
SRAM_POWER_TESTS := workload partial idle $(if $(filter mbist,$(PART)),mbist)
SRAM_POWER_ARGS_mbist := +mbist_check +mbist_complete=1
SRAM_FIGURE_TESTS := mbist

# $(call sram_run,TEST,TOPS,EXTRA FILES AND ARGUMENTS,LOG)
sram_run = \
	$(call run_netlist_sim,$(2),$(KIT_MODELS) $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) $(3) \
		+test=$(1) $(SRAM_POWER_ARGS_$(1)) $(BENCH_PERIOD_ARGS),$(4)); \
	status=$$?; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(4) \
		|| { tail -5 $(4); echo "sram-power: the $(1) run failed"; exit 1; }

# $(call sram_window,TEST): the window figures of a first run, as plusargs
sram_window = \
	$(call sram_run,$(1),naivasha_ici_tb,,$(SRAM_POWER_DIR)/$(1)_bench.log); \
	from=$$(sed -n 's/^FIGURE $(1)_from_ns \([0-9.]*\)$$/\1/p' $(SRAM_POWER_DIR)/$(1)_bench.log); \
	to=$$(sed -n 's/^FIGURE $(1)_to_ns \([0-9.]*\)$$/\1/p' $(SRAM_POWER_DIR)/$(1)_bench.log); \
	[ -n "$$from" ] && [ -n "$$to" ] \
		|| { echo "sram-power: the $(1) run prints no FIGURE $(1)_from_ns and $(1)_to_ns"; exit 1; }; \
	window="+sram_from_ns=$$from +sram_to_ns=$$to"

# $(call sram_count,TEST)
sram_count = \
	echo "sram-power: $(1) run, log in $(SRAM_POWER_DIR)"; \
	window=; \
	$(if $(filter $(1),$(SRAM_FIGURE_TESTS)),$(call sram_window,$(1));) \
	$(call sram_run,$(1),naivasha_ici_tb sram_access_count,tests/sram_access_count.sv $$window,$(SRAM_POWER_DIR)/$(1).log);

.PHONY: sram-power
sram-power: $(RELEASE_COPY)
	@mkdir -p $(SRAM_POWER_DIR) && rm -f $(SRAM_POWER_DIR)/sram_power.txt
	@$(foreach test,$(SRAM_POWER_TESTS),$(call sram_count,$(test)))
	@python3 scripts/sram_access_power.py --liberty $(SRAM_TYP_LIB) --out $(SRAM_POWER_DIR)/sram_power.txt \
		$(addprefix $(SRAM_POWER_DIR)/,$(addsuffix .log,$(SRAM_POWER_TESTS)))

# Clock tree at the slow and fast corners
CLOCK_DIR = $(BUILD)/clock
CELL_FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB ?= $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib

# $(call clock_corner,CORNER,LIBRARIES)
clock_corner = CHECK_LIBS="$(2)" CLOCK_CORNER=$(1) CHECK_WORK=$(CLOCK_DIR) CLOCK_REPORT_PART=$(CLOCK_DIR)/$(1).txt \
	$(call run_layout,scripts/clock_report.tcl,$(CLOCK_DIR)/$(1).log)

clock-report:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/slow.txt $(CLOCK_DIR)/fast.txt
	@$(call clock_corner,slow,$(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)); slow=$$?; \
	$(call clock_corner,fast,$(CELL_FAST_LIB) $(SRAM_FAST_LIB)); fast=$$?; \
	{ echo "Clock insertion delay, skew and SRAM clock lead"; echo; \
	  cat $(CLOCK_DIR)/slow.txt; echo; cat $(CLOCK_DIR)/fast.txt; } > $(CLOCK_DIR)/clock.txt; \
	cat $(CLOCK_DIR)/clock.txt; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ] && [ -s $(CLOCK_DIR)/slow.txt ] && [ -s $(CLOCK_DIR)/fast.txt ]

# Port-fed enables and the read bus
# The worst paths from si_valid to the root clock gate, from si_start to
# si_ready, along ring 0's read bus and of clk, at the slow corner. CHECK_DEF
# points it at the placed layout.
PATHS_DIR = $(BUILD)/paths

.PHONY: paths
paths:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(PATHS_DIR) && rm -f $(PATHS_DIR)/paths.txt
	@CHECK_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)" CHECK_WORK=$(PATHS_DIR) PATHS_REPORT=$(PATHS_DIR)/paths.txt \
		$(call run_layout,scripts/port_paths.tcl,$(PATHS_DIR)/paths.log); \
		status=$$?; grep -E '^(==|Layout| *[-0-9.]+ +slack|no path)' $(PATHS_DIR)/paths.txt 2>/dev/null; exit $$status

# Extra DRC rules
# The kit's extra rules on the compact part's or the memory BIST part's GDS,
# in a sign-off run of their own; a release run above 10,000 cells leaves
# them out.
EXTRA_DRC_CONFIG = $(if $(PART),signoff/$(DESIGN_TOP)_$(PART)_extra_drc.toml)

.PHONY: extra-drc
extra-drc:
	$(call require_layout,$(FINAL)/$(DESIGN_TOP).gds)
	@[ -n "$(EXTRA_DRC_CONFIG)" ] || { echo "extra-drc: only the compact parts have a configuration for it"; exit 1; }
	env -u SIGNOFF_MODE signoff run $(EXTRA_DRC_CONFIG) --only drc --out $(BUILD)/signoff_extra_drc

# Interface registers
# The worst setup path into each SRAM's address, write data and write enable
# registers and into its clock gates' enables, at the slow corner, on the
# routed layout or the one CHECK_DEF names.
INTERFACE_PATHS_REPORT = $(PATHS_DIR)/interface_paths.txt

.PHONY: interface-paths
interface-paths:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(PATHS_DIR) && rm -f $(INTERFACE_PATHS_REPORT)
	@CHECK_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)" CHECK_WORK=$(PATHS_DIR) INTERFACE_PATHS_REPORT=$(INTERFACE_PATHS_REPORT) \
		$(call run_layout,scripts/interface_paths.tcl,$(PATHS_DIR)/interface_paths.log); \
		status=$$?; cat $(INTERFACE_PATHS_REPORT) 2>/dev/null; exit $$status

# Same netlist as the grade
# The compact part takes the grade's synthesis unchanged: its synthesized
# netlist must equal, byte for byte, the one that the grade's own build
# folder gets from the same sources.
REFERENCE_NETLIST ?= build/naivasha_ici_114/synth/$(DESIGN_TOP).v

.PHONY: same-netlist
same-netlist: synth
	@[ -n "$(PART)" ] || { echo "same-netlist: only a part other than the grade's own compares its netlist"; exit 1; }
	@env $(addprefix -u ,$(GRADE_UNEXPORT) $(FLOW_SETTINGS)) $(MAKE) --no-print-directory GRADE=114 PART= synth >/dev/null
	@sha256sum $(SYNTH_NETLIST) $(REFERENCE_NETLIST)
	@cmp -s $(SYNTH_NETLIST) $(REFERENCE_NETLIST) && echo "same-netlist: $(SYNTH_NETLIST) equals $(REFERENCE_NETLIST)" \
		|| { echo "same-netlist: $(SYNTH_NETLIST) differs from $(REFERENCE_NETLIST)"; exit 1; }

# IR feed points
# The compact part's feed points come from its own routed DEF by
# scripts/power_sources.py, into the committed file that its sign-off
# configuration includes; power-sources writes it, and power-sources-check
# fails while the committed file differs from what the layout gives.
POWER_SOURCES_FILE = $(if $(PART),signoff/$(DESIGN_TOP)_$(PART).sources.toml)

.PHONY: power-sources power-sources-check
power-sources: gds
	@[ -n "$(POWER_SOURCES_FILE)" ] || { echo "power-sources: the strip's feed points stay as released"; exit 1; }
	python3 scripts/power_sources.py $(FINAL)/$(DESIGN_TOP).def $(POWER_SOURCES_FILE)

power-sources-check:
	$(call require_layout,$(FINAL)/$(DESIGN_TOP).def)
	@[ -n "$(POWER_SOURCES_FILE)" ] || { echo "power-sources-check: no generated feed points for this part"; exit 1; }
	@mkdir -p $(REPORTS_DIR) && python3 scripts/power_sources.py $(FINAL)/$(DESIGN_TOP).def $(REPORTS_DIR)/sources.toml
	@cmp -s $(REPORTS_DIR)/sources.toml $(POWER_SOURCES_FILE) \
		&& echo "power-sources-check: $(POWER_SOURCES_FILE) equals the feed points of $(FINAL)/$(DESIGN_TOP).def ($$(grep -c '^ *\["TopMetal1"' $(POWER_SOURCES_FILE)) points)" \
		|| { diff $(POWER_SOURCES_FILE) $(REPORTS_DIR)/sources.toml | head; echo "power-sources-check: $(POWER_SOURCES_FILE) differs from the layout's feed points"; exit 1; }

# Layout figures
# Outline, utilization, the band's cell density, routed wire and the clock
# tree's buffers and wire, on the routed layout or the one CHECK_DEF names.
LAYOUT_FIGURES_REPORT = $(REPORTS_DIR)/layout_figures.txt

.PHONY: layout-figures
layout-figures:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(LOGS) $(REPORTS_DIR) && rm -f $(LAYOUT_FIGURES_REPORT)
	@LAYOUT_FIGURES_REPORT=$(LAYOUT_FIGURES_REPORT) $(call run_layout,scripts/layout_figures.tcl,$(LOGS)/layout_figures.log); \
		status=$$?; cat $(LAYOUT_FIGURES_REPORT) 2>/dev/null; exit $$status

# Read buses
# Each ring's read path from its SRAM's read data pins to the merged read
# register, pin to pin, on the routed layout or the one CHECK_DEF names.
READ_BUS_REPORT = $(REPORTS_DIR)/read_bus.txt

.PHONY: read-bus
read-bus:
	$(call require_layout,$(CHECK_DEF))
	@mkdir -p $(LOGS) $(REPORTS_DIR) && rm -f $(READ_BUS_REPORT)
	@READ_BUS_REPORT=$(READ_BUS_REPORT) $(call run_layout,scripts/read_bus.tcl,$(LOGS)/read_bus.log); \
		status=$$?; cat $(READ_BUS_REPORT) 2>/dev/null; exit $$status

# Scan shift
# The chains are traced in the netlist first, which gives the bench their
# lengths and polarity and checks that every scan flop is in the chain of its
# clock.
SCAN_DIR = $(BUILD)/scan_sim

scan-sim:
	$(call require_layout,$(CHECK_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) --lef $(CELL_LEF) $(SRAM_LEF) \
		--plusargs $(SCAN_DIR)/chains.args > $(SCAN_DIR)/chains.txt 2>&1; \
		status=$$?; cat $(SCAN_DIR)/chains.txt; [ $$status -eq 0 ]
	@$(call run_netlist_sim,scan_shift_tb,$(KIT_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv \
		$$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)/shift.log); \
		status=$$?; grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift.log; \
		[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# Clock gate rules
# Every run of the bench goes through the simulator on the RTL with the gate
# checker bound beside it. The sign-off bench keeps to the ports, so it
# cannot see the gates.
GATE_RULES_DIR = $(BUILD)/gate_rules
# A run that sets Verilator's own random start is left out, because the
# simulator takes no such plusargs and the same test runs here plainly. The
# grade's runs carry their period, which BENCH_PERIOD_ARGS gives here. A
# run's plusargs are joined by @ into one word and split again for the run.
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("$(RELEASE_DESIGN)"))["bench"]["plusargs"] if "+verilator+" not in a))' | sed 's/@*+period_ns=[0-9.]*//g')

# The memory BIST part's test keeps the root gate open, which the rules
# allow only there.
GATE_RULES_ARGS = $(if $(filter mbist,$(PART)),+gate_rules_mbist)

gate-rules: $(RELEASE_COPY)
	@mkdir -p $(GATE_RULES_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/^+test=//; s/@+/_/g; s/[+=,:]/_/g'); \
		$(call run_netlist_sim,naivasha_ici_tb,$(KIT_MODELS) $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) tests/clock_gate_rules.sv $$(echo $$run | tr '@' ' ') $(BENCH_PERIOD_ARGS) $(GATE_RULES_ARGS),$(GATE_RULES_DIR)/$$name.log); \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GATE_RULES_DIR)/$$name.log \
			&& grep -q '^clock gate rules:' $(GATE_RULES_DIR)/$$name.log; then \
			echo "$$name: $$(grep '^clock gate rules:' $(GATE_RULES_DIR)/$$name.log)"; \
		else \
			echo "$$name FAILED: $$(grep -m1 'BENCH FAIL' $(GATE_RULES_DIR)/$$name.log)"; failed=1; \
		fi; \
	done; [ $$failed -eq 0 ]

# si_ready against a full write queue
# The framing and backpressure runs go through the simulator on the RTL
# with a counter beside the bench, for the specification's figures.
READY_LOW_DIR = $(BUILD)/ready_low
READY_LOW_TESTS = framing backpressure

.PHONY: ready-low
ready-low: $(RELEASE_COPY)
	@mkdir -p $(READY_LOW_DIR)
	@for test in $(READY_LOW_TESTS); do \
		$(call run_netlist_sim,naivasha_ici_tb,$(KIT_MODELS) $(CHECK_RTL_FILES) $(CHECK_BENCH_FILES) tests/ready_low_count.sv +test=$$test $(BENCH_PERIOD_ARGS),$(READY_LOW_DIR)/$$test.log) \
			&& grep -q '^BENCH PASS' $(READY_LOW_DIR)/$$test.log || { tail -5 $(READY_LOW_DIR)/$$test.log; exit 1; }; \
		echo "$$test: $$(grep '^READY LOW' $(READY_LOW_DIR)/$$test.log)"; \
	done

# Equivalent mutants
# Each proof compares a module with a copy that the script changes at run
# time, by k-induction from the reset. Each has a control change that must
# give a counterexample, and an undecided proof fails. The ring's proof
# assumes its requests low in reset, which the second script proves. The
# grade runs both on its own sources, after its proof that no SRAM is
# clocked at two consecutive edges. The memory BIST part runs all three on
# its patched copy, where the access rule covers the test's requests too,
# and then the proof of its surviving mutant in the ring.
FORMAL_DIR = $(BUILD)/formal
PROOF_RTL = $(if $(filter mbist,$(PART)),$(ECO_4_1_SOURCES)/rtl,$(ECO_2_1_SOURCES)/rtl)

proofs: $(PART_SOURCES)
ifneq ($(GRADE),)
	@status=0; \
	python3 tests/formal/prove_access_rule.py --rtl $(PROOF_RTL) --out $(FORMAL_DIR)/access_rule || status=1; \
	python3 tests/formal/prove_mutants.py --rtl $(PROOF_RTL) --out $(FORMAL_DIR) || status=1; \
	python3 tests/formal/prove_quiet_reset.py --rtl $(PROOF_RTL) --out $(FORMAL_DIR)/quiet_reset || status=1; \
	$(if $(filter mbist,$(PART)),python3 tests/formal/prove_mbist_survivors.py --rtl $(PROOF_RTL) --out $(FORMAL_DIR)/survivors || status=1;) \
	exit $$status
else
	@status=0; \
	python3 tests/formal/prove_mutants.py --out $(FORMAL_DIR) || status=1; \
	python3 tests/formal/prove_quiet_reset.py --out $(FORMAL_DIR)/quiet_reset || status=1; \
	exit $$status
endif

# Four-state start
# Three runs start from an all-X state with the compute reset, the fabric
# reset or both together. The other resets follow alone in each run.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BENCH = $(if $(GRADE),tests/xcheck_$(GRADE)_tb.sv,tests/xcheck_tb.sv)

xcheck:
	$(call require_layout,$(CHECK_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@python3 scripts/used_spares.py $(CHECK_NETLIST) --lef $(CELL_LEF) > $(XCHECK_DIR)/used_spares.args
	@failed=0; for first in compute fabric both; do \
		$(call run_netlist_sim,xcheck_tb,$(KIT_MODELS) $(CHECK_NETLIST) $(XCHECK_BENCH) +first=$$first \
			$$(cat $(XCHECK_DIR)/used_spares.args),$(XCHECK_DIR)/$$first.log); \
		status=$$?; grep -E 'unknown|first:|XCHECK' $(XCHECK_DIR)/$$first.log | head -8; \
		[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$$first.log || failed=1; \
	done; [ $$failed -eq 0 ]

# Release 1.1 sources
# Release 1.0's RTL and bench stay as they are, so that its database is
# rebuilt unchanged. Each later RTL or bench change is a patch in eco/, which
# is applied, in name order, to a copy of rtl/ and tb/ under build/eco.
ECO_SOURCES = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done

# Release 1.2 sources
# Release 1.2's patches sit in eco/release_1_2 and are applied, in name order,
# on top of release 1.1's to a copy of its sources under build/eco_1_2, so
# that release 1.1's copy, netlist and configuration stay as they are. The
# copy is synthesized by the unchanged script into a build folder of its own.
ECO_1_2 = eco/release_1_2
ECO_1_2_SOURCES = build/eco_1_2
ECO_1_2_PATCHES = $(sort $(wildcard $(ECO_1_2)/*.patch))
ECO_1_2_DESIGN = $(ECO_1_2)/design.json
ECO_1_2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_1_2_DESIGN)"))["files"]))')
ECO_1_2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_1_2_DESIGN)"))["bench"]["files"]))')
BUILD_1_2 = build/naivasha_ici_1_2
SYNTH_1_2_NETLIST = $(BUILD_1_2)/synth/$(DESIGN_TOP).v

.PHONY: eco-sources-1-2 synth-1-2
eco-sources-1-2: eco-sources
	@rm -rf $(ECO_1_2_SOURCES) && cp -r $(ECO_SOURCES) $(ECO_1_2_SOURCES)
	@for patch in $(ECO_1_2_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_1_2_SOURCES) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done

synth-1-2: eco-sources-1-2
	@$(MAKE) --no-print-directory synth BUILD=$(BUILD_1_2) RTL_FILES="$(ECO_1_2_RTL_FILES)"

# A patched copy replaces the last one only where it differs, so that runs
# that read the copy beside a make that writes it again see no gap.
keep_copy = if [ -d $(1) ] && diff -rq $(1) $(1).new > /dev/null; then rm -rf $(1).new; \
	else rm -rf $(1) && mv $(1).new $(1); fi

# Release 2.1 sources
# The grade's RTL and bench stay as frozen. Release 2.1's change, which the
# grade and the compact part take, is the patches in eco/release_2_1,
# applied in name order to a copy of rtl_114 and of the grade's bench under
# build/eco_2_1.
ECO_2_1 = eco/release_2_1
ECO_2_1_SOURCES = build/eco_2_1
ECO_2_1_PATCHES = $(sort $(wildcard $(ECO_2_1)/*.patch))

.PHONY: grade-sources
grade-sources:
	@rm -rf $(ECO_2_1_SOURCES).new && mkdir -p $(ECO_2_1_SOURCES).new/tb
	@cp -r rtl_114 $(ECO_2_1_SOURCES).new/rtl && cp tb/naivasha_ici_114_tb.sv $(ECO_2_1_SOURCES).new/tb/
	@for patch in $(ECO_2_1_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_2_1_SOURCES).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done
	@$(call keep_copy,$(ECO_2_1_SOURCES))

# Release 4.1 sources
# The memory BIST is a change on the grade's frozen RTL and bench: the
# patches in eco/release_4_0 and then those in eco/release_4_1 are applied,
# in name order, to a copy of rtl_114 and of the grade's bench under
# build/eco_4_1, with the controller added beside them. Release 4.1's
# patches carry release 2.1's change as it applies on top of release 4.0's.
ECO_4_0 = eco/release_4_0
ECO_4_1 = eco/release_4_1
ECO_4_1_SOURCES = build/eco_4_1
ECO_4_1_PATCHES = $(sort $(wildcard $(ECO_4_0)/*.patch)) $(sort $(wildcard $(ECO_4_1)/*.patch))

.PHONY: mbist-sources
mbist-sources:
	@rm -rf $(ECO_4_1_SOURCES).new && mkdir -p $(ECO_4_1_SOURCES).new/tb
	@cp -r rtl_114 $(ECO_4_1_SOURCES).new/rtl && cp $(ECO_4_0)/ici_mbist.v $(ECO_4_1_SOURCES).new/rtl/
	@cp tb/naivasha_ici_114_tb.sv $(ECO_4_1_SOURCES).new/tb/naivasha_ici_mbist_tb.sv
	@for patch in $(ECO_4_1_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_4_1_SOURCES).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done
	@$(call keep_copy,$(ECO_4_1_SOURCES))

# Mutants of the release 1.2 logic
# Each of the script's mutants of the writer's length event, the LENGTH
# register, its read-back and the ID version goes through every bench run,
# after the unchanged sources have passed them all.
.PHONY: status-mutants
status-mutants: eco-sources-1-2
	@python3 tests/status_length_mutants.py --out $(BUILD)/status_length_mutants --jobs 3 --threads $(THREADS)

# Random start
# The smoke test runs on the patched sources from random register values.
# Seed 7 starts the reset synchronizers released and needs the bench's reset
# edge, and seed 49 starts with the slicer's buffer full while its reset is low.
# The simulator starts RTL registers at X rather than at random values, and the
# reset clears X at time 0, so these runs are built with Verilator as the
# sign-off bench is.
# The grade runs seeds 7, 49 and 53 with tests/reset_level_start.sv, which
# makes every asynchronous reset act on its level from time zero, as the flops
# do in silicon. The simulator applies such a reset only on an edge, so without
# the model seeds 37 and 49 start with the compute reset low and no edge to
# come, and leave reset with the slicer's buffer still full.
RANDOM_START_DIR = $(BUILD)/random_start
RANDOM_START_SEEDS ?= $(if $(GRADE),7 49 53,7 49)
RANDOM_START_MODEL ?= $(if $(GRADE),tests/reset_level_start.sv)
ECO_DESIGN = eco/design.json
ifneq ($(GRADE),)
RANDOM_DESIGN = $(DESIGN_FILE)
else ifeq ($(RELEASE),1.1)
RANDOM_DESIGN = $(ECO_DESIGN)
else
RANDOM_DESIGN = $(ECO_1_2_DESIGN)
endif
RANDOM_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANDOM_DESIGN)"))["files"]))')
RANDOM_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANDOM_DESIGN)"))["bench"]["files"]))')

# $(call random_bench,FOLDER,EXTRA FILES)
random_bench = verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
		-DFUNCTIONAL --timescale 1ns/1ps --top-module naivasha_ici_tb -Mdir $(1)/obj -o bench -j $(THREADS) \
		$(KIT_MODELS) $(RANDOM_RTL_FILES) $(RANDOM_BENCH_FILES) $(2) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }

.PHONY: random-start random-sweep
random-start: $(RELEASE_COPY)
	@rm -rf $(RANDOM_START_DIR) && mkdir -p $(RANDOM_START_DIR)$(if $(RANDOM_START_MODEL), && echo "random start: asynchronous resets modelled as level-sensitive from time zero by $(RANDOM_START_MODEL) because the simulator applies them only on an edge")
	@$(call random_bench,$(RANDOM_START_DIR),$(RANDOM_START_MODEL))
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
		log=$(RANDOM_START_DIR)/smoke_seed$$seed.log; \
		$(RANDOM_START_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed +test=smoke $(BENCH_PERIOD_ARGS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'Assertion failed|BENCH FAIL' $$log; then \
			echo "seed $$seed: $$(grep -m1 'results checked' $$log)"; \
		else \
			echo "seed $$seed FAILED: $$(grep -m1 -E 'Assertion failed|BENCH FAIL|%Error' $$log)"; failed=1; \
		fi; \
	done; [ $$failed -eq 0 ]

# Random-start sweep
# The smoke test from seeds 1 to RANDOM_SWEEP_SEEDS, built as the sign-off
# bench is and built again with tests/reset_sync_edge.sv, which gives every
# asynchronous reset an edge. The sweep passes when every seed passes with
# that edge, and lists the seeds that fail without it.
RANDOM_SWEEP_DIR = $(BUILD)/random_sweep
RANDOM_SWEEP_SEEDS ?= 200

random-sweep: $(RELEASE_COPY)
	@rm -rf $(RANDOM_SWEEP_DIR) && mkdir -p $(RANDOM_SWEEP_DIR)/plain $(RANDOM_SWEEP_DIR)/edge
	@$(call random_bench,$(RANDOM_SWEEP_DIR)/plain)
	@$(call random_bench,$(RANDOM_SWEEP_DIR)/edge,tests/reset_sync_edge.sv)
	@status=0; for build in plain edge; do \
		failed=""; \
		for seed in $$(seq 1 $(RANDOM_SWEEP_SEEDS)); do \
			log=$(RANDOM_SWEEP_DIR)/$$build/seed$$seed.log; \
			$(RANDOM_SWEEP_DIR)/$$build/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed +test=smoke $(BENCH_PERIOD_ARGS) > $$log 2>&1 \
				&& grep -q '^BENCH PASS' $$log && ! grep -qE 'Assertion failed|BENCH FAIL' $$log || failed="$$failed $$seed"; \
		done; \
		echo "$$build: $$(( $(RANDOM_SWEEP_SEEDS) - $$(echo $$failed | wc -w) )) of $(RANDOM_SWEEP_SEEDS) seeds pass; failing:$${failed:- none}"; \
		if [ $$build = edge ] && [ -n "$$failed" ]; then status=1; fi; \
	done; exit $$status

# Continuous integration: the model check, lock, design, bench, coverage and mutants
# of the release 1.2 sources, the random-start runs,
# the flow through placement with its checks, equivalence, the early
# sign-off, the floorplan check, the clock gate rules, the mutants of the
# release 1.2 logic and the mutant proofs; then the grade's, and the compact
# part's netlist, flow checks, early sign-off and floorplan check, and the
# memory BIST part's lock, design, bench, flow checks, equivalence, early
# sign-off and floorplan check.
.PHONY: ci
ci:
	bash scripts/ci.sh

# The grade's pin-out
# Release 1.2's signal pins as place_pin commands, for the grade's floorplan.
# The file is committed, so that the grade builds without release 1.2's
# layout, and is written again only by this target.
.PHONY: slot-pins
slot-pins: release-1-2
	python3 scripts/slot_pins.py $(RELEASE_1_2)/$(DESIGN_TOP).def --out flow/slot_pins.tcl \
		--source "release 1.2's final DEF ($(RELEASE_1_2)/$(DESIGN_TOP).def)"

# Release 3.0's pin-out
# Release 3.0's signal pins as place_pin commands, for the floorplans of the
# compact part's later releases and of the memory BIST part. The file is
# committed, so that the parts build without release 3.0's layout, and is
# written again only by this target. The compact part now takes the file
# itself, so the target gives the same pins again.
.PHONY: compact-pins
compact-pins:
	@env $(addprefix -u ,$(GRADE_UNEXPORT)) $(MAKE) --no-print-directory GRADE=114 PART=compact gds
	python3 scripts/slot_pins.py build/naivasha_ici_compact/final/$(DESIGN_TOP).def --out flow/compact_pins.tcl \
		--source "release 3.0's final DEF (build/naivasha_ici_compact/final/$(DESIGN_TOP).def)"

# 114.29 MHz grade
# make grade-TARGET runs TARGET with GRADE=114, into the grade's build folder.
# The variables that this make exports and a default may not override are
# taken out of the environment first, so that the grade's own apply.
GRADE_UNEXPORT = RTL_FILES CHECK_DEF CHECK_NETLIST POWER_ACTIVITY_WORKLOAD POWER_ACTIVITY_PARTIAL POWER_ACTIVITY_IDLE SPARE_CLOCK_GATE

grade-%:
	@env $(addprefix -u ,$(GRADE_UNEXPORT)) $(MAKE) --no-print-directory GRADE=114 $*

# Compact part
# make compact-TARGET runs TARGET with GRADE=114 PART=compact, into the
# compact part's build folder.
compact-%:
	@env $(addprefix -u ,$(GRADE_UNEXPORT)) $(MAKE) --no-print-directory GRADE=114 PART=compact $*

# Compact part with memory BIST
# make mbist-TARGET runs TARGET with GRADE=114 PART=mbist, into the part's
# build folder.
mbist-%:
	@env $(addprefix -u ,$(GRADE_UNEXPORT)) $(MAKE) --no-print-directory GRADE=114 PART=mbist $*

# A script of one's own in the layout tool, with this part's settings and
# folders: make tcl SCRIPT=FILE
.PHONY: tcl
tcl:
	@mkdir -p $(LOGS); $(call run_layout,$(SCRIPT),$(LOGS)/tcl.log); status=$$?; cat $(LOGS)/tcl.log; exit $$status
