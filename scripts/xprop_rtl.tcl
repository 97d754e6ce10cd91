yosys -import
source [file dirname [info script]]/../flow/settings.tcl

# Icarus does not take the RTL's arrays of packed arrays, so the RTL is
# elaborated by slang and written back as plain Verilog. Processes become
# multiplexers, which carry an unknown select further than an if statement
# would, so the copy is never more optimistic than the RTL.
read_liberty -lib {*}$stdcell_liberty
read_verilog -sv -lib {*}$::env(XPROP_MACROS)
read_slang --top $design_top --threads 2 {*}$::env(XPROP_FILES)
hierarchy -check -top $design_top
yosys proc
bwmuxmap
opt_clean
write_verilog -noattr $::env(XPROP_OUT)
