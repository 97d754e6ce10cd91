#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

step_fail() {
  fail_result xprop "$CHECK_OUT" "$1"
  exit 1
}

if [ "${1:-}" = "--steps" ]; then
  work=$CHECK_OUT/xprop
  rm -rf "$work"
  mkdir -p "$work"

  # RTL COPY
  # CHECKS_DESIGN names another design file, such as the ECO's patched copy.
  design=${CHECKS_DESIGN:-design.json}
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    step_fail "no file list in $design"
  [ -n "$files" ] || step_fail "empty file list in $design"
  cp --parents $files rtl/macros/*.sv "$work"/ || step_fail "RTL files missing"
  if [ -n "${CHECK_CASE:-}" ]; then
    echo "case $(basename "$CHECK_CASE")"
    patch -d "$work" -p1 --forward --batch < "$CHECK_CASE" > "$work/case.log" 2>&1 ||
      step_fail "case $CHECK_CASE does not apply, see $work/case.log"
  fi

  # PLAIN VERILOG
  XPROP_FILES=$(for file in $files; do printf '%s ' "$work/$file"; done) \
  XPROP_MACROS=$(ls "$work"/rtl/macros/*.sv | tr '\n' ' ') \
  XPROP_OUT=$work/osu_xc_rtl.v \
    yosys -q -l "$work/convert.log" -c scripts/xprop_rtl.tcl > /dev/null 2>&1 ||
    step_fail "yosys could not convert the RTL, see $work/convert.log"

  # SIMULATION
  # The kit ships behavioural models of the RVT cells only, which are the
  # ones that the RTL instantiates.
  kit=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v 2>/dev/null)
  [ -n "$kit" ] || step_fail "no kit cell models"
  iverilog -g2012 -o "$work/bench.vvp" -s xprop_bench scripts/xprop_bench.sv "$work/osu_xc_rtl.v" \
    "$work"/rtl/macros/*.sv $kit > "$work/compile.log" 2>&1 ||
    step_fail "iverilog failed, see $work/compile.log"
  vvp -n "$work/bench.vvp" > "$work/sim.log" 2>&1 || step_fail "vvp failed, see $work/sim.log"

  # VERDICT
  # 700 cycles after the release, and those of the reset before it
  summary=$(grep -E '^XPROP checked [0-9]+ unknown [0-9]+$' "$work/sim.log")
  [ "$(printf '%s\n' "$summary" | grep -c .)" -eq 1 ] || step_fail "no summary in $work/sim.log"
  read -r checked unknown <<< "$(printf '%s' "$summary" | awk '{print $3, $5}')"
  [ "$checked" -ge 700 ] || step_fail "only $checked cycles checked"
  grep '^UNKNOWN' "$work/sim.log"
  first=$(grep -m 1 '^UNKNOWN' "$work/sim.log")
  verdict=PASS
  message="no unknown tx_valid, tx_sof or scan_out in $checked cycles after the reset acted"
  if [ "$unknown" -ne 0 ]; then
    verdict=FAIL
    message="$unknown of $checked cycles with an unknown control output, first $first"
  fi
  printf '{"check": "xprop", "verdict": "%s", "figure": {"name": "xprop_unknown_cycles", "value": %d}, "message": %s, "details": {"checked_cycles": %d, "case": %s}}\n' \
    "$verdict" "$unknown" "$(json_text "$message")" "$checked" "$(json_text "${CHECK_CASE:-}")" > "$CHECK_OUT/xprop.json"
  echo "FIGURE xprop_unknown_cycles $unknown"
  echo "$verdict xprop: $message"
  [ "$verdict" = PASS ]
  exit
fi

run_check xprop 900 "$0" --steps
