# Liberty model check

# Reads one corner's timing model back in OpenSTA alone, holds its pins to
# the RTL's ports, and times the model's representative ports in a wrapper
# around it, to compare them with the block's own timing at that corner
# (tools/check_spef.tcl). Writes the comparison table to the views folder.
# Environment: ORB_CORNER, ORB_VIEWS, ORB_WORK (with ports.txt, wrapper.v
# and block_CORNER.txt).

source tools/port_timing.tcl

# Largest difference between the model and the block, in ps. In run 10's
# views the setup and hold arcs matched within 0.1 ps and the late
# clock-to-output arcs read 1.2 to 6.9 ps under the block at 10 fF.
set tolerance 10.0

proc fail {message} {
  puts "check_liberty: $message"
  puts "check_liberty: FAIL $::corner"
  exit 1
}

foreach name {ORB_CORNER ORB_VIEWS ORB_WORK} {
  if {![info exists ::env($name)]} {
    fail "no $name in the environment"
  }
}
set corner $::env(ORB_CORNER)
set views $::env(ORB_VIEWS)
set work $::env(ORB_WORK)
set liberty $views/orb_top_$corner.lib
foreach path [list $liberty $work/ports.txt $work/wrapper.v $work/block_$corner.txt] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Read the model alone.
set channel [open $liberty]
set text [read $channel]
close $channel
sta::redirect_string_begin
set failed [catch {read_liberty $liberty} message]
set output [sta::redirect_string_end]
if {$failed} {
  fail "read_liberty stopped: $message"
}
set warnings [regexp -all -inline {[^\n]*Warning[^\n]*|[^\n]*WARNING[^\n]*} $output]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings reading $liberty, such as [lindex $warnings 0]"
}
set cells [get_lib_cells -quiet */*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "orb_top"} {
  fail "$liberty holds cells [get_name $cells], not orb_top alone"
}
set library [get_name [get_libs *]]

# Compare the model's pins with the RTL's port bits.
set expected [dict create]
set buses [dict create]
foreach line [read_lines $work/ports.txt] {
  dict set expected [lindex $line 0] [lindex $line 1]
  if {[regexp {^(\w+)\[\d+\]$} [lindex $line 0] match bus]} {
    dict set buses $bus 1
  }
}

# The timer lists each bus and each of its bits; hold the bits.
set found [dict create]
foreach pin [get_lib_pins $library/orb_top/*] {
  set name [get_name $pin]
  if {[dict exists $buses $name]} {
    continue
  }
  dict set found $name [get_property $pin direction]
}
set missing {}
set wrong {}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[dict get $found $name] ne $direction} {
    lappend wrong "$name [dict get $found $name], RTL $direction"
  }
}
# write_timing_model gives the supplies as plain pins; they must hold no timing group.
set extra {}
set supplies {}
dict for {name direction} $found {
  if {[dict exists $expected $name]} {
    continue
  }
  if {$name in {VDD VSS} && [regexp "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text]} {
    lappend supplies $name
  } else {
    lappend extra $name
  }
}
puts "check_liberty: $liberty: [dict size $found] pin bits, RTL [dict size $expected];\
  [llength $missing] missing, [llength $extra] extra, [llength $wrong] with another direction;\
  supplies [join $supplies /] as pins without arcs"
if {[llength $missing] || [llength $extra] || [llength $wrong]} {
  foreach name [lrange $missing 0 4] {
    puts "    missing: $name"
  }
  foreach name [lrange $extra 0 4] {
    puts "    extra: $name"
  }
  foreach line [lrange $wrong 0 4] {
    puts "    $line"
  }
  fail "pins differ from the RTL"
}

# Time the model in a wrapper: clocks propagated from ideal edges at the
# ports, ideal input slews and 10 fF on each output, as the block is timed in
# tools/block_timing.tcl. The model's arcs are nominal, without derates or
# clock uncertainty, so none is set here.
read_verilog $work/wrapper.v
link_design orb_top_wrapper
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load 10 [all_outputs]
foreach {port direction clock} $::port_timing_ports {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
if {[catch {port_timing} model]} {
  fail "the model's port timing stopped: $model"
}

# Compare with the block's own figures.
set block [dict create]
foreach line [read_lines $work/block_$corner.txt] {
  if {[string match "#*" $line]} {
    continue
  }
  dict set block "[lindex $line 0] [lindex $line 1]" [lrange $line 2 3]
}
set table $views/orb_top_${corner}_arcs.rst
set title "Liberty model against the block, $corner corner"
set rule "==================  ===================  ======  =======  ==========  ============"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines {*}[split [string trim "
Written by tools/check_liberty.tcl. Model: orb_top_$corner.lib timed in a
wrapper. Block: the final database with orb_top_$corner.spef and the
functional constraints less their input drivers (tools/block_timing.tcl),
at nominal delays without clock uncertainty as the model is written, and
with the constraints' 5% derates and clock uncertainty. Times in ps from the
clock edge at the clock port, outputs loaded with 10 fF, inputs and clocks
with ideal slews. Setup and hold are the latest and earliest input arrivals
after the clock edge that the capturing register accepts, as the period less
the first and as the second. The model has one clock-to-output arc per
output, so its early clock-to-output is that arc's faster edge."] \n]
lappend lines "" $rule [format "%-18s  %-19s  %6s  %7s  %10s  %12s" Port Arc Model Block Difference "Block, OCV"] $rule
set worst 0.0
set bad {}
foreach figure $model {
  lassign $figure port kind value
  if {![dict exists $block "$port $kind"]} {
    fail "no block figure for $port $kind in $work/block_$corner.txt"
  }
  lassign [dict get $block "$port $kind"] reference constrained
  set difference [expr {round(10 * ($value - $reference)) / 10.0}]
  set held [expr {$kind ne "clock_to_output_min"}]
  if {$held} {
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $tolerance} {
      lappend bad "$port $kind"
    }
  }
  lappend lines [format "%-18s  %-19s  %6.1f  %7.1f  %10.1f  %12.1f" "``$port``" $kind $value $reference $difference $constrained]
  puts [format "check_liberty: %-16s %-20s model %7.1f  block %7.1f  difference %6.1f%s  (block with OCV and uncertainty %7.1f)" \
    $port $kind $value $reference $difference [expr {$held ? "" : " not held"}] $constrained]
}
lappend lines $rule
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "check_liberty: table written to $table"
if {[llength $bad]} {
  fail "[llength $bad] arcs differ from the block by more than $tolerance ps, such as [lindex $bad 0]"
}
puts [format "check_liberty: PASS %s: %s has every RTL port, %d arcs within %.1f ps of the block (largest %.1f ps)" \
  $corner $liberty [expr {[llength $model] - 4}] $tolerance $worst]
