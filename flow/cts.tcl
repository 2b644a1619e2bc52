# Clock tree

# Bank gates are sized by load, the tree builder places the root gates in the
# middle of their trees and a buffered trunk brings the clock there from the
# port, the root gates' own register trees are delayed toward the mean
# arrival, the SRAMs on the ungated register clock hang on that tree's
# leaves, and timing is repaired at both corners against the constraints as
# built (specification, section Clocking).

source flow/corners.tcl
read_stage_corners scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers and gates are SLVT: BUFx12 stages on M5 gave about 300 ps of
# insertion in LVT and 260 ps in SLVT at 52,000 cells (closing notes for
# ASAP7), and the tree-only trial of run 7 cut the latest register from 563 to
# 504 ps with SLVT. They are about 2% of the cells, within the 28% SLVT limit.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Bank gates are sized by the capacitance of their clock net, wires included:
# the smallest gate whose rising output slew at the typical corner stays
# within 25 ps at that load, read off the ICG rise_transition tables of the
# typical-corner SLVT Liberty at 20 ps of input slew (loads in fF). The
# specification limits clock-pin slew to 60 ps at the typical corner. In run
# 8b the gates had been sized for 60 ps at the slow corner, assuming slow
# slews 1.5 times the typical ones; routed, the wire of a bank net 25 x 7 um
# across added about 30 ps at the typical corner to the gate's 36 ps (ICGx5
# at 24.6 fF), and 103 register clock pins reached up to 67.5 ps. 25 ps at
# the gate leaves 35 ps for the wire. The DC gates are single-height, 2.592
# um wide.
set gate_sizes {
  3.4 ICGx1_ASAP7_75t_SL
  6.7 ICGx2_ASAP7_75t_SL
  9.6 ICGx3_ASAP7_75t_SL
  12.6 ICGx4_ASAP7_75t_SL
  14.8 ICGx5_ASAP7_75t_SL
  17.8 ICGx5p33DC_ASAP7_75t_SL
  22.2 ICGx6p67DC_ASAP7_75t_SL
  26.5 ICGx8DC_ASAP7_75t_SL
}

# A heavier gate net gets a tree of its own; lighter ones drive their
# registers directly, which keeps buffer levels out of the insertion delay
# (two buffer levels under each bank gate added 50 ps in the first tree). In
# the tree-only trial of run 7, a gate of 22 flops had 35 fF, of which 25 fF
# wire, and its farthest flop saw 216 ps of slew for 154 ps at the gate: such
# spread banks need leaf buffers beside their flops.
set gate_direct_limit_ff 22.9

# Root gates, and bank gates with a tree, drive the top of a tree: ICGx4.
set root_gate_master ICGx4_ASAP7_75t_SL

# 10 ps of hold margin at the fast corner, for the flat timing of the SoC
# (4 to 6 ps worse than the block's own, closing notes for ASAP7), and 10 ps of
# setup margin against the gap between placement estimates and extraction.
set hold_margin 10
set setup_margin 10

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "cts: no master $name"
  }
  return $master
}

proc output_net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The root gates are the top level's own (specification, section Clocking):
# u_gate_front, u_gate_back and u_gate_axi. Bank gates of units on the free
# clock also take it straight from the port, and stay beside their registers.
set root_gate_pattern {u_gate_*.u_icg}

proc is_root_gate {gate} {
  if {![string match $::root_gate_pattern [$gate getName]]} {
    return 0
  }
  if {![llength [[output_net_of $gate CLK] getBTerms]]} {
    error "cts: root gate [$gate getName] is not on a clock port"
  }
  return 1
}

proc clock_port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An SRAM clock pin is a large load: its gate gets the root gates' size and a tree.
proc drives_macro {gate} {
  foreach iterm [[output_net_of $gate GCLK] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# load of a gate's clock net at the slow corner, in fF, from placement estimates
proc gate_load_ff {gate} {
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}

proc gate_master_for_load {load} {
  foreach {limit master} $::gate_sizes {
    if {$load <= $limit} {
      return $master
    }
  }
  error "cts: no gate size for $load fF"
}

# Nets of the gates that drive their loads directly, by gate name.
set direct_gates [dict create]

# move the root gates beside the clock port, then size every gate by its load
proc place_and_size_gates {} {
  set placed 0
  set sized [dict create]
  # Wires of clock nets are estimated only where the clock is propagated.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach gate [clock_gates] {
    if {[is_root_gate $gate]} {
      set port [[lindex [[output_net_of $gate CLK] getBTerms] 0] getName]
      lassign [clock_port_centre $port] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      $gate swapMaster [find_master $::root_gate_master]
      incr placed
      continue
    }
    if {[drives_macro $gate]} {
      $gate swapMaster [find_master $::root_gate_master]
      dict incr sized $::root_gate_master
      continue
    }
    set load [gate_load_ff $gate]
    if {$load <= $::gate_direct_limit_ff} {
      set master [gate_master_for_load $load]
      dict set ::direct_gates [$gate getName] $load
    } else {
      set master $::root_gate_master
    }
    $gate swapMaster [find_master $master]
    dict incr sized $master
  }
  puts "cts: $placed root gates beside their clock port, bank gates [dict get $sized]"
  puts "cts: [dict size $::direct_gates] bank gates drive their registers directly"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clock pins on a root gate's net, beside the registers of that net.
# An SRAM behind a gate of its own stays, the gate being a register-tree sink.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "cts: macro [$inst getName] has no clk pin"
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [is_root_gate [$driver getInst]]} {
      lappend pins [list $iterm $net]
    }
  }
  return $pins
}

proc centre_of_iterm {iterm} {
  set box [[$iterm getInst] getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set x [expr {[$box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2}]
      set y [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
      return [list $x $y]
    }
  }
  return [list [$box xMin] [$box yMin]]
}

# Nets below a clock net through clock buffers, whose loads include registers.
proc leaf_nets_of {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name] || [string match clkbuf* [$inst getName]]} {
      lappend leaves {*}[leaf_nets_of [output_net_of $inst Y]]
    } elseif {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_centre {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "cts: net [$net getName] has no driver"
  }
  return [centre_of_iterm $driver]
}

# hang each SRAM clock pin on the nearest leaf of its register tree
proc hang_macros_on_leaves {pins} {
  foreach pair $pins {
    lassign $pair iterm root_net
    lassign [centre_of_iterm $iterm] px py
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets_of $root_net] {
      lassign [driver_centre $leaf] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of [$root_net getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName] clocked from [$best getName], driver [format %.1f [microns $best_distance]] um away"
  }
}

# Root buffer of a clock port, beside the port: the root gates hang on its
# net, and every other load of the port on a second buffer, whose net gets a
# tree of its own. The root gates then see no tree above them, and the port
# drives one short net.
set clock_port_buffer BUFx16f_ASAP7_75t_SL

proc add_buffer_at_port {name port input_net} {
  set buffer [odb::dbInst_create $::block [find_master $::clock_port_buffer] ${name}_buffer]
  lassign [clock_port_centre $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

proc split_clock_root {port} {
  set port_net [[$::block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set root_net [add_buffer_at_port ${port}_root $port $port_net]
  set free_net [add_buffer_at_port ${port}_free $port $root_net]
  set gates 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set root [expr {[string match ICG* [[$inst getMaster] getName]] && [is_root_gate $inst]}]
    $iterm disconnect
    if {$root} {
      $iterm connect $root_net
      incr gates
    } else {
      $iterm connect $free_net
    }
  }
  puts "cts: $port drives $gates root gates and the free tree through buffers beside the port"
}

# Trunk from the clock port to the root net's loads. The tree builder moves
# each root gate and the free clock's buffer to the middle of its own tree, up
# to 150 um from the port, and the port's root buffer cannot stand beside the
# port, which lies on the west edge over the first candidate list. In run 8
# the root net then ran 99 um to one repair buffer and on to the root gates,
# whose clock input saw 128 ps of slew and 121 ps from the root buffer's input
# (routed, slow corner). The trunk puts buffers along the way from the port
# to the middle of the root net's loads instead, at the first free place past
# the macros and then one step apart.
set trunk_buffer BUFx16f_ASAP7_75t_SL

# 50 um between trunk buffers: a BUFx16f at the slow corner drives 50 um of
# M4 or M5 (20 ohm/um and 0.19 fF/um, the platform's layer values) with about
# 4 ps of wire delay, which keeps the slew at the next input near the
# buffer's own.
set trunk_step_um 50.0

# macro outlines with their halos, in database units
proc macro_keepouts {} {
  set halo [expr {round($::macro_halo * $::dbu)}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# 1 when a buffer at the point lies in the core and off every macro
proc free_for_buffer {x y keepouts} {
  set core [$::block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# middle of the loads of a net, in database units
proc load_centre {net} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre_of_iterm $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Points for trunk buffers on the path from the port east or west to the
# loads' column, then north or south to their middle: the first free point,
# then the first free point a step further on, and the last free point
# before the end.
proc trunk_points {from to} {
  lassign $from px py
  lassign $to tx ty
  set keepouts [macro_keepouts]
  set step [expr {round($::trunk_step_um * $::dbu)}]
  set unit $::dbu
  set path {}
  set dx [expr {$tx > $px ? $unit : -$unit}]
  for {set x $px} {abs($x - $tx) >= $unit} {incr x $dx} {
    lappend path [list $x $py]
  }
  set dy [expr {$ty > $py ? $unit : -$unit}]
  for {set y $py} {abs($y - $ty) >= $unit} {incr y $dy} {
    lappend path [list $tx $y]
  }
  lappend path [list $tx $ty]
  set points {}
  set since 0
  set last_free ""
  foreach point $path {
    incr since $unit
    lassign $point x y
    if {![free_for_buffer $x $y $keepouts]} {
      continue
    }
    set last_free $point
    if {[llength $points] == 0 || $since >= $step} {
      lappend points $point
      set since 0
    }
  }
  if {$last_free eq ""} {
    error "cts: no free place for a trunk buffer"
  }
  if {[lindex $points end] ne $last_free} {
    lappend points $last_free
  }
  return $points
}

# Move the port's root buffer to the first trunk point and chain a buffer at
# each further point; the last one drives the root net.
proc build_trunk {port} {
  set root_net [$::block findNet ${port}_root]
  set previous [$::block findInst ${port}_root_buffer]
  set points [trunk_points [clock_port_centre $port] [load_centre $root_net]]
  lassign [lindex $points 0] x y
  $previous setLocation $x $y
  set index 0
  foreach point [lrange $points 1 end] {
    incr index
    set net [odb::dbNet_create $::block ${port}_trunk_$index]
    $net setSigType CLOCK
    [$previous findITerm Y] disconnect
    [$previous findITerm Y] connect $net
    set buffer [odb::dbInst_create $::block [find_master $::trunk_buffer] ${port}_trunk_${index}_buffer]
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root_net
    set previous $buffer
  }
  set text [join [lmap point $points {format "(%.1f, %.1f)" [microns [lindex $point 0]] [microns [lindex $point 1]]}] " "]
  puts "cts: $port trunk of [llength $points] buffers at $text"
}

# Registers on a root gate's own register tree are clocked ahead of those
# behind a bank gate, which add the bank gate and often a tree of their own.
# The AXI read data registers are such registers, and the port budgets count
# from the mean arrival: in run 8's sign-off they were clocked 73 ps before
# the mean at the slow corner, over the 47 ps port skew limit, at 199 of 467
# port registers. Four BUFx4f buffers ahead of each root gate's register
# tree moved them from 314 to 375 ps against a mean of 393 ps in a tree-only
# trial of run 7, and the latest register did not move.
set register_tree_delay_buffer BUFx4f_ASAP7_75t_SL
set register_tree_delay_stages 4

proc delay_register_trees {} {
  foreach gate [clock_gates] {
    if {![string match $::root_gate_pattern [$gate getName]]} {
      continue
    }
    set name [[output_net_of $gate GCLK] getName]_regs
    if {[$::block findNet $name] eq "NULL"} {
      error "cts: no register tree $name under [$gate getName]"
    }
    for {set stage 1} {$stage <= $::register_tree_delay_stages} {incr stage} {
      insert_buffer -buffer_cell $::register_tree_delay_buffer -net [get_nets $name] \
        -buffer_name ${name}_delay_$stage -net_name ${name}_delay_${stage}
    }
    puts "cts: $::register_tree_delay_stages buffers ahead of $name"
  }
}

# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path within 5% of the period
# of that mean at each corner (47.05 ps). In functional mode the first and
# last flops of the scan chains are such registers: in run 8b's sign-off the
# first flop of chain 0, in a Harris term bank, was clocked 65.5 ps after the
# mean at the slow corner. A bank gate with a port register later than the
# target takes its clock from one clock buffer further up its tree, and one
# with a port register earlier than that gets a buffer ahead of its clock
# input, one level at a time. Arrivals here are late ones at the slow corner,
# with the constraints' 5% late derate; sign-off compares early ones, whose
# differences read about 10% smaller (run 8b). 35 ps here leaves about 15 ps
# of the limit to routing.
set port_register_target 35.0
set port_register_levels 3

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# registers on clk that a timed path joins to a data port
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells {*}[get_cells -quiet -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells {*}[get_cells -quiet -of_objects [get_property $path startpoint]]
  }
  set registers [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_register $inst] && [clock_source_of [[$inst findITerm CLK] getNet]] eq "clk"} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# mean arrival at the registers on clk (the ring domain has its own clock)
proc clk_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    if {[clock_source_of [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    set sum [expr {$sum + [clock_arrival $inst]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# clock port that a clock net comes from, through buffers and gates
proc clock_source_of {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [[lindex $bterms 0] getName]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $input]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [clock_source_of [$iterm getNet]]
}

# the clock gate above a register, through clock buffers
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set up [$driver getInst]
    set master [[$up getMaster] getName]
    if {[string match ICG* $master]} {
      return $up
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$up findITerm A] getNet]
  }
}

# the input net of the clock buffer that drives a gate's clock, if any
proc net_above {gate} {
  set driver [driver_of [output_net_of $gate CLK]]
  if {$driver eq ""} {
    return ""
  }
  set up [$driver getInst]
  if {![string match BUF* [[$up getMaster] getName]]} {
    return ""
  }
  return [[$up findITerm A] getNet]
}

# one buffer ahead of a gate's clock input
proc delay_gate_clock {gate} {
  set name [$gate getName]
  set count [incr ::port_delay_count]
  insert_buffer -buffer_cell $::register_tree_delay_buffer -load_pins [get_pins $name/CLK] \
    -buffer_name port_delay_$count -net_name port_delay_$count
}

# the gate's clock input one clock buffer further up its tree, if there is one
proc advance_gate_clock {gate} {
  set above [net_above $gate]
  if {$above eq ""} {
    return 0
  }
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $above
  return 1
}

proc port_register_offset {registers mean} {
  set offsets [lmap inst $registers {expr {[clock_arrival $inst] - $mean}}]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Port registers are found in functional mode, with the constraints' case
# analysis: with the scan controls free, every scan input would reach a chain.
proc balance_port_banks {} {
  estimate_parasitics -placement
  set mean [clk_register_mean]
  set banks [dict create]
  foreach inst [port_registers] {
    set gate [gate_above $inst]
    if {$gate eq "" || [string match $::root_gate_pattern [$gate getName]]} {
      continue
    }
    set offset [expr {[clock_arrival $inst] - $mean}]
    if {abs($offset) > $::port_register_target} {
      dict lappend banks [$gate getName] $inst
    }
  }
  set ::port_delay_count 0
  foreach name [dict keys $banks] {
    set gate [$::block findInst $name]
    set registers [dict get $banks $name]
    for {set level 1} {$level <= $::port_register_levels} {incr level} {
      lassign [port_register_offset $registers $mean] early late
      if {$late > $::port_register_target} {
        if {![advance_gate_clock $gate]} {
          break
        }
      } elseif {$early < -$::port_register_target} {
        delay_gate_clock $gate
      } else {
        break
      }
      estimate_parasitics -placement
    }
    lassign [port_register_offset $registers $mean] early late
    puts [format "cts: %s port registers %+.1f to %+.1f ps from the mean" $name $early $late]
  }
  puts [format "cts: %d bank gates with port registers out of %.1f ps, mean arrival %.1f ps" \
    [dict size $banks] $::port_register_target $mean]
}

# Nets that get a tree: the free clock nets and every gate's output. The
# root nets beside the port get none. Listing them keeps the tree builder from
# balancing gated branches with chains of delay buffers, which set the
# insertion delay to the deepest branch plus its margin.
proc tree_nets {} {
  set nets [list [$::block findNet clk_free] [[$::block findBTerm ring_clk] getNet]]
  foreach gate [clock_gates] {
    set net [output_net_of $gate GCLK]
    if {![dict exists $::direct_gates [$gate getName]]} {
      lappend nets $net
    }
  }
  # The tree builder splits the names at spaces, so they go unquoted.
  return [join [lmap net $nets {$net getName}] " "]
}

# gates and macro clocks
place_and_size_gates
set macro_pins [macro_clock_pins]
foreach pair $macro_pins {
  [lindex $pair 0] disconnect
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree builder"
split_clock_root clk
detailed_placement

# Tree. No non-default rule: the tree builder makes one rule for each tree,
# and the 410 trees of run 7 gave 820 root nets under 410 rules, with which
# detailed routing ran twice as long as run 6's (78 minutes for its first
# iteration against about 30) and was stopped.
unset_case_analysis [get_ports {scan_en test_mode}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load \
  -apply_ndr none -clk_nets [tree_nets]
build_trunk clk
repair_clock_nets
delay_register_trees
hang_macros_on_leaves $macro_pins
detailed_placement
read_built_constraints
balance_port_banks
write_db $::env(ORB_BUILD)/cts/tree.odb

# register clock pins
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# arrivals at the registers, by 50 ps
proc report_register_arrivals {} {
  set counts [dict create]
  foreach pin [register_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    dict incr counts [expr {int($arrival / 50) * 50}]
  }
  foreach bin [lsort -integer [dict keys $counts]] {
    puts "cts: registers clocked at $bin to [expr {$bin + 50}] ps: [dict get $counts $bin]"
  }
}

# clock slew at the registers at the slow corner, against the gate sizing's
# 60 ps target
proc report_register_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [register_clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts: register clock slew at most %.1f ps (%s), %d of %d pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}

# repair against the constraints as built, scan controls free
read_built_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_register_arrivals
report_register_clock_slew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage cts

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_corners
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
