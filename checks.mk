BUILD_DIR ?= build/dcu
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECK_DATABASE ?= $(BUILD_DIR)/5_place.odb
CHECK_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
CHECK_SPEF ?=
RESET_NETLISTS ?= $(BUILD_DIR)/1_synth.v $(CHECK_DATABASE)

SHELL := /bin/bash
export FLOW_HOME

# Each check prints its table to the console and to CHECKS_DIR, ends on PASS or
# FAIL, and keeps its own exit status through the pipe.
define check_run
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(2) 2>&1 | grep -v -e "^swig/python detected" -e "ORD-0039" | tee $(CHECKS_DIR)/$(1).txt
endef

.PHONY: checks check-scan check-reset check-power check-shift-power check-figures check-scan-enable

# Every check runs, and the first failure is reported at the end.
checks:
	@status=0; \
	for target in check-figures check-reset check-scan check-scan-enable check-power check-shift-power; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

check-scan: $(CHECK_DATABASE)
	$(call check_run,scan_shift_check,python3 scripts/scan_shift_check.py $(CHECK_DATABASE) --table $(CHECK_CHAINS) --out $(CHECKS_DIR)/scan)

# scan_en in the shift constraints, one corner a session. Sign-off's crossing rule
# does not take its two clock references, so this stands in for that item.
check-scan-enable: $(CHECK_DATABASE)
	$(call check_run,scan_enable_ss,CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CORNER=SS $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) openroad -no_init -exit scripts/scan_enable_check.tcl)
	$(call check_run,scan_enable_ff,CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CORNER=FF $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) openroad -no_init -exit scripts/scan_enable_check.tcl)

check-reset: $(RESET_NETLISTS)
	$(call check_run,reset_xcheck,python3 scripts/reset_xcheck.py $(RESET_NETLISTS) --out $(CHECKS_DIR)/reset)

# About 12 minutes, 10 of them in the Verilator build of the bench on the netlist.
# Without CHECK_SPEF the wires are estimated from placement.
check-power: $(CHECK_DATABASE)
	$(call check_run,power_ratio,python3 scripts/power_ratio.py $(CHECK_DATABASE) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --out $(CHECKS_DIR)/power)

# Shift-mode power and its static drop, from the activity of a scan shift run of
# the netlist at 10 ns. About 7 minutes, most of it in the Verilator build.
check-shift-power: $(CHECK_DATABASE)
	$(call check_run,shift_power,python3 scripts/shift_power.py $(CHECK_DATABASE) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --chains $(CHECK_CHAINS) --out $(CHECKS_DIR)/shift_power)

# The clock report at SS gives the mean clk arrival that the design figures hold.
check-figures: $(CHECK_DATABASE)
	$(call check_run,clock_report_ss,CLOCK_DATABASE=$(CHECK_DATABASE) CLOCK_CORNER=SS $(if $(CHECK_SPEF),CLOCK_SPEF=$(CHECK_SPEF)) openroad -no_init -exit scripts/clock_report.tcl)
	$(call check_run,design_figures,openroad -python -exit scripts/design_figures.py $(CHECK_DATABASE) $(CHECKS_DIR)/clock_report_ss.txt)
