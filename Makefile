# FLOW
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

# LANES
# The top module's default is the one setting. The flow passes no value of its own, so that the bench, equivalence
# and the netlist describe the same design, and it stops when any module or the caller disagrees.
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/velvetleaf.sv)
ifeq ($(RTL_LANES),)
$(error no LANES default found in rtl/velvetleaf.sv)
endif
ifneq ($(origin LANES),undefined)
ifneq ($(LANES),$(RTL_LANES))
$(error LANES is set to $(LANES) here but rtl/velvetleaf.sv sets $(RTL_LANES); change the RTL default instead)
endif
endif
LANES := $(RTL_LANES)

# DESIGN
# Each design's die, macros, constraints and grades are set in flow/designs/$(DESIGN).mk, and the stages read
# them from the environment.
DESIGN ?= velvetleaf
ifeq ($(wildcard flow/designs/$(DESIGN).mk),)
$(error no settings for DESIGN=$(DESIGN) in flow/designs)
endif
include flow/designs/$(DESIGN).mk
BUILD ?= build/$(DESIGN_NAME)
DESIGN_SETTINGS = flow/designs/$(DESIGN).mk

export FLOW_HOME NUM_CORES LANES
export DESIGN DESIGN_NAME DESIGN_JSON ENVELOPE_RAM COEFFICIENT_RAM CAPTURE_RAM SRAMS BUILD
export CORE_WIDTH FROZEN_CORE_HEIGHT FROZEN_DIE
export BUILD_DIR := $(abspath $(BUILD))
# SPEED GRADE
# The chip's layout is built for the 100 MHz grade, whose constraints are those of the 87.5 MHz grade with
# CORE_CLK at 10.0 ns; sign-off then judges the one layout at both grades. Every stage reads its modes from the
# design's FLOW_CONSTRAINTS folder.
export CONSTRAINTS := $(abspath $(FLOW_CONSTRAINTS))
export PROJECT_ROOT := $(CURDIR)
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
STAGE = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
MODES = func bist shift

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CONSTRAINT_FILES := $(wildcard flow/constraints/* $(FLOW_CONSTRAINTS)/*.sdc)
STAGE_COMMON := $(DESIGN_SETTINGS) flow/scripts/setup.tcl flow/scripts/rc.tcl $(CONSTRAINT_FILES)

.PHONY: synth floorplan macros scan grid place timing check-floorplan probe early picture flow-ci clean-flow ci rtl-signoff FORCE

synth: $(BUILD)/synth/1_2_yosys.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
scan: $(BUILD)/4_scan.odb
grid: $(BUILD)/5_grid.odb
place: $(BUILD)/placed.odb
timing: $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).txt)
picture: $(BUILD)/reports/placed.png

# INPUT HASHES
# Each step depends on a file that holds the hash of its inputs and settings. The file is rewritten only when
# the hash changes, so a file that is merely touched or checked out again reruns nothing.
HASHES = $(BUILD)/hashes
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(HASHES)/synth.sha: FORCE
	@defaults="$$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' $(RTL) | sort -u)"; \
	  if [ "$$defaults" != "$(LANES)" ]; then echo "LANES defaults in the RTL disagree: $$defaults"; exit 1; fi
	$(call hash_inputs,LANES=$(LANES),$(DESIGN_JSON) $(DESIGN_SETTINGS) $(RTL) flow/config.mk \
	  $(sort flow/constraints/func.sdc $(SYNTH_SDC)))
$(HASHES)/floorplan.sha: $(BUILD)/synth/1_2_yosys.v FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/floorplan.tcl)
$(HASHES)/macros.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/macros.tcl)
$(HASHES)/scan.sha: $(BUILD)/3_macros.odb FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/scan.tcl)
$(HASHES)/grid.sha: $(BUILD)/4_scan.odb FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/grid.tcl)
$(HASHES)/place.sha: $(BUILD)/5_grid.odb FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/timing.tcl)
$(HASHES)/timing.sha: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,,$< $(STAGE_COMMON) flow/scripts/timing.tcl)

# SYNTHESIS
$(BUILD)/synth/1_2_yosys.v: $(HASHES)/synth.sha
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	mkdir -p $(@D)
	cp $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN_NAME)/base/synth_stat.txt $(@D)/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# STAGES
# Each stage reads the database of the one before and writes its own.
$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan.sha
$(BUILD)/3_macros.odb: $(HASHES)/macros.sha
$(BUILD)/4_scan.odb: $(HASHES)/scan.sha
$(BUILD)/5_grid.odb: $(HASHES)/grid.sha
$(BUILD)/placed.odb: $(HASHES)/place.sha

$(BUILD)/2_floorplan.odb: STEP = floorplan
$(BUILD)/3_macros.odb: STEP = macros
$(BUILD)/4_scan.odb: STEP = scan
$(BUILD)/5_grid.odb: STEP = grid
$(BUILD)/placed.odb: STEP = place

$(BUILD)/%.odb:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE) flow/scripts/$(STEP).tcl 2>&1 | tee $(BUILD)/logs/$(STEP).log

# TIMING
# One run for each mode. Each fails when its worst setup slack lies below the mode's floor.
$(BUILD)/reports/timing_%.txt: $(HASHES)/timing.sha
	mkdir -p $(BUILD)/logs
	MODE=$* $(STAGE) flow/scripts/timing.tcl 2>&1 | tee $(BUILD)/logs/timing_$*.log

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	PLACED_DB=$(BUILD)/placed.odb $(STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Global route of the placed database, with its slack on global-route parasitics and the nets that detour.
probe: $(BUILD)/placed.odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(STAGE) flow/scripts/probe.tcl 2>&1 | tee $(BUILD)/logs/probe.log

early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/placed.odb --out $(BUILD)/early 2>&1 | tee $(BUILD)/logs/early.log

PYTHON_EXE ?= python3
$(BUILD)/reports/placed.png: $(BUILD)/placed.odb flow/scripts/picture.tcl flow/scripts/picture.py
	PICTURE_STAGE=placed $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD)/reports/placed.boxes $@
	test -s $@

# CI
# The RTL's sign-off groups for the chip at both grades and for the derivative, and beside them placement, its
# timing in every mode, the early sign-off and the floorplan check, from a clean build. The two share nothing but
# the build folder, and both verdicts count.
ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory rtl-signoff > $(BUILD)/ci_rtl.log 2>&1 & rtl=$$!; \
	  $(MAKE) --no-print-directory flow-ci; flow=$$?; \
	  wait $$rtl; rtl=$$?; cat $(BUILD)/ci_rtl.log; \
	  echo "ci: rtl-signoff exit $$rtl, flow-ci exit $$flow"; test $$rtl -eq 0 -a $$flow -eq 0

rtl-signoff:
	mkdir -p $(BUILD)
	signoff run signoff/velvetleaf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_rtl \
	  2>&1 | tee $(BUILD)/signoff_rtl.log
	signoff run signoff/velvetleaf_100.toml --only lock,design,bench --out $(BUILD)/signoff_rtl_100 \
	  2>&1 | tee $(BUILD)/signoff_rtl_100.log
	signoff run signoff/velvetleaf_1k.toml --only lock,design,bench --out $(BUILD)/signoff_rtl_1k \
	  2>&1 | tee $(BUILD)/signoff_rtl_1k.log

flow-ci:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory timing
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(BUILD)/lib $(BUILD)/logs $(BUILD)/reports $(BUILD)/early $(BUILD)/hashes \
	  $(BUILD)/*.odb

# OWN CHECKS
-include scripts/checks.mk

# BACK END
# Clock tree, routing, ECO and the final database, each from the database before it.
.PHONY: cts scan-hold route eco final gds routed-picture
cts: $(BUILD)/cts.odb
scan-hold: $(BUILD)/scan_hold.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/6_final.odb
gds: $(BUILD)/final/6_final.gds

BACK_END_COMMON := $(STAGE_COMMON) flow/scripts/backend.tcl

$(HASHES)/cts.sha: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,,$< $(BACK_END_COMMON) flow/scripts/timing.tcl flow/scripts/cts.tcl flow/scripts/spares.tcl)
$(HASHES)/scan_hold.sha: $(BUILD)/cts.odb FORCE
	$(call hash_inputs,,$< $(BACK_END_COMMON) flow/scripts/scan_hold.tcl)
$(HASHES)/route.sha: $(BUILD)/scan_hold.odb FORCE
	$(call hash_inputs,,$< $(BACK_END_COMMON) flow/scripts/route.tcl flow/scripts/clock_stubs.tcl)
$(HASHES)/eco.sha: $(BUILD)/routed.odb FORCE
	$(call hash_inputs,ECO_APPLY=$(ECO_APPLY),$< $(BACK_END_COMMON) flow/scripts/eco_names.tcl flow/scripts/eco.tcl flow/scripts/clock_stubs.tcl scripts/spef_opens.py)
$(HASHES)/final.sha: $(BUILD)/eco.odb FORCE
	$(call hash_inputs,,$< $(BACK_END_COMMON) flow/scripts/finish.tcl)
$(HASHES)/gds.sha: $(BUILD)/final/6_final.odb FORCE
	$(call hash_inputs,,$< $(BUILD)/final/6_final.def flow/scripts/gds.py flow/scripts/fill.py)

$(BUILD)/cts.odb: $(HASHES)/cts.sha
$(BUILD)/scan_hold.odb: $(HASHES)/scan_hold.sha
$(BUILD)/routed.odb: $(HASHES)/route.sha
$(BUILD)/eco.odb: $(HASHES)/eco.sha
ifeq ($(EDITS)$(PATCH),)
$(BUILD)/final/6_final.odb: $(HASHES)/final.sha
endif

$(BUILD)/cts.odb: STEP = cts
$(BUILD)/scan_hold.odb: STEP = scan_hold
$(BUILD)/routed.odb: STEP = route
$(BUILD)/final/6_final.odb: STEP = finish

# The ECO reads sign-off's own extraction of its input, one file for each corner, and runs up to three rounds:
# each judges the one before on a new extraction, and the rounds end once one has nothing left to repair. A
# round whose result has an open net, a route violation or more antenna nets than its input hands on its input, and so does a
# round that stops, which the round's status line says. ECO_APPLY=0 passes the routed database through.
ECO_APPLY ?= 1
$(BUILD)/eco.odb:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	if [ "$(ECO_APPLY)" != 1 ]; then echo "eco: not applied (ECO_APPLY=$(ECO_APPLY))" | tee $(BUILD)/logs/eco.log; \
	  cp $(BUILD)/routed.odb $@; exit 0; fi; \
	cp $(BUILD)/routed.odb $(BUILD)/eco_round0.odb; rm -f $(BUILD)/eco_round*.status; \
	for round in 1 2 3; do \
	  export ECO_INPUT=eco_round$$((round - 1)) ECO_OUTPUT=eco_round$$round ECO_ROUND=$$round; \
	  $(STAGE) flow/scripts/eco_names.tcl 2>&1 | tee $(BUILD)/logs/eco_names_$$round.log || exit 1; \
	  signoff run signoff/$(DESIGN_NAME).toml --only parasitics --out $(BUILD)/eco_parasitics \
	    -D odb=$(BUILD)/eco_input.odb 2>&1 | tee $(BUILD)/logs/eco_parasitics_$$round.log || exit 1; \
	  test -s $(BUILD)/eco_parasitics/parasitics/slow_1p08V_125C.spef || exit 1; \
	  test -s $(BUILD)/eco_parasitics/parasitics/fast_1p32V_m40C.spef || exit 1; \
	  if ! $(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_$$round.log || \
	    ! test -s $(BUILD)/eco_round$$round.status; then \
	    echo "done round $$round stopped, see logs/eco_$$round.log; round $$((round - 1)) is handed on" \
	      > $(BUILD)/eco_round$$round.status; \
	    cp $(BUILD)/eco_round$$((round - 1)).odb $(BUILD)/eco_round$$round.odb; \
	  fi; \
	  last=$$round; \
	  if grep -q '^done' $(BUILD)/eco_round$$round.status; then break; fi; \
	done; \
	cat $(BUILD)/eco_round*.status | tee $(BUILD)/reports/eco_rounds.txt; \
	cp $(BUILD)/eco_round$$last.odb $@

# METAL-ONLY CHANGE
# With EDITS set to an edit list, the final database is the base's (ECO_BASE, made by make eco-base) with the list
# applied: spares' pins leave their ties, base pins move to new nets, and only the nets that the list touches
# are routed again, around every other wire held as it was. Cells, fill, ties and diodes stay where they are.
EDITS ?=
ECO_BASE ?= build/base_$(DESIGN_NAME)
ECO_WORK = $(BUILD)/metal_eco
ECO_SCRIPTS = flow/scripts/eco_edit.tcl flow/scripts/eco_patches.py flow/scripts/eco_route.tcl flow/scripts/eco_splice.py \
  flow/scripts/eco_final.tcl scripts/eco_markers.tcl

ifneq ($(EDITS),)
$(HASHES)/metal_eco.sha: $(ECO_BASE)/final/6_final.odb FORCE
	$(call hash_inputs,,$< $(EDITS) $(ECO_SCRIPTS) $(BACK_END_COMMON))
$(BUILD)/final/6_final.odb: $(HASHES)/metal_eco.sha
	rm -rf $(ECO_WORK) $(BUILD)/final
	mkdir -p $(ECO_WORK) $(BUILD)/logs $(BUILD)/reports
	ECO_BASE_DB=$(ECO_BASE)/final/6_final.odb ECO_EDITS=$(EDITS) ECO_WORK=$(ECO_WORK) \
	  $(STAGE) flow/scripts/eco_edit.tcl 2>&1 | tee $(BUILD)/logs/metal_eco_edit.log
	$(PYTHON) flow/scripts/eco_patches.py $(ECO_WORK)/edited.def $(ECO_WORK)/patches.txt
	ECO_WORK=$(ECO_WORK) $(STAGE) flow/scripts/eco_route.tcl 2>&1 | tee $(BUILD)/logs/metal_eco_route.log
	$(PYTHON) flow/scripts/eco_splice.py $(ECO_WORK)/edited.def $(ECO_WORK)/routed.def $(ECO_WORK)/touched_nets.txt \
	  $(ECO_WORK)/spliced.def 2>&1 | tee $(BUILD)/logs/metal_eco_splice.log
	ECO_WORK=$(ECO_WORK) $(STAGE) flow/scripts/eco_final.tcl 2>&1 | tee $(BUILD)/logs/metal_eco_final.log
	cp $(ECO_WORK)/route_drc.rpt $(BUILD)/reports/metal_eco_route_drc.rpt
	ODB=$@ MARKERS=$(ECO_WORK)/route_drc.rpt REPORT=$(BUILD)/reports/metal_eco_markers.txt \
	  $(STAGE) scripts/eco_markers.tcl 2>&1 | tee $(BUILD)/logs/metal_eco_markers.log
	cp $(ECO_BASE)/reports/scan_chains.txt $(ECO_BASE)/reports/spare_points.txt $(BUILD)/reports/
	cp $(ECO_WORK)/edits.txt $(BUILD)/reports/metal_eco_pins.txt
	cp $(ECO_WORK)/routed_nets.txt $(BUILD)/reports/metal_eco_nets.txt
	test -s $@
endif

# FUNCTIONAL CHANGE
# With PATCH set to a design's patch (flow/eco/DESIGN.patch), the final database is the base's (ECO_BASE, made by
# make eco-base) with the patch applied: new cells and registers go into free sites near their nets, changed roots
# move to their new nets, dead cells go, and only the nets that the patch touches are routed again, around every
# other wire held as it was. The patch is a generated file: the stage derives it again from this commit's netlist
# against the base and stops where it differs from the committed one.
PATCH ?=
LOGIC_WORK = $(BUILD)/logic_eco
LOGIC_SCRIPTS = flow/scripts/eco_patch.py flow/scripts/eco_logic.tcl flow/scripts/eco_logic_repair.tcl flow/scripts/eco_crossing.tcl \
  flow/scripts/eco_patches.py \
  flow/scripts/eco_route.tcl flow/scripts/eco_splice.py flow/scripts/eco_final.tcl flow/scripts/eco_reroute.tcl scripts/eco_markers.tcl
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATCH_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach ram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(ram)_typ_1p20V_25C.lib)
PATCH_COMMAND = $(PYTHON) flow/scripts/eco_patch.py --new $(BUILD)/synth/1_2_yosys.v --base-netlist $(ECO_BASE)/final/6_final.v \
  --base-def $(ECO_BASE)/final/6_final.def $(foreach lib,$(PATCH_LIBERTY),--liberty $(lib))

.PHONY: patch
patch: $(BUILD)/synth/1_2_yosys.v
	test -s $(ECO_BASE)/final/6_final.v || { echo "patch: no base in $(ECO_BASE); run make eco-base"; exit 1; }
	mkdir -p $(BUILD)/reports
	$(PATCH_COMMAND) --out flow/eco/$(DESIGN_NAME).patch --summary $(BUILD)/reports/eco_patch.txt

# The patch's route needs more of the router's iterations than a metal fix, and plateaus by the fifteenth (run 039,
# t3 and t5: 145 and 172 markers after 10, 136 and 159 after 15, 132 and 158 after 30); the cleanup rounds do the rest.
LOGIC_ROUTE_ITERATIONS ?= 15
# Each route takes the nets of edited.def that have lost their wires, holds every other wire, and splices the
# result into the final database (eco_final.tcl). The markers of each route are measured again in that database.
define logic_route
	$(PYTHON) flow/scripts/eco_patches.py $(LOGIC_WORK)/edited.def $(LOGIC_WORK)/patches.txt
	ECO_WORK=$(LOGIC_WORK) ECO_ROUTE_ITERATIONS=$(LOGIC_ROUTE_ITERATIONS) \
	  $(STAGE) flow/scripts/eco_route.tcl 2>&1 | tee $(BUILD)/logs/logic_eco_route_$(1).log
	$(PYTHON) flow/scripts/eco_splice.py $(LOGIC_WORK)/edited.def $(LOGIC_WORK)/routed.def $(LOGIC_WORK)/touched_nets.txt \
	  $(LOGIC_WORK)/spliced.def 2>&1 | tee $(BUILD)/logs/logic_eco_splice_$(1).log
	ECO_WORK=$(LOGIC_WORK) $(STAGE) flow/scripts/eco_final.tcl 2>&1 | tee $(BUILD)/logs/logic_eco_final_$(1).log
	cp $(LOGIC_WORK)/route_drc.rpt $(BUILD)/reports/logic_eco_route_drc_$(1).rpt
	ODB=$(BUILD)/final/6_final.odb MARKERS=$(LOGIC_WORK)/route_drc.rpt REPORT=$(BUILD)/reports/logic_eco_markers_$(1).txt \
	  $(STAGE) scripts/eco_markers.tcl > $(BUILD)/logs/logic_eco_markers_$(1).log 2>&1 || true
	test -s $(BUILD)/reports/logic_eco_markers_$(1).txt
endef

# After the patch's own route, up to two rounds repair the new paths on sign-off's extraction, functional mode
# first and then shift's hold, each routed like the patch. A round that changes nothing ends them.
ifneq ($(PATCH),)
$(HASHES)/logic_eco.sha: $(ECO_BASE)/final/6_final.odb $(BUILD)/synth/1_2_yosys.v FORCE
	$(call hash_inputs,,$(ECO_BASE)/final/6_final.odb $(BUILD)/synth/1_2_yosys.v $(PATCH) $(LOGIC_SCRIPTS) $(BACK_END_COMMON))
$(BUILD)/final/6_final.odb: $(HASHES)/logic_eco.sha
	rm -rf $(LOGIC_WORK) $(BUILD)/final
	mkdir -p $(LOGIC_WORK) $(BUILD)/logs $(BUILD)/reports
	$(PATCH_COMMAND) --out $(LOGIC_WORK)/patch.txt --summary $(BUILD)/reports/eco_patch.txt 2>&1 | tee $(BUILD)/logs/eco_patch.log
	cmp $(LOGIC_WORK)/patch.txt $(PATCH) || { echo "eco: the patch derived here differs from $(PATCH)"; exit 1; }
	ECO_BASE_DB=$(ECO_BASE)/final/6_final.odb ECO_PATCH=$(PATCH) ECO_WORK=$(LOGIC_WORK) \
	  ECO_BASE_CHAINS=$(ECO_BASE)/reports/scan_chains.txt \
	  $(STAGE) flow/scripts/eco_logic.tcl 2>&1 | tee $(BUILD)/logs/logic_eco_edit.log
	cp $(LOGIC_WORK)/touched_nets.txt $(BUILD)/reports/logic_eco_touched.txt
	$(MAKE) --no-print-directory logic-route ROUTE_NAME=patch PATCH=$(PATCH)
	cp $(LOGIC_WORK)/routed_nets.txt $(BUILD)/reports/logic_eco_nets.txt
	for round in 1 2; do \
	  changed=0; \
	  for mode in func shift; do \
	    signoff run signoff/$(DESIGN_NAME).toml --only parasitics --out $(LOGIC_WORK)/parasitics \
	      -D odb=$(BUILD)/final/6_final.odb 2>&1 | tee $(BUILD)/logs/logic_eco_parasitics_$${round}_$$mode.log || exit 1; \
	    cp $(BUILD)/final/6_final.odb $(LOGIC_WORK)/round_input.odb; \
	    ECO_INPUT=$(LOGIC_WORK)/round_input.odb ECO_MODE=$$mode ECO_WORK=$(LOGIC_WORK) \
	      ECO_SPEF=$(LOGIC_WORK)/parasitics/parasitics \
	      $(STAGE) flow/scripts/eco_logic_repair.tcl 2>&1 | tee $(BUILD)/logs/logic_eco_repair_$${round}_$$mode.log || exit 1; \
	    cat $(LOGIC_WORK)/repair_$$mode.txt >> $(BUILD)/reports/logic_eco_rounds.txt; \
	    if [ -s $(LOGIC_WORK)/touched_nets.txt ]; then \
	      $(MAKE) --no-print-directory logic-route ROUTE_NAME=$${round}_$$mode PATCH=$(PATCH) || exit 1; changed=1; \
	    fi; \
	  done; \
	  if [ $$changed = 0 ]; then break; fi; \
	done
	cp $(LOGIC_WORK)/scan_chains.txt $(BUILD)/reports/scan_chains.txt
	cp $(ECO_BASE)/reports/spare_points.txt $(BUILD)/reports/
	cp $(LOGIC_WORK)/edits.txt $(BUILD)/reports/logic_eco_edits.txt
	test -s $@

# Most markers of a scratch route are spacing to a held wire's end extension, which the layout does not have (run
# 039, t3: 10 of 132 in the final layout). The nets of every marker that eco_markers.tcl finds in the final layout
# are routed again, up to three times, and the stage stops if any is left.
.PHONY: logic-route
logic-route:
	$(call logic_route,$(ROUTE_NAME))
	last=$(ROUTE_NAME); \
	  for cleanup in 1 2 3; do \
	    if grep -q "^eco_markers: PASS" $(BUILD)/reports/logic_eco_markers_$$last.txt; then break; fi; \
	    cp $(BUILD)/final/6_final.odb $(LOGIC_WORK)/round_input.odb; \
	    ECO_INPUT=$(LOGIC_WORK)/round_input.odb ECO_MARKERS=$(BUILD)/reports/logic_eco_markers_$$last.txt \
	      ECO_WORK=$(LOGIC_WORK) $(STAGE) flow/scripts/eco_reroute.tcl 2>&1 \
	      | tee $(BUILD)/logs/logic_eco_reroute_$(ROUTE_NAME)_$$cleanup.log || exit 1; \
	    $(MAKE) --no-print-directory logic-route-once ROUTE_NAME=$(ROUTE_NAME)_cleanup$$cleanup PATCH=$(PATCH) || exit 1; \
	    last=$(ROUTE_NAME)_cleanup$$cleanup; \
	  done; \
	  grep "^eco_markers:" $(BUILD)/reports/logic_eco_markers_$$last.txt; \
	  grep -q "^eco_markers: PASS" $(BUILD)/reports/logic_eco_markers_$$last.txt

.PHONY: logic-route-once
logic-route-once:
	$(call logic_route,$(ROUTE_NAME))
endif

# The kit's seal ring and metal fill go into the top cell of the streamed layout.
$(BUILD)/final/6_final.gds: $(HASHES)/gds.sha
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) flow/scripts/gds.py $(BUILD)/final/6_final.def $@ 2>&1 | tee $(BUILD)/logs/gds.log

# The routed chip before fill, for the README.
routed-picture: $(BUILD)/final/6_final.gds flow/scripts/routed_picture.py
	$(PYTHON_EXE) flow/scripts/routed_picture.py $(BUILD)/final/gds/$(DESIGN_NAME)_unfilled.gds $(BUILD)/reports/routed.png
	test -s $(BUILD)/reports/routed.png

# HAND-OFF VIEWS
# GDS, netlist and SPEF come from the final stage. Liberty is written a corner a session, at the func mode of the
# grade that the layout is built for. The SDC of every mode is written for every signed-off grade, from the mode's
# files in that grade's sign-off configuration, into final/views/sdc/DESIGN[GRADE]_MODE.sdc.
.PHONY: views
views: $(BUILD)/final/6_final.gds
	mkdir -p $(BUILD)/logs
	for corner in slow typ fast; do \
	  CORNER=$$corner $(STAGE) flow/scripts/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$corner.log || exit 1; \
	done
	for grade in $(SIGNOFF_GRADES); do \
	  for mode in $(MODES); do \
	    files="$$($(PYTHON) flow/scripts/mode_sdc.py signoff/$(DESIGN_NAME)$$grade.toml $$mode)" || exit 1; \
	    SDC_FILES="$$files" SDC_OUT=$(BUILD)/final/views/sdc/$(DESIGN_NAME)$${grade}_$$mode.sdc \
	      $(STAGE) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_sdc$${grade}_$$mode.log || exit 1; \
	  done; \
	done

# SIGN-OFF
# Parallel jobs of one sign-off run. make signoff runs one grade after the other (WHOLE RUN below); run 023's
# sign-off ran alone at 14 jobs within the machine's memory.
SIGNOFF_CORES ?= 14
# The spare-cell table of the integration notes, from a final database: make spare-table SPARE_RUN="run 016"
SPARE_RUN ?= the release run
SPARE_EDITS ?=
.PHONY: spare-table
spare-table:
	SPARE_DB=$(BUILD)/final/6_final.odb SPARE_RUN="$(SPARE_RUN)" SPARE_DOC=doc/integration.rst \
	  SPARE_POINTS=$(BUILD)/reports/spare_points.txt $(if $(SPARE_EDITS),SPARE_EDITS=$(SPARE_EDITS)) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/spare_table.tcl

# METAL-ONLY SIGN-OFF
# The base is the released layout, rebuilt from its own commit (BASE_COMMIT) into ECO_BASE by make eco-base, and
# its GDS layers must equal the release's record (BASE_LAYERS). make eco-signoff then applies the edit list
# (RELEASE_EDITS) on the base's final database, with the resynthesised RTL of this commit as the reference
# netlist, and runs every check of METAL_CONFIG, a configuration that adds [frozen] with base_layers against the
# base, and the own checks with the edit list's spares and the base's supply wiring. ECO_REFERENCE, an earlier
# run's GDS layer list of the same change, must then match every layer of the final GDS. Release 1.3's own
# configuration lives at its commit, b2789e2, where make eco-signoff rebuilds it.
BASE_COMMIT ?=
BASE_LAYERS ?=
RELEASE_EDITS ?=
METAL_CONFIG ?=
ECO_MASKS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
ECO_REFERENCE ?=
.PHONY: eco-base
eco-base:
	test -n "$(BASE_COMMIT)" || { echo "eco-base: set BASE_COMMIT to the release's commit"; exit 1; }
	test -s "$(BASE_LAYERS)" || { echo "eco-base: set BASE_LAYERS to the release's runs/NNN-gds-layers.txt"; exit 1; }
	rm -rf $(ECO_BASE)
	mkdir -p $(ECO_BASE)/source
	git archive $(BASE_COMMIT) | tar -x -C $(ECO_BASE)/source
	$(MAKE) --no-print-directory -C $(ECO_BASE)/source gds DESIGN=$(DESIGN) BUILD=$(abspath $(ECO_BASE)) NUM_CORES=$(NUM_CORES)
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_BASE)/final/6_final.gds --report $(ECO_BASE)/reports/gds_layers.txt \
	  --against $(BASE_LAYERS)

# Setup at slow and hold at fast through each new net of the edit list, in every mode, on sign-off's extraction.
.PHONY: eco-paths
eco-paths:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	echo "# mode corner net slack_ns endpoint (scripts/eco_paths.tcl on $(BUILD)/signoff/parasitics)" \
	  > $(BUILD)/reports/eco_paths.txt
	for mode in $(MODES); do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner ODB=$(BUILD)/final/6_final.odb SPEF_DIR=$(BUILD)/signoff/parasitics \
	    EDITS=$(RELEASE_EDITS) REPORT=$(BUILD)/reports/eco_paths.txt \
	    $(STAGE) scripts/eco_paths.tcl > $(BUILD)/logs/eco_paths_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(BUILD)/reports/eco_paths.txt

.PHONY: eco-signoff
eco-signoff:
	test -n "$(RELEASE_EDITS)" || { echo "eco-signoff: set RELEASE_EDITS to the change's edit list"; exit 1; }
	test -s "$(METAL_CONFIG)" || { echo "eco-signoff: set METAL_CONFIG to the change's sign-off configuration"; exit 1; }
	test -s $(ECO_BASE)/reports/gds_layers.txt || { echo "eco-signoff: no base in $(ECO_BASE); run make eco-base"; exit 1; }
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory synth gds views EDITS=$(RELEASE_EDITS)
	$(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/final/6_final.gds --report $(BUILD)/reports/gds_layers.txt \
	  --against $(ECO_BASE)/reports/gds_layers.txt --masks $(ECO_MASKS)
	mkdir -p $(BUILD)/logs
	status=0; \
	  $(PYTHON_EXE) scripts/marker_gds.py $(BUILD)/final/6_final.gds $(ECO_WORK)/route_drc.rpt \
	    --report $(BUILD)/reports/metal_eco_markers_gds.txt || status=1; \
	  $(if $(ECO_REFERENCE),$(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/final/6_final.gds \
	    --report $(BUILD)/reports/gds_layers_reference.txt --against $(ECO_REFERENCE) || status=1;) \
	  signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff \
	  -D synth=$(BUILD)/synth/1_2_yosys.v -D odb=$(BUILD)/final/6_final.odb -D gds=$(BUILD)/final/6_final.gds \
	  -D frozen_start=$(ECO_BASE)/final/6_final.odb 2>&1 | tee $(BUILD)/logs/signoff.log || status=1; \
	  $(MAKE) --no-print-directory eco-paths || status=1; \
	  $(MAKE) --no-print-directory own-checks CHECK_EDITS=$(RELEASE_EDITS) \
	    CHECK_BASE_DEF=$(ECO_BASE)/final/6_final.def || status=1; exit $$status

# POWER BY PART
# The sign-off power check's parts, its clock network by part and its units (scripts/power_breakdown.py), for the
# playback window of a grade's sign-off and for the LMS pass, whose power, IR drop and own supply checks run in a
# sign-off folder of their own. GRADE is empty for the 87.5 MHz grade and _100 for the 100 MHz grade.
GRADE ?=
# CONFIG_SUFFIX _eco selects a grade's sign-off of the functional change, whose [frozen] reads the base.
CONFIG_SUFFIX ?=
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)$(GRADE)$(CONFIG_SUFFIX).toml
SIGNOFF_DEFINES = -D synth=$(BUILD)/synth/1_2_yosys.v -D odb=$(BUILD)/final/6_final.odb -D gds=$(BUILD)/final/6_final.gds \
  $(if $(CONFIG_SUFFIX),-D frozen_start=$(ECO_BASE)/final/6_final.odb)
.PHONY: power-breakdown power-lms
power-breakdown:
	mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff$(GRADE) > $(BUILD)/reports/power_breakdown$(GRADE).txt
	tail -n 1 $(BUILD)/reports/power_breakdown$(GRADE).txt

power-lms:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(BUILD)/signoff_lms$(GRADE) \
	  -D power_test=lms -D power_from=lms_pass_start_ns -D power_to=lms_pass_end_ns $(SIGNOFF_DEFINES) 2>&1 \
	  | tee $(BUILD)/logs/signoff_lms$(GRADE).log
	$(MAKE) --no-print-directory own-check-power CHECK_SIGNOFF=$(BUILD)/signoff_lms$(GRADE) \
	  CHECK_OUT=$(BUILD)/own_checks_lms$(GRADE)
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff_lms$(GRADE) > $(BUILD)/reports/power_breakdown_lms$(GRADE).txt
	tail -n 1 $(BUILD)/reports/power_breakdown_lms$(GRADE).txt

# SIGN-OFF OF ONE GRADE
# Sign-off with --record, the own checks against the grade's constraints, and power by part in both windows.
.PHONY: signoff-grade
signoff-grade:
	mkdir -p $(BUILD)/logs
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff$(GRADE) $(SIGNOFF_DEFINES) 2>&1 \
	  | tee $(BUILD)/logs/signoff$(GRADE).log || status=1; \
	  $(MAKE) --no-print-directory own-checks CHECK_SIGNOFF=$(BUILD)/signoff$(GRADE) \
	    CHECK_OUT=$(BUILD)/own_checks$(GRADE) CHECK_CONFIG=signoff/$(DESIGN_NAME)$(GRADE).toml \
	    $(if $(CONFIG_SUFFIX),CHECK_BASE_DEF=$(ECO_BASE)/final/6_final.def CHECK_TOUCHED=$(LOGIC_WORK)/touched_nets.txt) || status=1; \
	  $(MAKE) --no-print-directory power-breakdown || status=1; \
	  $(MAKE) --no-print-directory power-lms || status=1; exit $$status

# WHOLE RUN
# The layout is built once and signed off at each of the design's SIGNOFF_GRADES in turn: the chip at 87.5 MHz,
# then at 100 MHz, and the derivative at 87.5 MHz. Each sign-off holds about 15 GB, and with its DRC, simulator
# and compiler jobs two side by side went past the machine's 47 GB (run 030's 100 MHz sign-off was killed for
# memory with nothing else running), so the grades run one after the other, each with SIGNOFF_CORES jobs.
.PHONY: signoff signoff-1k
signoff:
	$(MAKE) --no-print-directory clean-flow
	rm -rf $(BUILD)/final $(BUILD)/*.odb $(BUILD)/eco_parasitics
	$(MAKE) --no-print-directory gds views
	mkdir -p $(BUILD)/logs
	status=0; \
	  for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory signoff-grade GRADE=$$grade > $(BUILD)/logs/signoff_grade$$grade.log 2>&1 || status=1; \
	  done; \
	  for grade in $(SIGNOFF_GRADES); do \
	    echo "== $(DESIGN_NAME)$$grade"; grep -h "^SIGNOFF" $(BUILD)/logs/signoff$$grade.log; \
	    cat $(BUILD)/own_checks$$grade/summary.txt; tail -n 1 $(BUILD)/reports/power_breakdown$$grade.txt \
	      $(BUILD)/reports/power_breakdown_lms$$grade.txt; \
	  done; exit $$status

# The build folder exported here belongs to this design, so the derivative's run starts without it unless BUILD
# is given on the command line.
signoff-1k:
	env -u BUILD -u BUILD_DIR $(MAKE) --no-print-directory signoff DESIGN=velvetleaf_1k

# RELEASE OF A FUNCTIONAL CHANGE
# On each released layout the base is rebuilt from its release commit (ECO_BASE_COMMIT) and must equal its record
# on every layer (ECO_BASE_LAYERS, set for each design), the patch is applied, and every check of the design's ECO
# configurations runs with --record, one grade after the other, with the own checks and both power windows. The
# final GDS may differ from the base only on the masks that new cells and touched nets use: TopMetal1, TopMetal2
# and their vias are held, and frozen checks them too.
ECO_BASE_COMMIT ?= ad984de
LOGIC_MASKS = Activ,GatPoly,Cont,nSD,pSD,NWell,SalBlock,DigiBnd,Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
.PHONY: eco-release eco-release-1k
eco-release:
	test -n "$(ECO_BASE_LAYERS)" || { echo "eco-release: no ECO_BASE_LAYERS for $(DESIGN)"; exit 1; }
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory eco-base BASE_COMMIT=$(ECO_BASE_COMMIT) BASE_LAYERS=$(ECO_BASE_LAYERS)
	$(MAKE) --no-print-directory synth gds views PATCH=flow/eco/$(DESIGN_NAME).patch
	mkdir -p $(BUILD)/logs
	status=0; \
	  $(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/final/6_final.gds --report $(BUILD)/reports/gds_layers.txt \
	    --against $(ECO_BASE)/reports/gds_layers.txt --masks $(LOGIC_MASKS) || status=1; \
	  for grade in $(SIGNOFF_GRADES); do \
	    $(MAKE) --no-print-directory signoff-grade GRADE=$$grade CONFIG_SUFFIX=_eco PATCH=flow/eco/$(DESIGN_NAME).patch \
	      > $(BUILD)/logs/signoff_grade$$grade.log 2>&1 || status=1; \
	  done; \
	  for grade in $(SIGNOFF_GRADES); do \
	    echo "== $(DESIGN_NAME)$$grade (functional change)"; grep -h "^SIGNOFF" $(BUILD)/logs/signoff$$grade.log; \
	    cat $(BUILD)/own_checks$$grade/summary.txt; tail -n 1 $(BUILD)/reports/power_breakdown$$grade.txt \
	      $(BUILD)/reports/power_breakdown_lms$$grade.txt; \
	  done; exit $$status

eco-release-1k:
	env -u BUILD -u BUILD_DIR $(MAKE) --no-print-directory eco-release DESIGN=velvetleaf_1k

# The sign-off configurations of the functional change, generated from the committed patch.
.PHONY: eco-config
eco-config:
	$(PYTHON) flow/scripts/eco_config.py flow/eco/$(DESIGN_NAME).patch $(DESIGN_NAME) $(SIGNOFF_GRADES)
