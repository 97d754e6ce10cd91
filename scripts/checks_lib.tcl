set repository [file normalize [file dirname [info script]]/..]
source $repository/flow/settings.tcl
set check_name $::env(CHECK_NAME)
set check_out $::env(CHECK_OUT)

# JSON
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_number {value} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value] ||
      [string match -nocase *nan* $value]} {
    error "not a finite number: $value"
  }
  return $value
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]: $value"
  }
  return "\{[join $members {, }]\}"
}

proc json_array {values} {
  return "\[[join $values {, }]\]"
}

# RESULT
# Writes the result file, then the figure and verdict lines, and ends the
# session with status 1 on a miss.
proc finish {figure value passed message details} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  set result [json_object [list \
    check [json_string $::check_name] \
    verdict [json_string $verdict] \
    figure [json_object [list name [json_string $figure] value [json_number $value]]] \
    message [json_string $message] \
    details $details]]
  set handle [open $::check_out/$::check_name.json w]
  puts $handle $result
  close $handle
  puts "FIGURE $figure $value"
  puts "$verdict $::check_name: $message"
  exit [expr {$passed ? 0 : 1}]
}

# INPUTS
proc require_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "$what '$path' is missing"
  }
}

proc input_of {variable what} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  require_file $path $what
  return $path
}

# A bad case edits this session's copy of the design after it is loaded.
proc apply_case {} {
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    require_file $::env(CHECK_CASE) "case"
    puts "case [file tail $::env(CHECK_CASE)]"
    uplevel #0 [list source $::env(CHECK_CASE)]
  }
}

# The flow lists the slow corner. The fast corner has the same groups under
# the same release dates, so its files are found by name.
proc corner_liberty {corner} {
  set files {}
  foreach file $::stdcell_liberty {
    if {![regsub {_SS_} $file "_${corner}_" corner_file]} {
      error "no corner in the name of $file"
    }
    require_file $corner_file "$corner library"
    lappend files $corner_file
  }
  foreach file $::macro_liberty {
    require_file $file "macro library"
    lappend files $file
  }
  return $files
}

proc read_corner {corner} {
  suppress_message STA 1212
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
}

proc open_placed {path} {
  read_db $path
  set unplaced 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {![$instance isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$path has $unplaced unplaced instances"
  }
}

# Wires are estimated from placement with the platform's layer RC and the
# clock nets on M5, as in the flow, unless extracted parasitics are given.
proc load_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    require_file $::env(CHECK_SPEF) "parasitics"
    read_spef $::env(CHECK_SPEF)
    return "extracted from [file tail $::env(CHECK_SPEF)]"
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}

# Reads the functional constraints with the tree built, and stops unless
# every clock is propagated.
proc read_functional_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::repository/constraints/func.sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
}

proc picoseconds {seconds} {
  return [expr {[json_number $seconds] * 1e12}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_physical_only {master} {
  return [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
                [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
                [string match ENDCAP* [$master getType]]}]
}
