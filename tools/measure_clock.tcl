# Clock insertion delay and skew

# Reads the database after clock tree synthesis (MEASURE_ODB) at the slow
# corner, with the optional SPEF (MEASURE_SPEF) or else parasitics estimated
# from placement, and the functional constraints with propagated clocks.
# Insertion delay is the late arrival of the active clock edge at each
# register and macro clock pin, counted from the clock port with the port's
# driving cell and the constraints' 5% late derate.

source flow/setup.tcl

# specification targets: clock insertion delay at most 350 ps on clk
set insertion_limit_ps 350.0
set limited_clock clk

proc fail {message} {
  puts "measure_clock: $message"
  puts "MEASURE FAIL"
  exit 1
}

proc measure {name value unit} {
  set digits [expr {$unit eq "ps" ? 1 : 0}]
  puts [format "MEASURE %s %.${digits}f %s" $name $value $unit]
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "missing file '$path'"
  }
}

# Read the database, libraries, constraints and parasitics.
proc read_design {odb spef sdc} {
  require_file $odb
  require_file $sdc
  read_db $odb
  read_libraries
  set ::clock_tree_built 1
  read_constraints $sdc
  if {$spef ne ""} {
    require_file $spef
    read_spef $spef
  } else {
    # Estimate clock wires at M6, as the flow's stages do: the platform's
    # 51 ohm/um for clock nets is the resistance of the lowest layers.
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  }
}

# Return the late arrival in ps of the clock edge that a pin responds to.
proc clock_arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    fail "no arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

# Return a dictionary of clock pin name to arrival for one clock's registers.
proc register_arrivals {clock} {
  set arrivals [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin $edge]
    }
  }
  return $arrivals
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# Return the timer's name of a database instance, whose brackets are escaped.
proc timer_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Return the names of macro instances, found as block masters in the database.
proc macro_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [timer_name $inst]
    }
  }
  return $names
}

# Return a cell's clock-network role: a buffer or inverter passes the clock on.
proc passes_clock {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$inputs == 1 && $outputs == 1 && $cell ne ""
                && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Return the sink pins that a net reaches through buffers and inverters only.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks [list $inst "[timer_name $inst]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Return the clock port nets of a clock, its sources.
proc source_nets {clock} {
  set nets {}
  foreach port [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no net at [get_full_name $port]"
    }
    lappend nets [$bterm getNet]
  }
  return $nets
}

# Group register pins by the gate that drives their branch of the tree. Any
# other cell that the tree reaches (a clock gate) starts a group of its own,
# and the registers reached through buffers alone from the port form the
# group named after the port.
proc gated_groups {clock arrivals} {
  set groups [dict create]
  set pending {}
  foreach net [source_nets $clock] {
    lappend pending [list [$net getName] $net]
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] gate net
    set pending [lrange $pending 0 end-1]
    set registers {}
    foreach sink [tree_sinks $net] {
      lassign $sink inst pin
      if {[dict exists $arrivals $pin]} {
        lappend registers $pin
        continue
      }
      set name [timer_name $inst]
      if {[dict exists $groups $name]} {
        continue
      }
      dict set groups $name {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list $name [$out getNet]]
        }
      }
    }
    dict lappend groups $gate {*}$registers
  }
  return $groups
}

# Report insertion and skew of one clock's registers and macros.
proc measure_clock {clock macros} {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "clock $name is ideal, the constraints did not propagate it"
  }
  set arrivals [register_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    fail "clock $name reaches no register"
  }
  set flops {}
  set macro_pins {}
  dict for {pin arrival} $arrivals {
    if {[lsearch -exact $macros [file dirname $pin]] >= 0} {
      lappend macro_pins $arrival
    } else {
      lappend flops $arrival
    }
  }
  lassign [statistics [dict values $arrivals]] low mean high
  puts "measure_clock: $name reaches [llength $flops] register and [llength $macro_pins] macro clock pins"
  puts "measure_clock: latest $name pin [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]"
  measure ${name}_insertion_min $low ps
  measure ${name}_insertion_mean $mean ps
  measure ${name}_insertion_max $high ps
  if {[llength $flops]} {
    lassign [statistics $flops] low mean high
    measure ${name}_register_skew [expr {$high - $low}] ps
  }
  if {[llength $macro_pins]} {
    lassign [statistics $macro_pins] low mean high
    measure ${name}_macro_insertion_min $low ps
    measure ${name}_macro_insertion_max $high ps
  }
  return [list $arrivals [lindex [statistics [dict values $arrivals]] 2]]
}

# Report the worst skew within the registers behind one clock gate.
proc measure_gated_skew {name arrivals groups} {
  set count 0
  set worst 0.0
  set worst_gate ""
  set grouped [llength [concat {*}[dict values $groups]]]
  if {$grouped != [dict size $arrivals]} {
    fail "the tree walk of $name reaches $grouped of [dict size $arrivals] clock pins"
  }
  dict for {gate pins} $groups {
    set values {}
    foreach pin $pins {
      if {[dict exists $arrivals $pin]} {
        lappend values [dict get $arrivals $pin]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    incr count
    lassign [statistics $values] low mean high
    if {$high - $low >= $worst} {
      set worst [expr {$high - $low}]
      set worst_gate $gate
    }
  }
  measure ${name}_clock_groups $count groups
  if {$count} {
    puts "measure_clock: worst group of $name behind $worst_gate"
    measure ${name}_group_skew_max $worst ps
  }
}

proc main {} {
  set odb [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : ""}]
  set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
  set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "flow/orb_func.sdc"}]
  puts "measure_clock: reading $odb [expr {$spef ne "" ? "with $spef" : "with placement parasitics"}]"
  read_design $odb $spef $sdc

  set macros [macro_instances]
  puts "measure_clock: [llength $macros] macros"
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    fail "no clock in $sdc"
  }
  if {[get_clocks -quiet $::limited_clock] eq ""} {
    fail "no clock $::limited_clock"
  }
  set passed 1
  foreach clock $clocks {
    lassign [measure_clock $clock $macros] arrivals worst
    measure_gated_skew [get_name $clock] $arrivals [gated_groups $clock $arrivals]
    if {[get_name $clock] eq $::limited_clock} {
      measure ${::limited_clock}_insertion_limit $::insertion_limit_ps ps
      if {$worst > $::insertion_limit_ps} {
        puts "measure_clock: $::limited_clock insertion [format %.1f $worst] ps over the limit"
        set passed 0
      }
    }
  }
  if {!$passed} {
    fail "limit missed"
  }
  puts "MEASURE PASS"
}

if {[catch main message]} {
  fail $message
}
