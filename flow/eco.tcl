# Engineering change on the routed block

# Repairs what the extracted parasitics of the routed, filled database show:
# slew and capacitance (repair_design), setup at the slow corner and hold at
# the fast corner (repair_timing), with the scan controls free so that the
# scan-enable tree and the shift paths are repaired too. Only new and resized
# cells move; the nets whose pins changed or moved lose their wires and are
# routed again by an incremental global route and detailed route. Fillers are
# removed before and placed again after. The final stage extracts and reports
# the result.

source flow/corners.tcl
read_stage_corners drt
read_built_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(ORB_BUILD)/eco/route_drc.rpt

# 10 ps of hold margin at the fast corner, as in the clock tree and global
# route stages (flat timing of the SoC reads 4 to 6 ps worse than the block's
# own, closing notes for ASAP7).
set hold_margin 10

# No setup margin: the global route stage repaired with 10 ps, and what is
# left on the extracted database is the gap to sign-off itself.
set setup_margin 0

# 20% slew and capacitance margin: the flow's parasitics after the change are
# estimates for the new wires (repair_design default margins are 0).
set electrical_margin 20

# The routed database's parasitics, extracted by the detailed route stage in
# a session of its own: extraction in this session would drop the router's
# patches from the wires that stay.
proc read_routed_parasitics {} {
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

proc net_connections {} {
  set connections [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# A cell placed beside an unchanged one can take its pins' access points: in
# run 8 the ECO's detailed route stopped with DRT-1231 at a flop's SE pin
# beside new buffers, on a net whose wires were kept (the closing notes for
# ASAP7 report the same). Instances within this distance of a new, moved or
# resized cell have their nets routed again too: one row (0.27 um) and ten
# placement sites (0.54 um) of the platform's 0.054 um site.
set neighbour_margin_x 0.54
set neighbour_margin_y 0.27
# bins of the search for neighbours, in um
set neighbour_bin 5.0

proc changed_instances {locations} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $locations $name] || [dict get $locations $name] ne $now} {
      dict set moved $name 1
    }
  }
  return $moved
}

proc bin_of {x y} {
  return "[expr {int(floor($x / $::neighbour_bin))}],[expr {int(floor($y / $::neighbour_bin))}]"
}

# boxes of the changed instances, grown by the margins, by bin
proc changed_boxes {moved} {
  set bins [dict create]
  dict for {name flag} $moved {
    set box [[$::block findInst $name] getBBox]
    set x0 [expr {[$box xMin] / $::dbu - $::neighbour_margin_x}]
    set y0 [expr {[$box yMin] / $::dbu - $::neighbour_margin_y}]
    set x1 [expr {[$box xMax] / $::dbu + $::neighbour_margin_x}]
    set y1 [expr {[$box yMax] / $::dbu + $::neighbour_margin_y}]
    foreach x [list $x0 $x1] {
      foreach y [list $y0 $y1] {
        dict lappend bins [bin_of $x $y] [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $bins
}

proc touches_changed_box {inst bins} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $::dbu}]
  set y0 [expr {[$box yMin] / $::dbu}]
  set x1 [expr {[$box xMax] / $::dbu}]
  set y1 [expr {[$box yMax] / $::dbu}]
  foreach x [list $x0 $x1] {
    foreach y [list $y0 $y1] {
      set key [bin_of $x $y]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach grown [dict get $bins $key] {
        lassign $grown gx0 gy0 gx1 gy1
        if {$x0 < $gx1 && $x1 > $gx0 && $y0 < $gy1 && $y1 > $gy0} {
          return 1
        }
      }
    }
  }
  return 0
}

# instances added, moved or resized, and their unchanged neighbours
proc touched_instances {locations} {
  set moved [changed_instances $locations]
  set bins [changed_boxes $moved]
  set touched $moved
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $touched $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[touches_changed_box $inst $bins]} {
      dict set touched $name 1
    }
  }
  puts "eco: [dict size $moved] instances added, moved or resized, [expr {[dict size $touched] - [dict size $moved]}] neighbours beside them"
  return $touched
}

# nets whose pin set changed, or that reach a touched instance
proc changed_nets {locations connections} {
  set touched_insts [touched_instances $locations]
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      lappend pins "$inst/[[$iterm getMTerm] getName]"
      if {[dict exists $touched_insts $inst]} {
        set touched 1
      }
    }
    if {$touched || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
      lappend nets $net
    }
  }
  puts "eco: [llength $nets] nets to route again"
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

# repair on the extracted routed database, scan controls free
unset_case_analysis [get_ports {scan_en test_mode}]
read_routed_parasitics
report_repair_state "before repair"

set locations [instance_locations]
set connections [net_connections]
remove_fillers
# the global routes of the global route stage, for the incremental router
read_guides $::env(ORB_BUILD)/grt/route.guide
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
lock_unchanged_cells $locations
detailed_placement
unlock_placement
check_placement -verbose
destroy_wires [changed_nets $locations $connections]
global_route -end_incremental -allow_congestion

# route the changed nets, then fill and connect supplies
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
