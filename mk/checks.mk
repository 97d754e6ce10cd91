# PROJECT CHECKS
# Databases default to the newest of the flow's stage, and CHECKS_SLVT_INPUT,
# CHECKS_FLOORPLAN_DB, CHECKS_PLACED_DB or CHECKS_CTS_DB name others.
CHECKS_FLOW_BUILD ?= $(if $(FLOW_BUILD),$(FLOW_BUILD),build/flow)
export CHECKS_FLOW_BUILD

CHECKS := xprop slvt clocks lane-sheet utilization
checks_makefile := $(firstword $(MAKEFILE_LIST))

.PHONY: check-all $(addprefix check-,$(CHECKS))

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

# One check at a time, so that the thread budget holds, and every check
# runs even after a miss.
check-all:
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(checks_makefile) check-$$check || status=1; \
	done; \
	exit $$status
