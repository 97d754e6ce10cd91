checks_threads=2
checks_flow=${CHECKS_FLOW_BUILD:-build/flow}

# The newest file that matches any of the patterns, or nothing
newest() {
  ls -t "$@" 2>/dev/null | head -n 1
}

# A run on a bad case writes under a folder of its own, so that it never
# replaces the result that the pending list quotes. CHECKS_OUT gives the
# ECO's checks a folder of their own.
check_folder() {
  local name=$1
  if [ -n "${CHECK_CASE:-}" ]; then
    echo "build/checks/case/$name-$(basename "${CHECK_CASE%.*}")"
  else
    echo "${CHECKS_OUT:-build/checks}"
  fi
}

json_text() {
  printf '"%s"' "$(printf '%s' "$1" | sed 's/\\/\\\\/g; s/"/\\"/g' | tr '\n\t' '  ')"
}

# Writes the result of a run that ended before its own verdict
fail_result() {
  local name=$1 folder=$2 reason=$3
  printf '{"check": "%s", "verdict": "FAIL", "reason": %s}\n' "$name" "$(json_text "$reason")" \
    > "$folder/$name.json"
  echo "FAIL $name: $reason"
}

# run_check NAME SECONDS COMMAND...
# The run passes only when the command exits with 0, printed exactly one
# FIGURE line and a PASS line, and left a result that says PASS.
run_check() {
  local name=$1 seconds=$2
  shift 2
  local folder
  folder=$(check_folder "$name")
  mkdir -p "$folder"
  local log=$folder/$name.log
  rm -f "$folder/$name.json"

  CHECK_NAME=$name CHECK_OUT=$folder timeout --kill-after=30 "$seconds" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(case|FIGURE|PASS|FAIL) " "$log"

  local figures verdicts
  figures=$(grep -cE '^FIGURE [a-z0-9_]+ -?[0-9]+(\.[0-9]+)?$' "$log")
  verdicts=$(grep -cE "^PASS $name:" "$log")
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    fail_result "$name" "$folder" "timed out after $seconds s, see $log"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    if ! grep -qE "^FAIL $name:" "$log" || ! grep -q '"verdict": "FAIL"' "$folder/$name.json" 2>/dev/null; then
      local last
      last=$(grep -E '^(Error|ERROR|\[ERROR)|error:' "$log" | tail -n 1)
      fail_result "$name" "$folder" "exit status $status${last:+, $last}, see $log"
    fi
    return 1
  fi
  if [ "$figures" -ne 1 ] || [ "$verdicts" -ne 1 ] || ! grep -q '"verdict": "PASS"' "$folder/$name.json" 2>/dev/null; then
    fail_result "$name" "$folder" "no complete result in $log"
    return 1
  fi
  return 0
}

# The session's database and corner are passed in the environment, since
# OpenROAD gives a script no arguments.
openroad_check=(openroad -no_init -no_splash -threads $checks_threads -exit)
