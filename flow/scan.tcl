# Scan insertion

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, and
# the scan flops are stitched by location and bank gate into chains, one set
# of chains per clock domain: chains 0 to 6 on clk, chain 7 on ring_clk
# (specification, section Scan). SDFH has QN only and its QN follows the
# selected input inverted, as DFFHQN's follows D, so each link inverts. The
# clock tree stage orders the same chains again by the gates and buffers
# that finally clock their flops.

source flow/setup.tcl
source flow/scan_order.tcl
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synchronisers (orb_sync) and reset synchronisers (orb_rst_sync) stay out of
# every chain, so that no chain ends on a synchroniser's first stage.
set excluded_patterns {*u_sync_* *u_rst_sync.* *u_ring_rst_sync.*}

# buffer of each added scan port, as the flow's port buffers
set port_buffer BUFx2_ASAP7_75t_R

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "scan: no master $name"
  }
  return $master
}

# scan twin of a DFFHQN master: DFFHQNx2_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
proc scan_master_of {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return ""
  }
  return [find_master SDFH${drive}_${suffix}]
}

proc is_excluded {name} {
  foreach pattern $::excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_iterm_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port that reaches a clock net, through clock gates and buffers.
proc clock_source_of {net} {
  if {[info exists ::clock_source($net)]} {
    return $::clock_source($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [output_iterm_of $net]
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set upstream [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by [$inst getName] ($master_name)"
    }
    set source [clock_source_of $upstream]
  }
  set ::clock_source($net) $source
  return $source
}

# Replace a flop by its scan twin under the same name, place and nets.
proc swap_to_scan {inst scan_master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  return $scan_inst
}

# swap the flops, recording each one's clock domain
proc swap_flops {} {
  set domains [dict create]
  set swapped 0
  set kept 0
  set flops {}
  foreach inst [$::block getInsts] {
    set scan_master [scan_master_of [[$inst getMaster] getName]]
    if {$scan_master eq ""} {
      continue
    }
    if {[is_excluded [$inst getName]]} {
      incr kept
      continue
    }
    lappend flops [list $inst $scan_master]
  }
  foreach pair $flops {
    lassign $pair inst scan_master
    set source [clock_source_of [[$inst findITerm CLK] getNet]]
    set scan_inst [swap_to_scan $inst $scan_master]
    dict lappend domains $source $scan_inst
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops, $kept synchroniser flops left out"
  return $domains
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer placed at a port, on the port's net.
proc add_port_buffer {bterm} {
  set master [find_master $::port_buffer]
  set name "scan_port_[string map {[ _ ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $::block $master $name]
  lassign [port_centre $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The RTL ties each scan_out low: remove the tie cell from its net.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan: [$bterm getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}

# Stitch one chain from its input port to its output port.
proc stitch_chain {index flops} {
  set in_port [$::block findBTerm "scan_in\[$index\]"]
  set out_port [$::block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: chain $index has no scan_in or scan_out port"
  }
  if {[llength [[$in_port getNet] getITerms]]} {
    error "scan: scan_in\[$index\] already has loads"
  }
  set in_buffer [add_port_buffer $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set input_net [odb::dbNet_create $::block "[$in_buffer getName]_net"]
  [$in_buffer findITerm Y] connect $input_net
  set previous [link_chain $input_net $flops $::scan_enable_net]
  free_output_port $out_port
  set out_buffer [add_port_buffer $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [$out_port getNet]
}

# The scan enable net is the output of the port buffer of scan_en.
proc scan_enable_net {} {
  set port_net [[$::block findBTerm scan_en] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "scan: scan_en has no port buffer"
}

# Scan-enable distribution. Repair alone gave each BUFx24 of the scan-enable
# tree about 100 SE pins over up to 34 x 19 um, and once routed the worst of
# them read 410 to 441 ps of slew against the 320 ps limit (runs 8a and 8b).
# The loads are split here by location, cutting across the longer side,
# into groups of at most 16, each driven by a buffer at its centre; the
# buffers are grouped the same way, level by level, until 16 or fewer remain
# on the port buffer's net. Repair then sizes the buffers. 16 SE pins of about
# 1.05 fF (SDFHx2 LVT, slow corner) and their wires stay under 30 fF.
set scan_enable_group 16
set scan_enable_buffer BUFx4f_ASAP7_75t_R

proc iterm_centre {iterm} {
  return [centre_of [$iterm getInst]]
}

# Split located items {iterm x y} into the fewest groups of at most 'limit':
# cut across the longer side of their bounding box, in proportion to the
# number of groups each side will hold.
proc split_by_location {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# One buffer on the scan-enable net driving a group, placed at its centre.
proc add_scan_enable_buffer {name items root_net} {
  set buffer [odb::dbInst_create $::block [find_master $::scan_enable_buffer] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  lassign [centre_of_items $items] x y
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

proc build_scan_enable_tree {root_net} {
  set items {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list $iterm] [iterm_centre $iterm]]
    }
  }
  set level 0
  while {[llength $items] > $::scan_enable_group} {
    set groups [split_by_location $items $::scan_enable_group]
    set items {}
    set index 0
    foreach group $groups {
      lappend items [add_scan_enable_buffer "scan_en_l${level}_$index" $group $root_net]
      incr index
    }
    puts "scan: scan-enable level $level, $index buffers"
    incr level
  }
}

# swap and stitch
set scan_enable_net [scan_enable_net]
set domains [swap_flops]
set chains_by_index [dict create]
foreach {clock indices} $chain_plan {
  if {![dict exists $domains $clock]} {
    error "scan: no flop is clocked from $clock"
  }
  set chains [order_chains [dict get $domains $clock] [llength $indices]]
  foreach index $indices flops $chains {
    stitch_chain $index $flops
    dict set chains_by_index $index [list $clock $flops]
    puts "scan: chain $index on $clock, [llength $flops] flops, [count_group_changes $flops] links between clock nets"
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $chain_plan $clock]} {
    error "scan: flops clocked from $clock have no chain"
  }
}

build_scan_enable_tree $scan_enable_net

# legal placement of the larger flops, the port buffers and the scan-enable
# buffers
global_connect
detailed_placement
check_placement -verbose

# Electrical repair of the scan enable and the scan data nets. The flow leaves
# the test controls free, since repair skips a net held constant.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage scan
write_chains $chains_by_index $::env(ORB_BUILD)/scan/chains.json
write_verilog $::env(ORB_BUILD)/scan/orb_top.v
