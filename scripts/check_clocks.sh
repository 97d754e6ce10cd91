#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

export CHECK_DB=${1:-$(newest $checks_flow/*cts*.odb $checks_flow/*route*.odb $checks_flow/*final*.odb)}
# A routed database is judged with the extraction written beside it
# (final.spef for final.odb), never with estimated wires.
default_spef=${CHECK_DB%.odb}.spef
[ -f "$default_spef" ] || default_spef=
export CHECK_SPEF=${2:-$default_spef}
run_check clocks 1800 "${openroad_check[@]}" scripts/check_clocks.tcl
