# OWN CHECKS
# Each check reads CHECK_DB, CHECK_NETLIST or the sign-off output and writes NAME.log and NAME.txt to CHECK_OUT.
# CHECK_SIGNOFF is the --out folder of a sign-off run that included ir, so that its ir/ folder holds the solve's
# NET.current.csv and NET.voltage.csv (make signoff writes $(BUILD)/signoff). A database before the clock tree
# needs PRE_CTS=1, or the clock check fails. Placement runs below the final window of the utilization check, so
# UTIL_MIN can lower it there.
# DESIGN_NAME is the top module, DESIGN_JSON its design file, and SRAMS its macros (by default those of the design
# file). The clock report reads the func mode of the grade's sign-off configuration, CHECK_CONFIG, unless CHECK_SDC
# lists the constraint files to read instead.
PYTHON ?= python3
DESIGN_NAME ?= velvetleaf
DESIGN_JSON ?= design.json
ifeq ($(origin SRAMS),undefined)
SRAMS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))")
endif
BUILD ?= build/$(DESIGN_NAME)
GRADE ?=
OPENROAD ?= openroad
CHECK_DB ?= $(BUILD)/final/6_final.odb
CHECK_NETLIST ?= $(BUILD)/final/6_final.v
CHECK_CHAINS ?= $(BUILD)/reports/scan_chains.txt
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_OUT ?= $(BUILD)/own_checks
CHECK_THREADS ?= 4
CHECK_CONFIG ?= signoff/$(DESIGN_NAME)$(GRADE).toml
CHECK_SDC ?=
PRE_CTS ?= 0
UTIL_MIN ?=
UTIL_MAX ?=
CHECK_EDITS ?=
CHECK_BASE_DEF ?=
CHECK_MARKERS ?= $(BUILD)/metal_eco/route_drc.rpt
CHECK_TOUCHED ?= $(BUILD)/metal_eco/touched_nets.txt
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_NAMES = scan reset bist utilization clocks power routes top_layer spares scan_enable $(if $(CHECK_BASE_DEF),supply)
CHECK_LOGS = scan_shift four_state_reset bist_defects utilization clock_report ir_drop em_check clock_routes top_layer \
  spare_table scan_enable_held $(if $(CHECK_BASE_DEF),supply_wires)

.PHONY: own-checks own-checks-selftest $(addprefix own-check-,$(CHECK_NAMES))

own-check-scan:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --design-file $(DESIGN_JSON) --work $(CHECK_OUT)/work/scan_shift --report $(CHECK_OUT)/scan_shift.txt 2>&1 \
	  | tee $(CHECK_OUT)/scan_shift.log

own-check-reset:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(PYTHON) scripts/four_state_reset.py --design-file $(DESIGN_JSON) \
	  --work $(CHECK_OUT)/work/four_state_reset --report $(CHECK_OUT)/four_state_reset.txt 2>&1 \
	  | tee $(CHECK_OUT)/four_state_reset.log

own-check-utilization:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; ODB=$(CHECK_DB) UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX) REPORT=$(CHECK_OUT)/utilization.txt \
	  $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECK_OUT)/utilization.log

# The clock report reads sign-off's own extraction where a sign-off run left one.
CHECK_SPEF ?= $(wildcard $(CHECK_SIGNOFF)/parasitics)

own-check-clocks:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; ODB=$(CHECK_DB) PRE_CTS=$(PRE_CTS) SPEF_DIR=$(CHECK_SPEF) CONFIG=$(CHECK_CONFIG) \
	  SDC="$(CHECK_SDC)" SRAMS="$(SRAMS)" REPORT=$(CHECK_OUT)/clock_report.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_OUT)/clock_report.log

# Both read the sign-off IR solve, and both verdicts are kept. Their reports give every path relative to BUILD.
own-check-power:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; status=0; \
	$(PYTHON) scripts/ir_drop.py --build $(BUILD) --signoff $(CHECK_SIGNOFF) --images $(CHECK_OUT) \
	  --report $(CHECK_OUT)/ir_drop.txt 2>&1 | tee $(CHECK_OUT)/ir_drop.log || status=1; \
	$(PYTHON) scripts/em_check.py --build $(BUILD) --odb $(CHECK_DB) --signoff $(CHECK_SIGNOFF) \
	  --work $(CHECK_OUT)/work/em --report $(CHECK_OUT)/em_check.txt 2>&1 | tee $(CHECK_OUT)/em_check.log || status=1; \
	exit $$status

# The bench's BIST run with a stuck cell in each SRAM in turn, outside the sign-off bench because the defect
# reaches inside the SRAM model.
own-check-bist:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(PYTHON) scripts/bist_defects.py --threads $(CHECK_THREADS) --design-file $(DESIGN_JSON) \
	  --work $(CHECK_OUT)/work/bist_defects --report $(CHECK_OUT)/bist_defects.txt 2>&1 | tee $(CHECK_OUT)/bist_defects.log

own-check-routes:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; ODB=$(CHECK_DB) REPORT=$(CHECK_OUT)/clock_routes.txt \
	  $(CHECK_OPENROAD) scripts/clock_routes.tcl 2>&1 | tee $(CHECK_OUT)/clock_routes.log

# The proof behind the 100 MHz grade's multicycle path to the chain heads' scan inputs, in both modes that it serves.
# The flow's setup writes its macro views under BUILD_DIR, which is pointed into CHECK_OUT to leave the build as it is.
CHECK_VIEWS = $(abspath $(CHECK_OUT)/work/views)

own-check-scan_enable:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; for mode in func bist; do \
	  ODB=$(CHECK_DB) MODE=$$mode REPORT=$(CHECK_OUT)/scan_enable_held_$$mode.txt BUILD_DIR=$(CHECK_VIEWS) \
	    SRAMS="$(SRAMS)" $(CHECK_OPENROAD) scripts/scan_enable_held.tcl || exit 1; \
	done 2>&1 | tee $(CHECK_OUT)/scan_enable_held.log

own-check-top_layer:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; ODB=$(CHECK_DB) REPORT=$(CHECK_OUT)/top_layer.txt \
	  $(CHECK_OPENROAD) scripts/top_layer.tcl 2>&1 | tee $(CHECK_OUT)/top_layer.log

# The spare groups: every group complete, held, placed, its inputs on its own ties and its outputs open. The
# table goes to CHECK_OUT here; 'make spare-table' writes it into the integration notes. CHECK_EDITS, the edit list
# of a metal-only change, names the spares it uses, whose named pins must then be on the nets it names.
own-check-spares:
	@mkdir -p $(CHECK_OUT)
	printf '.. spare table begin\n.. spare table end\n' > $(CHECK_OUT)/spare_table.rst
	set -o pipefail; SPARE_DB=$(CHECK_DB) SPARE_RUN="$(CHECK_DB)" SPARE_DOC=$(CHECK_OUT)/spare_table.rst \
	  SPARE_POINTS=$(BUILD)/reports/spare_points.txt $(if $(CHECK_EDITS),SPARE_EDITS=$(CHECK_EDITS)) \
	  $(CHECK_OPENROAD) scripts/spare_table.tcl 2>&1 | tee $(CHECK_OUT)/spare_table.log

# A metal-only change leaves the base's supply wiring as it was, on the layers it may change too.
own-check-supply:
	@mkdir -p $(CHECK_OUT)
	set -o pipefail; $(PYTHON) scripts/supply_wires.py $(CHECK_BASE_DEF) $(CHECK_DB:.odb=.def) \
	  --report $(CHECK_OUT)/supply_wires.txt 2>&1 | tee $(CHECK_OUT)/supply_wires.log

# Every check runs even when an earlier one fails, and the verdict lines are collected at the end.
own-checks:
	@mkdir -p $(CHECK_OUT); failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory own-check-$$name || failed="$$failed $$name"; \
	done; \
	{ echo "Own checks of $(CHECK_DB), $(CHECK_NETLIST) and $(CHECK_SIGNOFF)"; \
	  for log in $(CHECK_LOGS); do \
	    line=$$(grep -h "^$$log: \(PASS\|FAIL\)" $(CHECK_OUT)/$$log.log 2>/dev/null | tail -1); \
	    echo "$${line:-$$log: FAIL no verdict in $(CHECK_OUT)/$$log.log}" | cut -c1-200; \
	  done; } | tee $(CHECK_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# SELF-TESTS
# Each check is run once on a broken input and must fail on it: a scan enable tied low, the TAP reset
# synchronizer tied off, the macros removed, 1 ns more before core_clk, the sign-off voltages missing, garbled or
# 20 mV further off at one pin, the most loaded strap at its layer's minimum width, a single-width copy of the
# root net's longest segment, a TopMetal1 segment on a signal net, a spare group without its mux2, a spare flop
# on the LMS engine's gated clock (SELFTEST=3), and (SELFTEST=2,
# with CHECK_EDITS or else the capture_short edit list) a spare input moved off its tie that the edit list does not
# name. The last one runs on an edited database or not, and only a failure on that spare's pin counts. With
# CHECK_BASE_DEF, the base of a metal-only change, two more: one Metal5 strap moved in the final DEF, and the
# scratch route's markers measured with the held wires lengthened by half their width.
own-checks-selftest:
	@mkdir -p $(CHECK_OUT)/selftest; failed=""; \
	$(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --selftest --design-file $(DESIGN_JSON) \
	  --work $(CHECK_OUT)/work/scan_shift --report $(CHECK_OUT)/selftest/scan_shift.txt || failed="$$failed scan"; \
	$(PYTHON) scripts/four_state_reset.py --selftest --design-file $(DESIGN_JSON) \
	  --work $(CHECK_OUT)/work/four_state_reset --report $(CHECK_OUT)/selftest/four_state_reset.txt \
	  || failed="$$failed reset"; \
	SELFTEST=1 ODB=$(CHECK_DB) REPORT=$(CHECK_OUT)/selftest/utilization.txt \
	  $(CHECK_OPENROAD) scripts/utilization.tcl || failed="$$failed utilization"; \
	SELFTEST=1 ODB=$(CHECK_DB) CONFIG=$(CHECK_CONFIG) SDC="$(CHECK_SDC)" SRAMS="$(SRAMS)" \
	  REPORT=$(CHECK_OUT)/selftest/clock_report.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || failed="$$failed clocks"; \
	$(PYTHON) scripts/ir_drop.py --selftest --build $(BUILD) --signoff $(CHECK_SIGNOFF) \
	  --work $(CHECK_OUT)/work/ir_drop_selftest --report $(CHECK_OUT)/selftest/ir_drop.txt || failed="$$failed ir_drop"; \
	$(PYTHON) scripts/em_check.py --selftest --build $(BUILD) --odb $(CHECK_DB) --signoff $(CHECK_SIGNOFF) \
	  --work $(CHECK_OUT)/work/em_selftest --report $(CHECK_OUT)/selftest/em_check.txt || failed="$$failed em"; \
	SELFTEST=1 ODB=$(CHECK_DB) REPORT=$(CHECK_OUT)/selftest/clock_routes.txt \
	  $(CHECK_OPENROAD) scripts/clock_routes.tcl || failed="$$failed routes"; \
	ODB=$(CHECK_DB) MODE=shift REPORT=$(CHECK_OUT)/selftest/scan_enable_held.txt BUILD_DIR=$(CHECK_VIEWS) \
	  SRAMS="$(SRAMS)" $(CHECK_OPENROAD) scripts/scan_enable_held.tcl && failed="$$failed scan_enable"; \
	SELFTEST=1 ODB=$(CHECK_DB) REPORT=$(CHECK_OUT)/selftest/top_layer.txt \
	  $(CHECK_OPENROAD) scripts/top_layer.tcl || failed="$$failed top_layer"; \
	printf '.. spare table begin\n.. spare table end\n' > $(CHECK_OUT)/selftest/spare_table.rst; \
	SELFTEST=1 SPARE_DB=$(CHECK_DB) SPARE_RUN=selftest SPARE_DOC=$(CHECK_OUT)/selftest/spare_table.rst \
	  $(CHECK_OPENROAD) scripts/spare_table.tcl || failed="$$failed spares"; \
	printf '.. spare table begin\n.. spare table end\n' > $(CHECK_OUT)/selftest/spare_table_clock.rst; \
	SELFTEST=3 SPARE_DB=$(CHECK_DB) SPARE_RUN=selftest SPARE_DOC=$(CHECK_OUT)/selftest/spare_table_clock.rst \
	  $(CHECK_OPENROAD) scripts/spare_table.tcl || failed="$$failed spare_clock"; \
	printf '.. spare table begin\n.. spare table end\n' > $(CHECK_OUT)/selftest/spare_table_edits.rst; \
	SELFTEST=2 SPARE_DB=$(CHECK_DB) SPARE_RUN=selftest SPARE_DOC=$(CHECK_OUT)/selftest/spare_table_edits.rst \
	  SPARE_EDITS=$(or $(CHECK_EDITS),flow/eco/capture_short.eco) \
	  $(CHECK_OPENROAD) scripts/spare_table.tcl || failed="$$failed spare_edits"; \
	$(if $(CHECK_BASE_DEF),$(PYTHON) scripts/supply_wires.py $(CHECK_BASE_DEF) $(CHECK_DB:.odb=.def) --selftest \
	  --work $(CHECK_OUT)/work/supply_wires --report $(CHECK_OUT)/selftest/supply_wires.txt || failed="$$failed supply"; \
	SELFTEST=1 ODB=$(CHECK_DB) MARKERS=$(CHECK_MARKERS) TOUCHED=$(CHECK_TOUCHED) \
	  REPORT=$(CHECK_OUT)/selftest/eco_markers.txt $(CHECK_OPENROAD) scripts/eco_markers.tcl || failed="$$failed markers";) \
	if [ -n "$$failed" ]; then echo "self-tests that did not see their check fail:$$failed"; exit 1; fi; \
	echo "every self-test saw its check fail"
