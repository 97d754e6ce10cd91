#!/bin/bash
cd "$(dirname "$0")/.." || exit 1
source scripts/checks_lib.sh

step_fail() {
  fail_result scan "$CHECK_OUT" "$1"
  exit 1
}

if [ "${1:-}" = "--steps" ]; then
  work=$CHECK_OUT/scan
  rm -rf "$work"
  mkdir -p "$work"

  # INPUTS
  netlist=${CHECKS_SCAN_NETLIST:-$(newest "$checks_flow"/final.v "$checks_flow"/route.v "$checks_flow"/cts.v "$checks_flow"/place.v)}
  chains=${CHECKS_SCAN_CHAINS:-$checks_flow/scan_chains.txt}
  [ -f "$netlist" ] || step_fail "no stitched netlist in $checks_flow"
  [ -f "$chains" ] || step_fail "no chain list $chains"
  echo "netlist $netlist, chains $chains"
  cp "$netlist" "$work/netlist.v"
  if [ -n "${CHECK_CASE:-}" ]; then
    echo "case $(basename "$CHECK_CASE")"
    sed -i -f "$CHECK_CASE" "$work/netlist.v" || step_fail "case $CHECK_CASE does not apply"
  fi

  # CHAIN LIST
  # A header line 'chain C CLOCK LENGTH INVERSIONS' is followed by one line a
  # register, 'POSITION INSTANCE PARITY'.
  plusargs=$(python3 - "$chains" <<'PYTHON'
import re
import sys
chains = {}
counted = {}
current = None
for number, line in enumerate(open(sys.argv[1]), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    header = re.fullmatch(r"chain (\d+) (\S+) (\d+) (\d+)", line)
    register = re.fullmatch(r"(\d+) (\S+) ([01])", line)
    if header:
        current = int(header.group(1))
        chains[current] = (int(header.group(3)), int(header.group(4)))
        counted[current] = 0
    elif register and current is not None:
        counted[current] += 1
    else:
        sys.exit(f"unparsed line {number}: {line}")
if sorted(chains) != list(range(16)):
    sys.exit(f"chains listed: {sorted(chains)}, expected 0 to 15")
for chain, (length, inversions) in chains.items():
    if counted[chain] != length:
        sys.exit(f"chain {chain} lists {counted[chain]} registers against a length of {length}")
print(" ".join(f"+length_{c}={l} +inversions_{c}={i}" for c, (l, i) in sorted(chains.items())))
PYTHON
  ) || step_fail "chain list: $plusargs"

  # CELL MODELS
  liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz \
    "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib 2>/dev/null)
  [ "$(echo "$liberty" | wc -w)" -eq 15 ] || step_fail "kit Liberty files missing"
  for file in $liberty; do
    case $file in
      *.gz) zcat "$file" > "$work/$(basename "${file%.gz}")" ;;
      *) cp "$file" "$work/" ;;
    esac
  done
  SCAN_LIBERTY=$(ls "$work"/*.lib | tr '\n' ' ' | sed 's/ $//') SCAN_MODELS=$work/cells.v \
    TMPDIR=/tmp yosys -q -l "$work/models.log" -c scripts/scan_models.tcl > /dev/null 2>&1 ||
    step_fail "yosys could not write the cell models, see $work/models.log"

  # Physical cells without pins (taps, fill, decaps) get empty modules.
  python3 - "$work/netlist.v" "$work/cells.v" scripts/scan_cells.v rtl/macros/*.sv > "$work/physical.v" 2> "$work/physical.log" <<'PYTHON' ||
import re
import sys
netlist = open(sys.argv[1]).read()
known = set()
for path in sys.argv[2:]:
    known |= set(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
known |= set(re.findall(r"^module\s+(\w+)", netlist, re.M))
for cell, pins in set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", netlist, re.M | re.S)):
    if cell in known or cell in ("module", "input", "output", "wire", "assign"):
        continue
    if pins.strip():
        sys.exit(f"no model for cell {cell}")
    print(f"module {cell}; endmodule")
    known.add(cell)
PYTHON
    step_fail "cell models: $(tail -n 1 "$work/physical.log")"

  # SIMULATION
  iverilog -g2012 -o "$work/bench.vvp" -s scan_shift_bench scripts/scan_shift_bench.sv "$work/netlist.v" \
    "$work/cells.v" "$work/physical.v" scripts/scan_cells.v rtl/macros/*.sv > "$work/compile.log" 2>&1 ||
    step_fail "iverilog failed, see $work/compile.log"
  # shellcheck disable=SC2086
  vvp -n "$work/bench.vvp" $plusargs > "$work/sim.log" 2>&1 || step_fail "vvp failed, see $work/sim.log"

  # VERDICT
  summary=$(grep -E '^SCAN chain [0-9]+ length [0-9]+ compared [0-9]+ wrong [0-9]+ unknown [0-9]+$' "$work/sim.log")
  [ "$(printf '%s\n' "$summary" | grep -c .)" -eq 16 ] || step_fail "no summary of all 16 chains in $work/sim.log"
  echo "$summary"
  grep '^MISMATCH' "$work/sim.log" | head -n 16
  failed=$(printf '%s\n' "$summary" | awk '$9 != 0 || $11 != 0 || $7 < 64' | wc -l)
  registers=$(printf '%s\n' "$summary" | awk '{sum += $5} END {print sum}')
  verdict=PASS
  message="all 16 chains ($registers registers) shift the stream through with their lengths and inversions"
  if [ "$failed" -ne 0 ]; then
    verdict=FAIL
    message="$failed of 16 chains give a wrong or unknown scan output"
  fi
  printf '{"check": "scan", "verdict": "%s", "figure": {"name": "scan_failed_chains", "value": %d}, "message": %s, "details": {"registers": %d, "netlist": %s, "case": %s}}\n' \
    "$verdict" "$failed" "$(json_text "$message")" "$registers" "$(json_text "$netlist")" \
    "$(json_text "${CHECK_CASE:-}")" > "$CHECK_OUT/scan.json"
  echo "FIGURE scan_failed_chains $failed"
  echo "$verdict scan: $message"
  [ "$verdict" = PASS ]
  exit
fi

run_check scan 1800 "$0" --steps
