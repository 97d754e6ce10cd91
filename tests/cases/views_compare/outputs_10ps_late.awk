# expect: tx0 early at ss: hold model
# Every clock-to-output delay of the hold model 10 ps later, as if the late
# arrival had been written again.
/timing\(\)/ { rising = 0 }
/timing_type : rising_edge;/ { rising = 1 }
rising && /cell_(rise|fall)\(/ { delay = 1 }
delay && /values\(/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  line = ""
  for (i = 1; i <= count; i++) {
    line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] + 10)
  }
  sub(/"[^"]*"/, "\"" line "\"")
  delay = 0
}
{ print }
