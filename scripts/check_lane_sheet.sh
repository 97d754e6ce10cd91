#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

# Each corner is timed in a session of its own, then the sheet is made from
# both tables.
if [ "${1:-}" = "--steps" ]; then
  for corner in SS FF; do
    rm -f "$CHECK_OUT/lane_timing_$corner.csv"
    CHECK_CORNER=$corner "${openroad_check[@]}" scripts/lane_timing.tcl > "$CHECK_OUT/lane_timing_$corner.log" 2>&1
    echo "corner $corner exit status $?, see $CHECK_OUT/lane_timing_$corner.log"
  done
  exec "${openroad_check[@]}" scripts/check_lane_sheet.tcl
fi

export CHECK_DB=${1:-$(newest $checks_flow/*cts*.odb $checks_flow/*route*.odb $checks_flow/*final*.odb)}
# A routed database is judged with the extraction written beside it
# (final.spef for final.odb), never with estimated wires.
default_spef=${CHECK_DB%.odb}.spef
[ -f "$default_spef" ] || default_spef=
export CHECK_SPEF_SS=${2:-$default_spef} CHECK_SPEF_FF=${3:-$default_spef}
run_check lane_sheet 3600 "$0" --steps
