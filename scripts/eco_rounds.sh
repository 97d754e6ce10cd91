#!/usr/bin/env bash
# Usage: eco_rounds.sh BUILD ROUNDS
# The functional ECO session (flow/eco_function.tcl) and then the electrical
# and hold rounds of the release's ECO stage, on BUILD/eco.odb. Sessions
# that route run up to three times, as in the release's ECO stage: status 3
# means a pin without an access point, or in the functional session kept
# nets in router markers, whose nets the next attempt reroutes.
set -u
build=$1
rounds=$2

routed_session() {
  local session=$1 script=$2 mode=$3 attempt status
  for attempt in 1 2 3; do
    echo "eco_$session: attempt $attempt, log in $build/eco_$session.log"
    ECO_ATTEMPT=$attempt ECO_MODE=$mode openroad -no_init -exit "$script" > "$build/eco_$session.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      return 0
    fi
    cp "$build/eco_$session.log" "$build/eco_${session}_attempt$attempt.log"
    if [ $status -ne 3 ] || [ $attempt -eq 3 ]; then
      tail -40 "$build/eco_$session.log"
      return 1
    fi
  done
}

rm -f "$build"/eco_function_access_nets.txt "$build"/eco_access_nets.txt "$build"/eco_electrical_*.rpt \
  "$build"/eco_hold_pins_*.txt
routed_session function flow/eco_function.tcl function || exit 1

# ELECTRICAL AND HOLD ROUNDS
round=0
while true; do
  misses=0
  for mode in func shift; do
    log=$build/eco_check_${mode}_$round.log
    ECO_MODE=$mode openroad -no_init -exit flow/eco_check.tcl > "$log" 2>&1
    status=$?
    if [ $status -eq 4 ]; then
      misses=1
    elif [ $status -ne 0 ]; then
      tail -40 "$log"
      exit 1
    fi
    grep -E '^(func|shift) (ss|tt|ff): ' "$log"
  done
  if [ $misses -eq 0 ]; then
    echo "eco: no slew, capacitance or hold miss after $round electrical rounds"
    break
  fi
  if [ $round -ge "$rounds" ]; then
    echo "eco: slew, capacitance or hold misses remain after $round electrical rounds (eco_electrical_*.rpt)"
    break
  fi
  round=$((round + 1))
  for file in odb spef rpt; do
    cp "$build/eco.$file" "$build/eco_before_electrical_$round.$file"
  done
  if ! routed_session electrical flow/eco.tcl electrical; then
    for file in odb spef rpt; do
      cp "$build/eco_before_electrical_$round.$file" "$build/eco.$file"
    done
    cp "$build/eco_electrical.log" "$build/eco_electrical_$round.log"
    echo "eco: electrical round $round failed (eco_electrical_$round.log); eco.odb is the database before it"
    break
  fi
  cp "$build/eco_electrical.log" "$build/eco_electrical_$round.log"
done
