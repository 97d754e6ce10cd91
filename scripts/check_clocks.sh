#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

# Clock pin slew is judged at TT, which a session of its own reads first.
# The judging session at SS then reads its table.
if [ "${1:-}" = "--steps" ]; then
  rm -f "$CHECK_OUT/clock_pin_slew_TT.csv"
  CHECK_CORNER=TT "${openroad_check[@]}" scripts/clock_pin_slew.tcl > "$CHECK_OUT/clock_pin_slew_TT.log" 2>&1
  echo "corner TT exit status $?, see $CHECK_OUT/clock_pin_slew_TT.log"
  exec "${openroad_check[@]}" scripts/check_clocks.tcl
fi

export CHECK_DB=${1:-$(newest $checks_flow/*cts*.odb $checks_flow/*route*.odb $checks_flow/*final*.odb)}
# A routed database is judged with the extraction written beside it
# (final.spef for final.odb), never with estimated wires.
default_spef=${CHECK_DB%.odb}.spef
[ -f "$default_spef" ] || default_spef=
export CHECK_SPEF=${2:-$default_spef}
run_check clocks 2400 "$0" --steps
