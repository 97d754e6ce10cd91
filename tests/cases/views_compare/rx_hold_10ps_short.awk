# expect: rx2 hold at ss: hold model
# Every hold constraint of lane 2's inputs 10 ps shorter.
/pin\("rx_(data|parity|sof|valid)2/ { lane = 1 }
/pin\("/ && !/pin\("rx_(data|parity|sof|valid)2/ { lane = 0 }
/timing_type/ { hold = lane && /hold_rising/ }
hold && /values\(/ {
  match($0, /"[^"]*"/)
  sub(/"[^"]*"/, "\"" sprintf("%.5f", substr($0, RSTART + 1, RLENGTH - 2) - 10) "\"")
}
{ print }
