# Repair of V1 corner spacing on the routed block

# The detailed router knows V1 spacing only as the tech LEF's 18 nm; the
# ASAP7 DRC deck's V1.S.2 asks 23 nm corner to corner between diagonal V1
# vias. tools/via_corner_pairs.py lists the router's V1 vias that sit closer
# than that to a V1 inside a cell (run 17: two, both at a bank gate's clock
# pin, where the cell's M2 strap has its own V1). Here each listed net loses
# its wires, the cell's V1 gets a V1 obstruction 5 nm wider on every side,
# and the router routes those nets again on their guides, every other wire
# staying. The obstructions are removed before the database is written; the
# Makefile runs the finder again on the result, which must find no pair.

source flow/setup.tcl
read_stage eco

set block [ord::get_db_block]
set pairs_file $::env(ORB_BUILD)/via_repair/pairs_before.txt
set drc_report $::env(ORB_BUILD)/via_repair/route_drc.rpt

# 5 nm: the deck's 23 nm corner spacing less the tech LEF's 18 nm cut spacing,
# which the router keeps from the obstruction
set obstruction_bloat_nm 5

# lines of tools/via_corner_pairs.py: net, cell via box (database units),
# instance, distance
proc read_pairs {path} {
  if {![file exists $path]} {
    error "via_repair: no pair list $path"
  }
  set file [open $path]
  set pairs {}
  foreach line [split [read -nonewline $file] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] != 7} {
      error "via_repair: unread line '$line' in $path"
    }
    lappend pairs [lrange $fields 0 4]
  }
  close $file
  return $pairs
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "via_repair: no net $name"
  }
  return $net
}

proc destroy_net_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}

proc obstruct_cell_via {box} {
  set layer [[[ord::get_db] getTech] findLayer V1]
  set bloat [expr {round($::obstruction_bloat_nm * [$::block getDbUnitsPerMicron] / 1000.0)}]
  lassign $box x0 y0 x1 y1
  return [odb::dbObstruction_create $::block $layer \
    [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
}

proc router_markers {report} {
  if {![file exists $report]} {
    error "via_repair: no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type} $text]
}

proc route_listed_nets {pairs} {
  set obstructions {}
  set nets [dict create]
  foreach pair $pairs {
    set net [find_net [lindex $pair 0]]
    dict set nets [$net getName] $net
    lappend obstructions [obstruct_cell_via [lrange $pair 1 4]]
  }
  foreach net [dict values $nets] {
    destroy_net_wire $net
  }
  puts "via_repair: [dict size $nets] nets to route again, [llength $obstructions] V1 obstructions"
  detailed_route -output_drc $::drc_report -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {![design_is_routed]} {
    error "via_repair: some nets are not routed"
  }
  set markers [router_markers $::drc_report]
  puts "via_repair: $markers router markers"
  if {$markers} {
    error "via_repair: the router left $markers markers, see $::drc_report"
  }
}

set pairs [read_pairs $pairs_file]
puts "via_repair: [llength $pairs] pairs in $pairs_file"
if {[llength $pairs]} {
  route_listed_nets $pairs
}
write_stage via_repair
