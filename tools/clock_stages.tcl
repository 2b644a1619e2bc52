# Clock stages to the latest sinks

# Reads a database after clock tree synthesis (MEASURE_ODB) at the slow
# corner, with the optional SPEF (MEASURE_SPEF) or else parasitics estimated
# from placement with clock wires at M6, as tools/measure_clock.tcl does, and
# prints the clock path from the clk port to the latest register clock pin
# and to the latest macro clock pin: each cell on the path with the late
# arrival at its input and output, and the stage's delay (its cell and the
# wire into it), as in the insertion budget of the specification, section
# Clock distribution.

source flow/setup.tcl

proc fail {message} {
  puts "clock_stages: $message"
  puts "CLOCK STAGES FAIL"
  exit 1
}

proc read_design {odb spef sdc} {
  foreach path [list $odb $sdc] {
    if {$path eq "" || ![file isfile $path]} {
      fail "missing file '$path'"
    }
  }
  read_db $odb
  read_libraries
  set ::clock_tree_built 1
  read_constraints $sdc
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $value
}

# the cell's input pin on the clock path: a clock gate's CLK, a buffer's A
proc clock_input_of {inst} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $inst]"
}

# pins from the port to the sink: output pin, then input pin of each cell
proc path_to {sink} {
  set path [list $sink]
  set pin $sink
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $path
    }
    set input [clock_input_of [get_cells -of_objects $driver]]
    set path [linsert $path 0 $input $driver]
    set pin $input
  }
}

proc report_path {title sink} {
  puts "clock_stages: $title [get_full_name $sink] at [format %.1f [arrival $sink]] ps"
  set previous 0.0
  set first [lindex [path_to $sink] 0]
  puts [format "  %-44s %-24s %8.1f" "port [get_full_name [get_ports -of_objects [get_nets -of_objects $first]]]" "" 0.0]
  foreach {input output} [lrange [path_to $sink] 0 end-1] {
    set cell [get_cells -of_objects $output]
    set out [arrival $output]
    puts [format "  %-44s %-24s in %7.1f  out %7.1f  stage %6.1f" [get_full_name $cell] \
      [get_property [get_lib_cells -of_objects $cell] name] [arrival $input] $out [expr {$out - $previous}]]
    set previous $out
  }
  puts [format "  %-44s %-24s in %7.1f  stage %6.1f" [get_full_name $sink] "" [arrival $sink] \
    [expr {[arrival $sink] - $previous}]]
}

proc latest {pins} {
  set worst ""
  set worst_value -1.0e9
  foreach pin $pins {
    set value [arrival $pin]
    if {$value > $worst_value} {
      set worst $pin
      set worst_value $value
    }
  }
  return $worst
}

proc main {} {
  set odb [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : ""}]
  set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
  read_design $odb $spef flow/orb_func.sdc
  set registers {}
  set macros {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match fakeram* $master]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0 || [llength $macros] == 0} {
    fail "no register or macro clock pins"
  }
  report_path "latest register" [latest $registers]
  report_path "latest macro" [latest $macros]
  puts "CLOCK STAGES DONE"
}

if {[catch main message]} {
  fail $message
}
