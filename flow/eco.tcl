# Engineering change on the routed block

# Repairs what the extracted parasitics of the routed, filled database show:
# slew and capacitance (repair_design), setup at the slow corner and hold at
# the fast corner (repair_timing), with the scan controls free so that the
# scan-enable tree and the shift paths are repaired too. Only new and resized
# cells move. The nets of new, resized or moved cells are routed again
# globally; every other net keeps the global route stage's guides. Every
# signal net is then routed again in detail on those guides. Fillers are
# removed before and placed again after. The final stage extracts and
# reports the result.

source flow/corners.tcl
read_stage_corners drt

set block [ord::get_db_block]
set drc_report $::env(ORB_BUILD)/eco/route_drc.rpt

# 6 ps of hold margin at the fast corner: flat timing of the SoC reads 4 to 6
# ps worse than the block's own (closing notes for ASAP7). The stage once
# routed every net again and held 20 ps against the change that brought:
# run 14 found 15,218 endpoints within 20 ps, most of them scan inputs,
# added 13,640 hold buffers (2.8% of the area; RSZ-0032 counted 114), and
# the final stage read -43.6 ps of setup against +9.3 ps before the change.
# On run 14's routed database 6 ps finds 39 endpoints.
set hold_margin 6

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

# location, orientation and cell of every instance, to find what changed
proc instance_locations {} {
  set locations [dict create]
  foreach inst [$::block getInsts] {
    dict set locations [$inst getName] [instance_state $inst]
  }
  return $locations
}

proc instance_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc instance_changed {locations inst} {
  set name [$inst getName]
  return [expr {![dict exists $locations $name] || [dict get $locations $name] ne [instance_state $inst]}]
}

proc changed_instance_count {locations} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[instance_changed $locations $inst]} {
      incr count
    }
  }
  return $count
}

# The signal nets of new, resized or moved instances, which the incremental
# global route gives new guides.
proc changed_nets {locations} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![instance_changed $locations $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Unchanged cells are locked around legalisation, so that only new and
# resized cells move.
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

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

# RSZ-0032 is not a count of the hold buffers in the database: it read 114
# in run 14, where 13,640 were added.
proc added_instance_count {locations pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] && [string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc report_repair_state {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

# A global route in this session before repair, so that the incremental
# global route after it has a router to start from. In trial 15 it routed
# no net, every net having its wires, and each net kept the global route
# stage's guide; the incremental global route after repair then ran. Started
# without it in run 11, the incremental global route read the guides and
# stopped (GRT-0265, a segment neither horizontal nor vertical). Settings of
# the global route stage: 0.25 of each layer's capacity held back, 0.5 on M2
# and 0.4 on M3 (flow/grt.tcl).
proc route_globally_again {} {
  set_global_routing_layer_adjustment $::signal_layers 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# repair on the extracted routed database, scan controls free, inside an
# incremental global route
set locations [instance_locations]
remove_fillers
route_globally_again
read_routed_parasitics
read_built_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
report_repair_state "before repair"
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "eco: [added_instance_count $locations BUF*] buffers added"
report_repair_state "after repair"
lock_unchanged_cells $locations
detailed_placement
unlock_placement
check_placement -verbose
puts "eco: [changed_instance_count $locations] instances added, moved or resized"
global_route -end_incremental -allow_congestion

# Detailed route of every signal net on its guide, then fill and connect
# supplies. With the wires of the changed nets alone destroyed, the router
# kept the other wires (733.5 mm after its first iteration, as before the
# change) but stopped in its second iteration at a scan input of an
# unchanged line-buffer register: DRT-1231, no access point (trial 15 on run
# 14's routed database, 38 hold buffers). Run 8 stopped the same way. The
# closing notes for ASAP7 give the remedy used here: destroy every signal
# net's wires and keep the guides.
puts "eco: [llength [changed_nets $locations]] changed nets with new guides"
set nets [signal_nets]
destroy_wires $nets
puts "eco: [llength $nets] signal nets to route again"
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
