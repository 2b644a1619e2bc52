# SPEF view check

# Reads the logic netlist of the views with one corner's Liberty and SPEF in
# OpenSTA and fails on a warning or on any unannotated net that has a load.
# Environment: ORB_BUILD, ORB_CORNER, ORB_VIEWS, ORB_WORK.

proc fail {message} {
  puts "check_spef: $message"
  puts "check_spef: FAIL $::corner"
  exit 1
}

foreach name {ORB_BUILD ORB_CORNER ORB_VIEWS ORB_WORK} {
  if {![info exists ::env($name)]} {
    fail "no $name in the environment"
  }
}
set corner $::env(ORB_CORNER)
set views $::env(ORB_VIEWS)
set work $::env(ORB_WORK)
if {[catch {source $::env(ORB_BUILD)/synth/orfs_vars.tcl} message]} {
  fail "no flow variables: $message"
}
array set corner_libraries {
  slow WC_NLDM_LIB_FILES
  typ TC_NLDM_LIB_FILES
  fast BC_NLDM_LIB_FILES
}
if {![info exists corner_libraries($corner)]} {
  fail "no corner $corner"
}
set netlist $views/orb_top_logic.v
set spef $views/orb_top_$corner.spef
foreach path [list $netlist $spef] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# Read the design with one corner's libraries.
foreach lib [concat $::env($corner_libraries($corner)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design orb_top
puts "check_spef: $netlist linked with the $corner corner's libraries"

# Read the SPEF; a net or pin that it names and the netlist lacks is a warning.
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set output [sta::redirect_string_end]
if {$failed} {
  fail "read_spef stopped: $message"
}
set warnings [regexp -all -inline {[^\n]*Warning[^\n]*|[^\n]*WARNING[^\n]*} $output]
puts "check_spef: read $spef, [llength $warnings] warnings"
foreach warning [lrange $warnings 0 4] {
  puts "    $warning"
}

# Parse the annotation report: every driver's net annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
file mkdir $work
set channel [open $work/annotation_$corner.txt w]
puts -nonewline $channel $annotation
close $channel
puts [string trim [lindex [split $annotation \n] 0]]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  puts $annotation
  fail "report_parasitic_annotation gives no two driver counts"
}
# A driver whose net has no load has no wire and no D_NET; it carries no
# timing. Every other driver must be annotated.
set loadless {}
set loaded {}
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "report_parasitic_annotation names $name, which is no pin or port"
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    lappend loadless $name
  } else {
    lappend loaded "$name ($loads loads)"
  }
}
set unannotated [expr {[lindex $counts 1] + [lindex $counts 4]}]
if {[llength $loadless] + [llength $loaded] != $unannotated} {
  fail "report_parasitic_annotation counts $unannotated drivers and lists [expr {[llength $loadless] + [llength $loaded]}]"
}
puts "check_spef: $unannotated drivers unannotated: [llength $loadless] drive no load and have no wire,\
  [llength $loaded] drive loads"
foreach name [lrange $loaded 0 4] {
  puts "    $name"
}
set nets [llength [get_nets -hierarchical *]]
if {[llength $loaded] > 0 || [llength $warnings] > 0} {
  fail "[llength $loaded] loaded nets unannotated, [llength $warnings] warnings in read_spef"
}
puts "check_spef: PASS $corner: $spef annotates every loaded net of $netlist ($nets nets;\
  [llength $loadless] drivers without a load, such as [lrange $loadless 0 2])"
