# Port timing of the block

# Times the representative ports of the final database at one corner, as
# flow/views.tcl wrote that corner's Liberty model: that corner's libraries
# alone, the views' SPEF and the functional constraints without their input
# drivers. The Liberty check compares the model with these figures.
# Writes one line a figure: port, arc, nominal figure, and the figure with
# the constraints' derates and uncertainty.
# Environment: ORB_BUILD, ORB_CORNER, ORB_VIEWS, ORB_WORK, ORB_THREADS.

source flow/setup.tcl
source tools/port_timing.tcl

proc fail {message} {
  puts "block_timing: $message"
  puts "block_timing: FAIL $::corner"
  exit 1
}

set corner $::env(ORB_CORNER)
array set corner_libraries {
  slow WC_NLDM_LIB_FILES
  typ TC_NLDM_LIB_FILES
  fast BC_NLDM_LIB_FILES
}
if {![info exists corner_libraries($corner)]} {
  fail "no corner $corner"
}
set database $::env(ORB_BUILD)/final/orb_top.odb
set spef $::env(ORB_VIEWS)/orb_top_$corner.spef
foreach path [list $database $spef] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

read_db $database
foreach lib [concat $::env($corner_libraries($corner)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Leave the input drivers out, as the model was written.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set failed [catch {read_constraints flow/orb_func.sdc} message]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
if {$failed} {
  fail "constraints: $message"
}
read_spef $spef

# Time the ports with the constraints' 5% derates and clock uncertainty, then
# at nominal delays without uncertainty, as write_timing_model writes its arcs.
if {[catch {port_timing} constrained]} {
  fail "port timing stopped: $constrained"
}
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
if {[catch {port_timing} nominal]} {
  fail "port timing stopped: $nominal"
}

file mkdir $::env(ORB_WORK)
set path $::env(ORB_WORK)/block_$corner.txt
set channel [open $path w]
puts $channel "# port arc nominal with_derates_and_uncertainty (ps, $corner corner)"
foreach figure $nominal other $constrained {
  lassign $figure port kind value
  puts $channel [format "%s %s %.1f %.1f" $port $kind $value [lindex $other 2]]
  puts [format "block_timing: %-16s %-20s nominal %8.1f ps, with derates and uncertainty %8.1f ps" \
    $port $kind $value [lindex $other 2]]
}
close $channel
puts "block_timing: PASS $corner: [llength $nominal] figures written to $path"
