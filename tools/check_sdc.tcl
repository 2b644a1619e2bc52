# Integration constraints check

# Reads one mode's integration SDC on the final database in OpenSTA and fails
# on any warning, on a name other than a port's or a clock's, and on a port
# without a budget. A port's budget is an input or output delay on both the
# early and late side, a clock, or, for a reset or a static test pin, an
# exception or case analysis whose paragraph in the SDC names the port in a
# comment, the stated reason.
# Environment: ORB_BUILD, ORB_ODB, ORB_SDC, ORB_WORK.

proc fail {message} {
  puts "check_sdc: $message"
  puts "check_sdc: FAIL $::sdc"
  exit 1
}

set sdc [expr {[info exists ::env(ORB_SDC)] ? $::env(ORB_SDC) : ""}]
foreach name {ORB_BUILD ORB_ODB ORB_SDC ORB_WORK} {
  if {![info exists ::env($name)]} {
    fail "no $name in the environment"
  }
}
foreach path [list $::env(ORB_ODB) $sdc $::env(ORB_BUILD)/synth/orfs_vars.tcl design.json] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}
source $::env(ORB_BUILD)/synth/orfs_vars.tcl
set work $::env(ORB_WORK)
file mkdir $work

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Find names that reach inside the block in the SDC's commands.
set text [read_text $sdc]
set inside {}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  foreach pattern {get_pins get_cells get_nets all_registers -reference_pin at_mean_arrival mean_clock_arrival -hierarchical} {
    if {[string first $pattern $line] >= 0} {
      lappend inside "line $number: $pattern"
    }
  }
  if {[regexp {get_lib_cells} $line] && ![regexp {^\s*set_driving_cell\s} $line]} {
    lappend inside "line $number: get_lib_cells outside set_driving_cell"
  }
}
if {[llength $inside]} {
  fail "[llength $inside] references inside the block, such as [lindex $inside 0]"
}
puts "check_sdc: $sdc names ports, clocks and the driving cell only"

# Read the database and the slow corner's libraries, then the SDC.
read_db $::env(ORB_ODB)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set output [utl::redirectStringEnd]
if {$failed} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $output]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading the SDC, such as [lindex $warnings 0]"
}
puts "check_sdc: read on $::env(ORB_ODB) without warnings"

# Collect the constrained ports from the constraints as the timer holds them.
set written $work/[file rootname [file tail $sdc]].written.sdc
write_sdc -no_timestamp $written
set budgets [dict create]
foreach line [split [string map [list "\\\n" " "] [read_text $written]] \n] {
  if {![regexp {^(set_input_delay|set_output_delay|set_case_analysis|set_max_delay|set_false_path|create_clock)\s} $line match command]} {
    continue
  }
  set ports {}
  foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    lappend ports {*}$names
  }
  foreach {match name} [regexp -all -inline {get_ports ([^\s\{\]]+)\]} $line] {
    lappend ports $name
  }
  set side both
  if {[regexp {\s-max\s} $line]} {
    set side max
  } elseif {[regexp {\s-min\s} $line]} {
    set side min
  }
  foreach port $ports {
    set port [string map {\\ ""} $port]
    if {$command in {set_input_delay set_output_delay}} {
      foreach part [expr {$side eq "both" ? {min max} : $side}] {
        dict set budgets $port $command,$part 1
      }
    } else {
      dict set budgets $port $command 1
    }
  }
}

# Split the SDC into paragraphs and find the ports that each one's comments name.
set reasons [dict create]
foreach paragraph [regexp -all -inline {(?:[^\n]+\n?)+} $text] {
  set comments {}
  set commands {}
  foreach line [split $paragraph \n] {
    if {[regexp {^\s*#(.*)} $line match comment]} {
      append comments " $comment"
    } elseif {[string trim $line] ne ""} {
      append commands " $line"
    }
  }
  foreach {match name} [regexp -all -inline {get_ports \{?(\w+(?:\[\d+\])?)} $commands] {
    if {[regexp "(^|\[^\\w\])[string map {[ \\[ ] \\]} $name](\[^\\w\]|$)" $comments]} {
      dict set reasons $name 1
    }
  }
}

# Hold every signal port to its budget.
set resets {}
set design [read_text design.json]
foreach {match name} [regexp -all -inline {"port":\s*"(\w+)",\s*"active"} $design] {
  lappend resets $name
}
set missing {}
set counts [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set has [expr {[dict exists $budgets $port] ? [dict get $budgets $port] : {}}]
  set delay [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  if {[dict exists $has $delay,min] && [dict exists $has $delay,max]} {
    dict incr counts "budget"
  } elseif {[dict exists $has create_clock]} {
    dict incr counts "clock"
  } elseif {$port in $resets && ([dict exists $has set_max_delay] || [dict exists $has set_false_path])
            && [dict exists $reasons $port]} {
    dict incr counts "reset with a stated reason"
  } elseif {[dict exists $has set_case_analysis] && [dict exists $reasons $port]} {
    dict incr counts "static test pin with a stated reason"
  } else {
    lappend missing "$port ([join [dict keys $has] {, }])"
  }
}
set summary [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]
puts "check_sdc: ports: $summary; [llength $missing] without a budget"
foreach port [lrange $missing 0 4] {
  puts "    $port"
}
if {[llength $missing]} {
  fail "[llength $missing] ports without a budget"
}
puts "check_sdc: PASS $sdc"
