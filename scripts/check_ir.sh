#!/bin/bash
# Static IR drop per rail with the specification's macro power (check_ir.tcl).
# Arguments: the routed database and sign-off's power table, which default to
# the flow's final.odb and the power table of 'make signoff'.
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

export CHECK_DB=${1:-$checks_flow/final.odb}
export CHECK_POWER=${2:-build/signoff/osu_xc/power/instances.tsv}
export CHECK_CONFIG=signoff/osu_xc.toml
run_check ir 1800 "${openroad_check[@]}" scripts/check_ir.tcl
