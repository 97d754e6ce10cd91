#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

export CHECK_INPUT=${1:-$checks_flow/final.odb}
run_check slvt 600 "${openroad_check[@]}" scripts/check_slvt.tcl
