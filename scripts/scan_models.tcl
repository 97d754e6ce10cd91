yosys -import

# Functional models of the kit's cells from the slow-corner Liberty
foreach file [split $::env(SCAN_LIBERTY) " "] {
  read_liberty -ignore_miss_func $file
}
write_verilog -noattr $::env(SCAN_MODELS)
