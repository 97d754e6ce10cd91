# PROJECT CHECKS
# Databases default to the newest of the flow's stage, and CHECKS_SLVT_INPUT,
# CHECKS_FLOORPLAN_DB, CHECKS_PLACED_DB or CHECKS_CTS_DB name others.
CHECKS_FLOW_BUILD ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),build/flow)
export CHECKS_FLOW_BUILD

CHECKS := xprop slvt clocks lane-sheet utilization scan
checks_makefile := $(firstword $(MAKEFILE_LIST))

.PHONY: check-all check-scan-case $(addprefix check-,$(CHECKS))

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
