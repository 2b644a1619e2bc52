# Standard-cell power of one activity window

# Run by tools/measure_power.py, one session for each window. Reads the
# netlist (MEASURE_NETLIST), the window's SAIF (MEASURE_SAIF under
# MEASURE_SCOPE), the functional constraints and, when given, the SPEF of the
# same corner (MEASURE_SPEF). MEASURE_CORNER is typical, as the sign-off's
# power check uses by default, or slow.

proc fail {message} {
  puts "measure_power: $message"
  puts "MEASURE FAIL"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "missing file '$path'"
  }
}

# Return the corner's Liberty files, from the slow ones of the synthesis run.
# The ASAP7 typical files differ from the slow ones only in the corner name.
# The SRAM macros have one view, which serves both corners.
proc corner_libraries {corner} {
  set libraries {}
  foreach path $::env(LIB_FILES) {
    if {$corner eq "typical"} {
      set path [string map {_SS_ _TT_} $path]
    }
    require_file $path
    lappend libraries $path
  }
  return $libraries
}

# Return the standard-cell power in mW from report_power's table.
proc cell_power {} {
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set groups [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      fail "report_power has no $group row"
    }
  }

  # report_power gives watts; standard cells are all but macros and pads
  set watts [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  foreach group {Sequential Combinational Clock Macro} {
    puts [format "MEASURE %s_power %.6f mW" [string tolower $group] [expr {1000.0 * [dict get $groups $group]}]]
  }
  return [expr {1000.0 * $watts}]
}

# Return the annotated share of pins, from report_activity_annotation's summary.
proc annotated_pct {} {
  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  puts $report
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(saif|vcd|user)\s+(\d+)} $line -> source count]} {
      set annotated $count
    }
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
      set unannotated $count
    }
  }
  if {![info exists annotated] || ![info exists unannotated]} {
    fail "report_activity_annotation has no summary"
  }
  return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

proc main {} {
  foreach name {MEASURE_NETLIST MEASURE_SAIF MEASURE_SCOPE MEASURE_CORNER MEASURE_VARS MEASURE_SDC} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  require_file $::env(MEASURE_VARS)
  uplevel #0 [list source $::env(MEASURE_VARS)]
  set_thread_count 2

  # design
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    require_file $lef
    read_lef $lef
  }
  foreach library [corner_libraries $::env(MEASURE_CORNER)] {
    read_liberty $library
  }
  require_file $::env(MEASURE_NETLIST)
  read_verilog $::env(MEASURE_NETLIST)
  link_design orb_top
  require_file $::env(MEASURE_SDC)
  read_sdc $::env(MEASURE_SDC)
  if {$::env(MEASURE_SPEF) ne ""} {
    require_file $::env(MEASURE_SPEF)
    read_spef $::env(MEASURE_SPEF)
  } else {
    puts "measure_power: no SPEF, so switching power counts pin loads only"
  }

  # activity
  require_file $::env(MEASURE_SAIF)
  read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_SAIF)
  puts [format "MEASURE annotated_pins %.2f pct" [annotated_pct]]
  puts [format "MEASURE cell_power %.6f mW" [cell_power]]
}

if {[catch main message]} {
  fail $message
}
