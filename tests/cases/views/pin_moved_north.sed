# expect: pin rx_data0[5] is on the north edge, not the west edge
# Lane 0's data bit 5 on the north edge, on its own layer.
/^  PIN rx_data0\[5\]$/,/^  END rx_data0\[5\]$/ s/RECT .*;/RECT  100.032 191.346 100.056 191.43 ;/
