# Clock stages against the insertion budget

# Reads a database after clock tree synthesis (MEASURE_ODB) at the slow
# corner, with the optional SPEF (MEASURE_SPEF) or else parasitics estimated
# from placement with clock wires at M6, as tools/measure_clock.tcl does.
# Every cell of the clk distribution is put on a line of the insertion budget
# (specification, section Clock distribution) by its name, and each line gets
# the worst stage over all cells of its kind, not only the stage on the path
# to the latest sink. A stage is the late arrival at the cell's output minus
# that at its driver's output: the cell's delay and the wire into it. The
# last line, a clock gate with the wire to its registers (or to its SRAM), is
# the sink's arrival minus the output of the buffer above the gate.
# Registers on the ungated tree are reported on a line of their own.

source flow/setup.tcl

# specification targets: clock insertion delay at most 350 ps on clk
set insertion_limit_ps 350.0

proc fail {message} {
  puts "clock_budget: $message"
  puts "MEASURE FAIL"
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
    if {![file isfile $spef]} {
      fail "missing file '$spef'"
    }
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

# the cell's clock input: a clock gate's CLK, a buffer's A
proc clock_input_of {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $cell]"
}

proc clock_output_of {cell} {
  foreach name {GCLK Y} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  fail "no clock output on [get_full_name $cell]"
}

# output pin that drives a pin's net, or "" for the port's net
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Budget line of a distribution cell, from the names flow/cts.tcl gives.
proc line_of {cell} {
  set name [get_full_name $cell]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {$name eq $::core_gate_name} {
    return root
  }
  if {[regexp {^clk_head_buffer$} $name]} {
    return head
  }
  if {[regexp {^clk_trunk_[0-9]+_buffer$} $name]} {
    return trunk
  }
  if {[regexp {_tap_[0-9]+_buffer$} $name]} {
    return tap
  }
  if {[regexp {_cluster_[0-9]+_buffer$} $name]} {
    return cluster
  }
  if {[regexp {^clk_htree((_[0-9]+)+)_buffer$} $name -> sides]} {
    return "level [expr {[llength [split [string trimleft $sides _] _]]}]"
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return ungated
}

# Insertion budget by line (ps), specification, section Clock distribution.
# An SRAM's gate hangs on its cluster buffer, one level above the taps, so
# its line spans the tap's and the gate's budgets.
set budget_lines {port head root {level 1} {level 2} cluster tap {gate and sink}}
set budget [dict create \
  port 45.0 head 32.0 root 40.0 {level 1} 37.0 {level 2} 37.0 \
  cluster 42.0 tap 62.0 {gate and sink} 40.0 {gate and SRAM} 102.0]

proc note_worst {line value where} {
  if {![dict exists $::worst $line] || $value > [lindex [dict get $::worst $line] 0]} {
    dict set ::worst $line [list $value $where]
  }
}

proc main {} {
  set odb [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : ""}]
  set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
  read_design $odb $spef flow/orb_func.sdc
  set ::core_gate_name u_gate_core.u_icg
  set ::worst [dict create]

  # distribution cells: every cell that drives a clk clock pin, and upwards
  set sinks [all_registers -clock clk -clock_pins]
  if {[llength $sinks] == 0} {
    fail "no clock pins on clk"
  }
  set cells [dict create]
  set latest 0.0
  set latest_sink ""
  foreach sink $sinks {
    set value [arrival $sink]
    if {$value > $latest} {
      set latest $value
      set latest_sink [get_full_name $sink]
    }
    set driver [driver_of $sink]
    set cell [get_cells -of_objects $driver]
    set line [line_of $cell]
    if {$line eq "gate"} {
      # the gate and the wire to its sinks, from the buffer above the gate
      set above [driver_of [clock_input_of $cell]]
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] name]
      set kind [expr {[string match fakeram* $master] ? {gate and SRAM} : {gate and sink}}]
      note_worst $kind [expr {$value - [arrival $above]}] [get_full_name $sink]
    } elseif {$line eq "ungated"} {
      note_worst {ungated sink} [expr {$value - [arrival $driver]}] [get_full_name $sink]
    } else {
      note_worst {other sink} [expr {$value - [arrival $driver]}] [get_full_name $sink]
    }
    while {$cell ne "" && ![dict exists $cells [get_full_name $cell]]} {
      dict set cells [get_full_name $cell] $cell
      set above [driver_of [clock_input_of $cell]]
      set cell [expr {$above eq "" ? "" : [get_cells -of_objects $above]}]
    }
  }

  # each cell's stage, by line
  dict for {name cell} $cells {
    set line [line_of $cell]
    if {$line eq "gate"} {
      continue
    }
    set input [clock_input_of $cell]
    set above [driver_of $input]
    set output [arrival [clock_output_of $cell]]
    if {$above eq ""} {
      # first cell on the port's net: the port line ends at its input
      note_worst port [arrival $input] $name
      note_worst $line [expr {$output - [arrival $input]}] $name
    } else {
      note_worst $line [expr {$output - [arrival $above]}] $name
    }
  }

  puts [format "clock_budget: %d clock pins on clk, %d distribution cells" [llength $sinks] [dict size $cells]]
  puts [format "  %-16s %8s %8s %8s  %s" line budget worst margin "where"]
  set total 0.0
  foreach line $::budget_lines {
    set limit [dict get $::budget $line]
    set total [expr {$total + $limit}]
    if {[dict exists $::worst $line]} {
      lassign [dict get $::worst $line] value where
      puts [format "  %-16s %8.1f %8.1f %8.1f  %s" $line $limit $value [expr {$limit - $value}] $where]
    } else {
      puts [format "  %-16s %8.1f %8s %8s  %s" $line $limit - - "no cell on this line"]
    }
  }
  set line {gate and SRAM}
  set limit [dict get $::budget $line]
  if {[dict exists $::worst $line]} {
    lassign [dict get $::worst $line] value where
    puts [format "  %-16s %8.1f %8.1f %8.1f  %s" $line $limit $value [expr {$limit - $value}] $where]
  }
  # cells outside the budget's path: trunk buffers, the ungated tree
  foreach line {trunk {ungated sink} ungated {other sink}} {
    if {[dict exists $::worst $line]} {
      lassign [dict get $::worst $line] value where
      puts [format "  %-16s %8s %8.1f %8s  %s" $line - $value - $where]
    }
  }
  puts [format "clock_budget: budget %.1f ps; latest sink %.1f ps at %s; margin %.1f ps to the %.0f ps limit" \
    $total $latest $latest_sink [expr {$::insertion_limit_ps - $latest}] $::insertion_limit_ps]
  if {$latest > $::insertion_limit_ps} {
    fail [format "clk insertion %.1f ps over the limit at %s" $latest $latest_sink]
  }
  puts "MEASURE PASS"
}

if {[catch main message]} {
  fail $message
}
