# expect: the model has 0 hold arcs of tx_credit2 against core_clk, not one
# The hold arc of tx_credit2 left out.
/pin\("tx_credit2"\)/ { credit = 1 }
/pin\("/ && !/pin\("tx_credit2"\)/ { credit = 0 }
credit && /timing\(\)/ { held = 1; block = $0; next }
held {
  block = block "\n" $0
  if (/timing_type : hold_rising;/) {
    drop = 1
  }
  if (/^      }$/) {
    if (!drop) {
      print block
    }
    held = 0
    drop = 0
  }
  next
}
{ print }
