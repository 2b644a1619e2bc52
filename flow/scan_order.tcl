# Scan chain order

# The scan stage and the clock tree stage order and stitch the chains with
# these procedures. A flop's group is the net on its clock pin: the bank gate
# at the scan stage, and the gate copy, split gate or leaf buffer that
# finally clocks it once the tree is built. A link between groups can need
# hold buffers, so the flops of one group follow each other.

# chains per clock, from the eight scan ports
set chain_plan {clk {0 1 2 3 4 5 6} ring_clk {7}}

# Band height for the serpentine order within a chain's strip: 8 rows of 0.27 um.
set band_height 2.16

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Serpentine key of a point: bands of rows, alternate bands run west.
proc serpentine_key {x y} {
  set band [expr {int(floor($y / $::band_height))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# located flops {inst x y} by the net on their clock pin
proc clock_groups {located} {
  set groups [dict create]
  foreach item $located {
    dict lappend groups [[[lindex $item 0] findITerm CLK] getNet] $item
  }
  return $groups
}

proc centre_of_items {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Split flops into strips of equal count by x, each flop at the x of its
# group's centre, so that a group is cut only where a strip ends. A group
# wider than a gate's span limit (the root gates' and the clock port's
# loads before the tree is built) is placed by its flops' own x.
set group_span 35.0

proc order_chains {flops count {arrivals {}}} {
  set located [lmap inst $flops {concat [list $inst] [centre_of $inst]}]
  set keyed {}
  dict for {net members} [clock_groups $located] {
    set xs [lmap item $members {lindex $item 1}]
    set compact [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $::group_span}]
    set group_x [lindex [centre_of_items $members] 0]
    foreach item $members {
      lappend keyed [concat $item [list [expr {$compact ? $group_x : [lindex $item 1]}]]]
    }
  }
  # lsort is stable: flops by x within a group
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -real -index 3 $keyed]
  set located [lmap item $keyed {lrange $item 0 2}]
  set total [llength $located]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [order_strip [lrange $located $first $last] $arrivals]
  }
  return $chains
}

# Within a strip, the groups follow each other in a serpentine of their
# centres, and the flops of a group in a serpentine of their own. Given the
# clock arrivals of the groups (ps, by net name), the groups of each band of
# group_band_height run from the latest clock to the earliest in steps of
# arrival_step, and in a serpentine within a step, so that a link between
# groups launches from the later clock.
proc order_strip {strip arrivals} {
  set keyed {}
  dict for {net members} [clock_groups $strip] {
    lassign [centre_of_items $members] x y
    lassign [serpentine_key $x $y] band key
    set step 0
    if {[dict size $arrivals]} {
      set band [expr {int(floor($y / $::group_band_height))}]
      set key [expr {$band % 2 ? -$x : $x}]
      set step [expr {-int(floor([dict get $arrivals [$net getName]] / $::arrival_step))}]
    }
    lappend keyed [list $members $band $key $step]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach group $keyed {
    set members [lmap item [lindex $group 0] {
      lassign $item inst x y
      concat [list $inst] [serpentine_key $x $y]
    }]
    set members [lsort -real -index 2 $members]
    set members [lsort -integer -index 1 $members]
    lappend order {*}[lmap item $members {lindex $item 0}]
  }
  return $order
}

# Connect the scan inputs of flops in order from a net; returns the last
# flop's output net.
proc link_chain {input_net flops scan_enable_net} {
  set previous $input_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    if {$scan_enable_net ne ""} {
      [$inst findITerm SE] connect $scan_enable_net
    }
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# links between flops on different clock nets
proc count_group_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

proc write_chains {chains_by_index path} {
  set entries {}
  foreach index [lsort -integer [dict keys $chains_by_index]] {
    lassign [dict get $chains_by_index $index] clock flops
    set names [lmap inst $flops {format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$inst getName]]}]
    lappend entries [format {{"index": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "flops": [%s]}} \
      $index $clock $index $index [llength $flops] [join $names ", "]]
  }
  set file [open $path w]
  puts $file "{\"chains\": \[\n[join $entries ",\n"]\n\]}"
  close $file
}
