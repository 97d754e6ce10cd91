# PROJECT CHECKS
# Databases default to the newest of the flow's stage, and CHECKS_SLVT_INPUT,
# CHECKS_FLOORPLAN_DB, CHECKS_PLACED_DB or CHECKS_CTS_DB name others.
CHECKS_FLOW_BUILD ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),build/flow)
export CHECKS_FLOW_BUILD

CHECKS := xprop slvt clocks lane-sheet utilization scan ir
checks_makefile := $(firstword $(MAKEFILE_LIST))

.PHONY: check-all check-cases check-scan-case $(addprefix check-,$(CHECKS))

check-xprop:
	scripts/check_xprop.sh

check-slvt:
	scripts/check_slvt.sh "$(CHECKS_SLVT_INPUT)"

check-clocks:
	scripts/check_clocks.sh "$(CHECKS_CTS_DB)"

check-lane-sheet:
	scripts/check_lane_sheet.sh "$(CHECKS_CTS_DB)"

check-utilization:
	scripts/check_utilization.sh "$(CHECKS_FLOORPLAN_DB)" "$(CHECKS_PLACED_DB)"

check-scan:
	scripts/check_scan.sh

# Needs sign-off's power table, which 'make signoff' writes before it runs
# the checks.
check-ir:
	scripts/check_ir.sh "$(CHECKS_IR_DB)" "$(CHECKS_POWER_TABLE)"

# The scan check on its bad input must fail.
check-scan-case:
	@if CHECK_CASE=tests/cases/scan/scan_enable_cut.sed scripts/check_scan.sh; then \
	  echo "the scan check passed a netlist with scan enable cut"; exit 1; \
	fi

# One check at a time, so that the thread budget holds, and every check
# runs even after a miss.
check-all:
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(checks_makefile) check-$$check || status=1; \
	done; \
	exit $$status

# Each check on its bad case must fail on its own figure, not by a crash or
# a missing input. Results go to build/checks/case/.
CHECK_CASES := xprop:tests/cases/checks/xprop_buffer_count_unreset.diff \
  slvt:tests/cases/checks/slvt_rvt_swapped.tcl \
  clocks:tests/cases/checks/late_capture_clock.tcl \
  clocks:tests/cases/checks/macro_clock_buffer_weak.tcl \
  lane-sheet:tests/cases/checks/late_capture_clock.tcl \
  utilization:tests/cases/checks/utilization_half_cells.tcl \
  ir:tests/cases/checks/ir_one_feed_point.tcl

check-cases: check-scan-case
	@status=0; \
	for entry in $(CHECK_CASES); do \
	  check=$${entry%%:*}; case=$${entry#*:}; name=$$(echo $$check | tr - _); \
	  if CHECK_CASE=$$case $(MAKE) --no-print-directory -f $(checks_makefile) check-$$check > /dev/null 2>&1; then \
	    echo "$$case: check-$$check passed a bad input"; status=1; continue; \
	  fi; \
	  result=build/checks/case/$$name-$$(basename $${case%.*})/$$name.json; \
	  if grep -q '"verdict": "FAIL", "figure"' $$result 2>/dev/null; then \
	    echo "$$case: check-$$check failed as expected"; \
	  else \
	    echo "$$case: check-$$check failed without its figure, see $$result"; status=1; \
	  fi; \
	done; \
	exit $$status
