# Hand-off views of one corner

# Each corner gets a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
source flow/setup.tcl

proc fail {message} {
  error "views: $message"
}

proc read_view {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Write one line for each clock: the mean arrival at its registers from which
# the port budgets count (sign-off's mean_clock_arrival, midway between early
# and late), and the earliest, mean and latest late arrival at register and
# macro clock pins, in ps.
proc write_clock_arrivals {path corner} {
  set channel [open $path w]
  puts $channel "# clock mean_arrival insertion_min insertion_mean insertion_max pins (ps, $corner corner)"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_$edge]
      }
    }
    if {[llength $arrivals] == 0} {
      fail "clock $name reaches no register"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set budget_mean [mean_clock_arrival $name]
    if {$budget_mean <= 0} {
      fail "clock $name has no propagated arrival at its registers"
    }
    puts $channel [format "%s %.1f %.1f %.1f %.1f %d" $name $budget_mean \
      [lindex $sorted 0] $mean [lindex $sorted end] [llength $arrivals]]
    puts [format "views: %s mean arrival %.1f ps, insertion %.1f to %.1f ps at %d pins" \
      $name $budget_mean [lindex $sorted 0] [lindex $sorted end] [llength $arrivals]]
  }
  close $channel
}

set stage final
if {[info exists ::env(ORB_STAGE)]} {
  set stage $::env(ORB_STAGE)
}
set database $::env(ORB_BUILD)/$stage/orb_top.odb
set views $::env(ORB_BUILD)/views
if {![info exists ::env(ORB_CORNER)]} {
  fail "no ORB_CORNER; set it to slow, fast or typ"
}
set corner $::env(ORB_CORNER)
puts "views: corner $corner of $database"

# kit Liberty of each corner, named as in the platform's configuration
array set corner_libraries {
  slow WC_NLDM_LIB_FILES
  fast BC_NLDM_LIB_FILES
  typ TC_NLDM_LIB_FILES
}
array set corner_voltages {
  slow WC_VOLTAGE
  fast BC_VOLTAGE
  typ TC_VOLTAGE
}
if {![info exists corner_libraries($corner)]} {
  fail "no corner $corner; the platform has slow, fast and typ"
}
if {![file exists $database]} {
  fail "no database $database"
}
file mkdir $views

# Read the corner's cell Liberty, then the macros' own. The first library read
# gives the model its nominal voltage.
read_db $database
foreach lib [concat $::env($corner_libraries($corner)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Check that the session holds this corner alone.
set other_libraries [list]
foreach other [array names corner_libraries] {
  if {$other ne $corner} {
    foreach lib $::env($corner_libraries($other)) {
      lappend other_libraries [file tail $lib]
    }
  }
}
foreach library [get_libs *] {
  if {[file tail [get_property $library filename]] in $other_libraries} {
    fail "[get_name $library] of another corner is loaded"
  }
}

# Routing and clock tree of the stage. A routed database has its tree built, and
# an unrouted one (placement, while the views are developed) is timed with ideal clocks.
set block [ord::get_db_block]
set routed_nets 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  } elseif {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set ::clock_tree_built [expr {$routed_nets > 0}]
puts "views: $routed_nets routed nets, $open_nets unrouted, clock tree built $::clock_tree_built"
if {$stage eq "final" && ($routed_nets == 0 || $open_nets > 0)} {
  fail "the final database has $routed_nets routed and $open_nets unrouted nets"
}

# Read the constraints without their input drivers. write_timing_model would
# count the driving cell into every arc (25 ps on ASAP7). The commands are kept
# and applied again for the constraints that the views hand off.
set ::left_out [list]
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  lappend ::left_out [list set_driving_cell {*}$args]
}
set failed [catch {read_constraints flow/orb_func.sdc} message]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
if {$failed} {
  error $message
}
if {[llength $::left_out] == 0} {
  fail "flow/orb_func.sdc sets no driving cell to leave out"
}
puts "views: [llength $::left_out] set_driving_cell commands left out of the timing model"

# parasitics
set spef $views/orb_top_$corner.spef
source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$routed_nets > 0} {
  # The platform's extraction rules hold one process corner, so every corner
  # gets the same RC and differs by its cells alone.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  puts "views: $stage is not routed; the SPEF is estimated from placement"
  estimate_parasitics -placement -spef_file $spef
}

# Liberty timing model
set liberty $views/orb_top_$corner.lib
write_timing_model -library_name orb_top_$corner -cell_name orb_top $liberty

# Clock arrivals with the ports' drivers put back, as the integration
# constraints assume them. The port budgets count from the mean arrival at the
# registers; the insertion delay is the late arrival at every register and
# macro clock pin. A driver set after the parasitics is timed as if absent
# (the clock arrivals came out 24 to 27 ps early) until the SPEF is read again.
foreach command $::left_out {
  {*}$command
}
if {$routed_nets > 0} {
  read_spef $spef
}
set clocks $views/orb_top_${corner}_clocks.txt
write_clock_arrivals $clocks $corner

# corner-independent views, from the slow corner's session
if {$corner eq "slow"} {
  # The final netlist keeps every cell. The logic netlist leaves out taps,
  # fill and decaps, whose every pin is a supply. The netlist with supplies
  # is for LVS.
  set physical_only [list]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog $views/orb_top.v
  write_verilog -remove_cells $physical_only $views/orb_top_logic.v
  write_verilog -include_pwr_gnd $views/orb_top_pwr.v
  write_abstract_lef -bloat_occupied_layers $views/orb_top.lef
}

# output checks
# signal ports of the block, bit by bit
set ports [list]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
puts "views: [llength $ports] signal ports"

# Check the Liberty model: one cell, every port, timing arcs, the corner's voltage.
set text [read_view $liberty]
set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text]
if {[llength $cells] != 2 || [lindex $cells 1] ne "orb_top"} {
  fail "$liberty has cells [dict values $cells], not orb_top alone"
}
set pins [dict create]
foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
  dict set pins $name 1
}
set bus_ranges [dict create]
foreach {match name from to} [regexp -all -inline {type\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^\}]*bit_from\s*:\s*([0-9]+);\s*bit_to\s*:\s*([0-9]+);} $text] {
  dict set bus_ranges $name [list [expr {min($from, $to)}] [expr {max($from, $to)}]]
}
set buses [dict create]
foreach {match name} [regexp -all -inline {\n\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $text] {
  dict set buses $name 1
}
set missing [list]
foreach port $ports {
  if {[regexp {^(.+)\[([0-9]+)\]$} $port match base bit]} {
    set found [expr {[dict exists $buses $base] && [dict exists $bus_ranges $base]}]
    if {$found} {
      lassign [dict get $bus_ranges $base] low high
      set found [expr {$bit >= $low && $bit <= $high}]
    }
  } else {
    set found [dict exists $pins $port]
  }
  if {!$found} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  fail "$liberty lacks [llength $missing] ports, such as [lrange $missing 0 4]"
}
foreach clock {clk ring_clk} {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;} $clock]
  if {![regexp $pattern $text]} {
    fail "$liberty has no clock pin $clock"
  }
}
set arcs [regexp -all {\n\s*timing\s*\(} $text]
if {$arcs == 0} {
  fail "$liberty has no timing arcs"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text match voltage]
    || abs($voltage - $::env($corner_voltages($corner))) > 1e-3} {
  fail "$liberty is not at the $corner corner's $::env($corner_voltages($corner)) V"
}
puts "views: $liberty has orb_top with [llength $ports] port bits and $arcs arcs at $voltage V"

# Read the model back with OpenSTA's own parser.
read_liberty $liberty
set missing [list]
foreach port $ports {
  if {[llength [get_lib_pins -quiet orb_top_$corner/orb_top/$port]] == 0} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  fail "OpenSTA reads $liberty without [llength $missing] ports, such as [lrange $missing 0 4]"
}
puts "views: OpenSTA reads $liberty with every port"

# Check the SPEF: the design and its nets.
if {![file exists $spef] || [file size $spef] == 0} {
  fail "$spef is missing or empty"
}
set channel [open $spef]
set spef_design ""
set spef_nets 0
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr spef_nets
  } elseif {[regexp {^\*DESIGN\s+"([^"]+)"} $line match name]} {
    set spef_design $name
  }
}
close $channel
if {$spef_design ne "orb_top" || $spef_nets == 0 || $spef_nets < $routed_nets} {
  fail "$spef has $spef_nets nets of design '$spef_design'"
}
puts "views: $spef has $spef_nets nets of [llength [$block getNets]]"

if {$corner eq "slow"} {
  # Check the netlists: the top module with every port, and supplies in the LVS variant.
  foreach netlist [list $views/orb_top.v $views/orb_top_logic.v $views/orb_top_pwr.v] {
    set text [read_view $netlist]
    if {![regexp {module orb_top\s*\(([^;]*)\);} $text match header]} {
      fail "$netlist has no module orb_top"
    }
    foreach port $ports {
      regexp {^([^\[]+)} $port base
      if {[string first $base $header] < 0} {
        fail "$netlist lacks port $base"
      }
    }
  }
  if {![regexp {\.VDD\(VDD\)} $text] || ![regexp {\.VSS\(VSS\)} $text]} {
    fail "$views/orb_top_pwr.v connects no VDD and VSS"
  }
  puts "views: netlists have module orb_top with every port"

  # Check the LEF: the macro, every port, obstructions.
  set text [read_view $views/orb_top.lef]
  if {![regexp {MACRO orb_top\n} $text]} {
    fail "$views/orb_top.lef has no MACRO orb_top"
  }
  set lef_pins [dict create]
  foreach {match name} [regexp -all -inline {\n\s*PIN\s+(\S+)} $text] {
    dict set lef_pins $name 1
  }
  foreach port $ports {
    if {![dict exists $lef_pins $port]} {
      fail "$views/orb_top.lef lacks pin $port"
    }
  }
  if {![regexp {\n\s*OBS\s*\n} $text]} {
    fail "$views/orb_top.lef has no obstructions"
  }
  puts "views: orb_top.lef has [dict size $lef_pins] pins and obstructions"
}
puts "views: $corner corner written to $views"
