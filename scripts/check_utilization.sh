#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

export CHECK_FLOORPLAN=${1:-$checks_flow/floorplan.odb}
export CHECK_PLACED=${2:-$(newest $checks_flow/*place*.odb)}
run_check utilization 600 "${openroad_check[@]}" scripts/check_utilization.tcl
