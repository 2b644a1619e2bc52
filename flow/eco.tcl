# Engineering change on the routed block

# Repairs what the extracted parasitics of the routed, filled database show:
# slew and capacitance (repair_design), setup at the slow corner and hold at
# the fast corner (repair_timing), with the scan controls free so that the
# scan-enable tree and the shift paths are repaired too. Only new and resized
# cells move. Every signal net is then routed again, globally and in
# detail. Fillers are removed before and placed again after. The final stage
# extracts and reports the result.

source flow/corners.tcl
read_stage_corners drt
read_built_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(ORB_BUILD)/eco/route_drc.rpt

# 20 ps of hold margin at the fast corner. Flat timing of the SoC reads 4 to
# 6 ps worse than the block's own (closing notes for ASAP7), and every net is
# routed again after repair: in run 8, repair with 10 ps left -2.5 ps at an
# SRAM data input once the block was routed again and extracted.
set hold_margin 20

# 10 ps of setup margin at the slow corner for the gap between the flow's
# extraction and sign-off's: in run 10 the final stage read a worst setup
# slack of +6.3 ps, and sign-off -0.2 ps from m_axi_rvalid to an AXI read
# data register.
set setup_margin 10

# 20% slew and capacitance margin: the flow's parasitics after the change are
# estimates for the new wires (repair_design default margins are 0).
set electrical_margin 20

# The routed database's parasitics, extracted by the detailed route stage in
# a session of its own: extraction in this session would drop the router's
# patches from the wires that stay. Placement estimates come first, so that
# the nets that repair creates or changes are estimated from placement; with
# the SPEF alone they had no wires (EST-0027, wire load models), and in run 8
# a scan-enable net that repair split reached 410 ps of slew once routed.
proc read_routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ORB_BUILD)/drt/orb_top.spef
  }
}

# location and connections of every instance and net, to find what changed
proc instance_locations {} {
  set locations [dict create]
  foreach inst [$::block getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $locations
}

# Detailed route stops when an unchanged cell's pin has lost its access point
# (DRT-1231). On run 8 it stopped twice: at a flop's SE pin beside new
# buffers when only the changed nets were routed again, and at another flop's
# SE pin once the nets of every cell within ten sites and one row of a changed
# cell were added. The closing notes for ASAP7 give the remedy used here:
# destroy every signal net's wires and keep the guides.
proc changed_instance_count {locations} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $locations $name] || [dict get $locations $name] ne $now} {
      incr count
    }
  }
  return $count
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Unchanged cells are locked around legalisation, so that only new and
# resized cells move.
proc lock_unchanged_cells {locations} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $locations $name] end] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_placement {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
}

proc router_markers {report} {
  if {![file exists $report]} {
    error "eco: no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type} $text]
}

proc report_repair_state {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Global routing settings of the global route stage: 0.25 of each layer's
# capacity held back, 0.5 on M2 and 0.4 on M3 (flow/grt.tcl).
proc route_globally_again {} {
  set_global_routing_layer_adjustment $::signal_layers 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# repair on the extracted routed database, scan controls free
unset_case_analysis [get_ports {scan_en test_mode}]
set locations [instance_locations]
remove_fillers
read_routed_parasitics
report_repair_state "before repair"
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
lock_unchanged_cells $locations
detailed_placement
unlock_placement
check_placement -verbose
puts "eco: [changed_instance_count $locations] instances added, moved or resized"

# Route globally anew. The incremental global route of run 11 stopped at a
# changed net's old route, read from the global route stage's guides
# (GRT-0265, a segment neither horizontal nor vertical), with the detailed
# wires destroyed or not; every signal net is routed again anyway.
set nets [signal_nets]
destroy_wires $nets
route_globally_again
puts "eco: [llength $nets] signal nets to route again"

# route every signal net on its guide, then fill and connect supplies
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_stage eco

set markers [router_markers $drc_report]
puts "eco: $markers router markers"
if {$markers} {
  error "eco: the router left $markers markers, see $drc_report"
}
