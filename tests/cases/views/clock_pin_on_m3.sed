# expect: pin core_clk is on M3, not on M5 or M7 of the south edge
# The core clock pin on M3, below the layers of the south edge.
/^  PIN core_clk$/,/^  END core_clk$/ s/LAYER M5 ;/LAYER M3 ;/
