#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

export CHECK_DB=${1:-$(newest $checks_flow/*cts*.odb $checks_flow/*route*.odb $checks_flow/*final*.odb)}
export CHECK_SPEF=${2:-}
run_check clocks 1800 "${openroad_check[@]}" scripts/check_clocks.tcl
