yosys -import
source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

# LIBRARIES
# Cells and macros are black boxes, so the RTL models of the macros are never read.
read_liberty -lib -overwrite {*}$stdcell_liberty {*}$macro_liberty

# ELABORATION
set parameters {}
if {[info exists ::env(STAGING_DEPTH)] && $::env(STAGING_DEPTH) ne ""} {
  lappend parameters -G STAGING_DEPTH=$::env(STAGING_DEPTH)
}
read_slang --top $design_top --threads $threads {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design_top
setattr -unset init

# GENERIC SYNTHESIS
synth -top $design_top -flatten -noabc
opt_clean -purge

# REGISTER NAMES
# Each flop is named after the bit that it holds, so that equivalence and the
# constraints find registers by their RTL names.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# TECHNOLOGY MAPPING
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $synth_flop_liberty {*}$dont_use
opt

setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver_cell"
puts $handle "set_load $synth_load_ff"
close $handle

set libraries {}
foreach file $stdcell_liberty {
  lappend libraries -liberty $file
}
abc -D $synth_target_ps -constr $constraints {*}$libraries {*}$dont_use

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low_cell -hicell {*}$tie_high_cell
opt_clean -purge

# REPORTS
tee -o $build/synth_check.rpt check -assert -mapped
foreach file $macro_liberty {
  lappend libraries -liberty $file
}
tee -o $build/synth_stat.rpt stat {*}$libraries

write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
