# Clock tree

# Every register and SRAM clock pin on clk sits behind exactly one clock gate
# or hangs on the distribution directly. The stage copies each root gate
# beside its loads, sizes every gate by its load, brings the clock from the
# port along a buffered trunk to an H-tree over the core, and lets the tree
# builder build only the local level under each H-tree tap (specification,
# section Clock distribution).

source flow/corners.tcl
source flow/scan_order.tcl

# The stage runs in two sessions (ORB_CTS_PHASE). The first builds the tree,
# stitches the chains again and writes cts/tree/orb_top.odb; the second reads
# that database afresh and repairs timing. repair_design in the session of
# the re-stitch stopped with signal 11 on the release 1.1 netlist
# (dbITerm::getInst under RepairDesign::repairDriver), whether the scan
# stage's link buffers were removed by odb or by the timer's delete_instance;
# the same database read in a new session repaired cleanly.
set cts_phase $::env(ORB_CTS_PHASE)
switch -- $cts_phase {
  tree {
    read_stage_corners scan
  }
  repair {
    read_stage_corners cts/tree
  }
  default {
    error "cts: ORB_CTS_PHASE is '$cts_phase', not tree or repair"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers and gates are SLVT: BUFx12 stages on M5 gave about 300 ps of
# insertion in LVT and 260 ps in SLVT at 52,000 cells (closing notes for
# ASAP7), and the tree-only trial of run 7 cut the latest register from 563 to
# 504 ps with SLVT. They are about 2% of the cells, within the 28% SLVT limit.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Gates that drive their loads directly are sized by the capacitance of their
# clock net, wires included: the smallest gate whose rising output slew at the
# typical corner stays within 25 ps at that load, read off the ICG
# rise_transition tables of the typical-corner SLVT Liberty at 20 ps of input
# slew (loads in fF). The specification limits clock-pin slew to 60 ps at the
# typical corner, and 25 ps at the gate leaves 35 ps for the wire (run 10:
# sized so, 4 of 20,996 pins reached 64.2 ps, all on one spread bank).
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

# A heavier gate net, or one whose loads spread over more than 35 um of
# half-perimeter, is split. In run 10 an ICGx4 gate drove 8 flops over
# 38.8 x 5.1 um (44 um) directly: 12 fF, within its size, but the wire's
# resistance gave its farthest flops 64.2 ps of slew at the typical corner.
# That net's wire added about 39 ps to the gate's 25 ps; scaled with the
# square of the span, 35 um adds about 25 ps, which keeps 10 ps under the
# limit. A limit of 30 um split a third of all gates in a trial.
# Gates heavier than the ICGx5p33DC's 17.8 fF are split too: in run 14's
# final database at the typical corner, the 1,225 gates up to ICGx5p33DC gave
# at most 50.9 ps at their registers' clock pins, while the 162 ICGx6p67DC and
# ICGx8DC gates, with up to 32 registers over about 20 x 8 to 20 um and 7 to
# 9 fF of routed wire, gave up to 71.8 ps, and four of them more than 60 ps.
set gate_direct_limit_ff 17.8
set gate_direct_span_um 35.0

# A gate still too heavy after splitting gets a tree of its own under an
# ICGx4. An SRAM's clock pin is 25 fF (macro Liberty): its gate is ICGx8DC,
# sized for 26.5 fF.
set tree_gate_master ICGx4_ASAP7_75t_SL
set macro_gate_master ICGx8DC_ASAP7_75t_SL

# Root gate copies: at most 24 registers each, so that a copy drives its
# registers directly like a bank gate (specification,
# section Clock distribution).
set root_copy_registers 24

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

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# The core gate (specification, section Clock gating) is the H-tree's root,
# at the middle of the core. The port's driving cell (BUFx4, RVT) gives about
# 2.4 ps for each fF on the port's net (54.7 ps at 24.2 fF with one BUFx16f in
# trial 8; 81.3 ps at 35.1 fF with the core gate's 5.9 fF clock pin and the
# ungated tree's buffer on it in run 13's clock tree stage), so the port drives
# only a BUFx16f at the trunk's head, which drives the trunk to the core gate
# and the ungated registers' tree. An ICGx4 core gate (2.2 fF of clock pin)
# took 42.5 ps against the ICGx8DC's 26.4 ps to drive the trunk (trial 10).
set core_gate_name u_gate_core.u_icg
set core_gate_master ICGx8DC_ASAP7_75t_SL
set free_buffer BUFx4f_ASAP7_75t_SL
set head_buffer BUFx16f_ASAP7_75t_SL

proc clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[is_gate $inst] && [$inst getName] ne $::core_gate_name} {
      lappend gates $inst
    }
  }
  return $gates
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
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

proc clock_port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# 1 when a cell at the point lies in the core and off every macro
proc free_for_cell {x y keepouts} {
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

# the free point nearest to a point, searched on rings 1 um apart
proc nearest_free_point {x y keepouts} {
  if {[free_for_cell $x $y $keepouts]} {
    return [list $x $y]
  }
  set step $::dbu
  for {set ring 1} {$ring <= 200} {incr ring} {
    set best ""
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[free_for_cell $px $py $keepouts]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "cts: no free place near ([microns $x], [microns $y])"
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc centre_of_loads {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre_of_iterm $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Root gates (specification, section Clock distribution): u_gate_front,
# u_gate_back and u_gate_axi clock the registers that are not in a bank and
# the two candidate lists and the node RAM. Bank gates take the free clock.
set root_gate_pattern {u_gate_*.u_icg}

proc root_gates {} {
  set gates {}
  foreach gate [clock_gates] {
    if {[string match $::root_gate_pattern [$gate getName]]} {
      lappend gates $gate
    }
  }
  if {[llength $gates] != 3} {
    error "cts: [llength $gates] root gates, the specification has 3"
  }
  return $gates
}

# Split clock pins into groups of at most a count, halving the larger
# extent at the median position each time.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[centre_of_iterm $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Split clock pins into groups of at most a count whose half-perimeter
# stays within a span in um.
proc split_compact {iterms limit span} {
  set groups {}
  foreach group [split_by_location $iterms $limit] {
    if {[llength $group] > 1 && [load_span_um_of $group] > $span} {
      set half [expr {([llength $group] + 1) / 2}]
      lappend groups {*}[split_compact $group $half $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# A copy of a gate with the same clock, enable and test enable, which clocks
# the given loads from beside them. Its test enable joins the scan-enable
# net of one of its registers, a leaf of the scan-enable tree near them.
proc copy_gate {gate name loads} {
  set copy [odb::dbInst_create $::block [$gate getMaster] $name]
  [$copy findITerm CLK] connect [output_net_of $gate CLK]
  [$copy findITerm ENA] connect [output_net_of $gate ENA]
  set test_net [output_net_of $gate SE]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set test_net [output_net_of $inst SE]
      break
    }
  }
  [$copy findITerm SE] connect $test_net
  set net [new_clock_net ${name}_clk]
  [$copy findITerm GCLK] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_at $copy [nearest_free_point {*}[centre_of_loads $loads] $::keepouts]
  return $copy
}

# Copy each root gate beside its loads: one copy for each SRAM and one for
# each group of at most 24 registers. The root gate itself is left without
# loads and removed.
proc copy_root_gates {} {
  foreach gate [root_gates] {
    set name [$gate getName]
    set macros {}
    set registers {}
    foreach iterm [loads_of [output_net_of $gate GCLK]] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[is_register [$iterm getInst]]} {
        lappend registers $iterm
      } else {
        error "cts: [$name] clocks [[$iterm getInst] getName], neither a register nor an SRAM"
      }
    }
    set index 0
    foreach iterm $macros {
      copy_gate $gate ${name}_copy_[incr index] [list $iterm]
    }
    foreach group [split_by_location $registers $::root_copy_registers] {
      copy_gate $gate ${name}_copy_[incr index] $group
    }
    set net [output_net_of $gate GCLK]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    puts "cts: $name copied $index times beside [llength $macros] SRAMs and [llength $registers] registers"
  }
}

# load of a gate's clock net at the slow corner, in fF, from placement estimates
proc gate_load_ff {gate} {
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}

# half-perimeter of the box around a net's loads, in um
proc load_span_um {net} {
  return [load_span_um_of [loads_of $net]]
}

proc load_span_um_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of_iterm $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc gate_master_for_load {load} {
  foreach {limit master} $::gate_sizes {
    if {$load <= $limit} {
      return $master
    }
  }
  error "cts: no gate size for $load fF"
}

proc drives_macro {gate} {
  foreach iterm [loads_of [output_net_of $gate GCLK]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Gate nets that get a local tree, by name.
set tree_gates [dict create]

# Split a gate whose net is too heavy or too spread to drive its loads
# directly: copies of the gate, each beside a group of its loads, split by
# location into as many groups as 18 fF of load, 4.5 fF under the largest
# gate's 22.9 fF, gives, or halves by span.
set gate_split_load_ff 18.0

proc split_heavy_gates {round} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set split 0
  set copies 0
  foreach gate [clock_gates] {
    if {[drives_macro $gate]} {
      continue
    }
    set net [output_net_of $gate GCLK]
    set load [gate_load_ff $gate]
    set span [load_span_um $net]
    if {$load <= $::gate_direct_limit_ff && $span <= $::gate_direct_span_um} {
      continue
    }
    set loads [loads_of $net]
    set groups [expr {max(2, int(ceil($load / $::gate_split_load_ff)))}]
    set limit [expr {int(ceil(double([llength $loads]) / $groups))}]
    set parts [split_by_location $loads $limit]
    set index 0
    foreach part [lrange $parts 1 end] {
      copy_gate $gate [$gate getName]_split${round}_[incr index] $part
    }
    place_at $gate [nearest_free_point {*}[centre_of_loads [lindex $parts 0]] $::keepouts]
    incr split
    incr copies $index
  }
  puts "cts: round $round, $split gates split by $copies copies beside their loads"
  return $split
}

# size every gate by its load; nets still too heavy get a tree
proc size_gates {} {
  set sized [dict create]
  estimate_parasitics -placement
  foreach gate [clock_gates] {
    if {[drives_macro $gate]} {
      set master $::macro_gate_master
    } else {
      set load [gate_load_ff $gate]
      if {$load <= $::gate_direct_limit_ff} {
        set master [gate_master_for_load $load]
      } else {
        set master $::tree_gate_master
        dict set ::tree_gates [$gate getName] [output_net_of $gate GCLK]
      }
    }
    $gate swapMaster [find_master $master]
    dict incr sized $master
  }
  puts "cts: gates [dict get $sized]"
  puts "cts: [dict size $::tree_gates] gates get a local tree"
}

# Trunk, H-tree, cluster and tap buffers: BUFx16f, SLVT. BUFx24 on the
# trunk and the H-tree added 4 to 7 ps to each of those stages in a trial.
set distribution_buffer BUFx16f_ASAP7_75t_SL

# 100 um between trunk buffers: a BUFx16f at the slow corner drives 100 um
# of M5 (19.3 ohm/um and 0.17 fF/um, the platform's layer values) and a
# buffer input with about 15 ps of wire delay. In the first trial the trunk
# had a buffer every 50 um, and each stage cost 25 to 30 ps.
set trunk_step_um 100.0

# The H-tree's levels, from its root at the middle of the core: two levels
# that halve the core across x and then y, and one that quarters each
# quadrant, which leaves 16 regions of 77 x 51 um. In the first trials, a
# level that quartered the whole core took 90 ps over its 128 um branches of
# M5, against 35 to 45 ps for a halving level.
set htree_splits {x y xy}

# The loads of a region are split by location into clusters of at most 96,
# each under a cluster buffer of its own at its centre, and each cluster into
# groups of at most 12 under tap buffers. Loads are ten times denser in some
# regions than in others: a buffer at a fixed place in each quarter of a
# region drove 1 to 34 tap buffers in a trial (116 fF, 61 ps and 100 ps of
# slew at the most). Clusters keep the depth the same everywhere and give
# each cluster buffer at most 8 taps.
set cluster_loads 96

# The loads of a tap region are split by location into groups of at most
# 12, each driven by a tap buffer of its own at its centre. A gate's clock
# pin is 2.2 fF (ICGx1 to ICGx5) or 5.9 fF (the DC gates), so 12 gates and
# their wire load a tap buffer with about 40 fF. In the second trial, groups
# of up to 32 loaded tap buffers with up to 118 fF, which took 135 ps and
# gave 107 ps of slew at the gates. Every load sits the same number of
# buffers below the port, and no tree builder level is added under the taps.
set tap_loads 12

proc add_buffer {name point input_net output_net {master ""}} {
  if {$master eq ""} {
    set master $::distribution_buffer
  }
  set buffer [odb::dbInst_create $::block [find_master $master] $name]
  place_at $buffer $point
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# parts of a box, split across x, y or both
proc box_parts {box split} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  switch $split {
    x {
      return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    }
    y {
      return [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    }
    xy {
      return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
    }
  }
  error "cts: no split $split"
}

proc inside_box {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Build the H-tree node for a box: a buffer at its centre, driven by the
# given net, that drives the nodes of the box's parts at the next level, or
# at the last level the cluster buffers of the loads in each part. Parts without
# loads get no node. The root node can be given its driver instead, which is
# then placed at the centre. Returns the tap nets.
proc build_htree_node {name box level input_net loads {driver ""}} {
  set point [nearest_free_point {*}[box_centre $box] $::keepouts]
  if {$driver eq ""} {
    set net [new_clock_net $name]
    add_buffer ${name}_buffer $point $input_net $net
  } else {
    place_at $driver $point
    set net [[lindex [lmap iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {set iterm} else continue
    }] 0] getNet]
  }
  set last [expr {$level == [llength $::htree_splits] - 1}]
  set taps {}
  set side 0
  foreach part [box_parts $box [lindex $::htree_splits $level]] {
    set inside [lmap iterm $loads {
      if {[inside_box [centre_of_iterm $iterm] $part]} {set iterm} else continue
    }]
    if {[llength $inside] && $last} {
      lappend taps {*}[build_clusters ${name}_$side $net $inside]
    } elseif {[llength $inside]} {
      lappend taps {*}[build_htree_node ${name}_$side $part [expr {$level + 1}] $net $inside]
    }
    incr side
  }
  return $taps
}

# SRAM gates hang on their cluster buffer, one level above the taps: an
# SRAM's 25 fF clock pin makes its gate the slowest, and in trial 9 this
# moved the SRAM clock pins from 316 to 380 ps to 301 to 349 ps.
# Cluster buffers for groups of at most 96 loads, each halfway between its
# driver and its group's centre, which splits the longest wires of the
# distribution in two: in the sixth trial, with cluster buffers at their
# groups' centres up to 90 um from the region's buffer, the stage took 78 ps.
proc build_clusters {name input_net loads} {
  lassign [centre_of_iterm [driver_of $input_net]] dx dy
  set taps {}
  set index 0
  foreach group [split_by_location $loads $::cluster_loads] {
    set net [new_clock_net ${name}_cluster_$index]
    lassign [centre_of_loads $group] gx gy
    set point [list [expr {($dx + $gx) / 2}] [expr {($dy + $gy) / 2}]]
    add_buffer ${name}_cluster_${index}_buffer [nearest_free_point {*}$point $::keepouts] \
      $input_net $net
    set macro_gates {}
    set others {}
    foreach iterm $group {
      set inst [$iterm getInst]
      if {[is_gate $inst] && [drives_macro $inst]} {
        lappend macro_gates $iterm
      } else {
        lappend others $iterm
      }
    }
    foreach iterm $macro_gates {
      $iterm disconnect
      $iterm connect $net
    }
    if {[llength $others]} {
      lappend taps {*}[build_taps ${name}_cluster_$index $net $others]
    }
    incr index
  }
  return $taps
}

# tap buffers for groups of at most 12 loads, each beside its group
proc build_taps {name input_net loads} {
  set taps {}
  set index 0
  foreach group [split_by_location $loads $::tap_loads] {
    set net [new_clock_net ${name}_tap_$index]
    add_buffer ${name}_tap_${index}_buffer [nearest_free_point {*}[centre_of_loads $group] $::keepouts] \
      $input_net $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps $net
    incr index
  }
  return $taps
}

# Points for trunk buffers on the path from the port east or west to the
# target's column, then north or south to it: the first free point, then the
# first free point a step further on.
proc trunk_points {from to} {
  lassign $from px py
  lassign $to tx ty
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
  set points {}
  set since 0
  foreach point $path {
    incr since $unit
    if {![free_for_cell {*}$point $::keepouts]} {
      continue
    }
    if {[llength $points] == 0 || $since >= $step} {
      lappend points $point
      set since 0
    }
  }
  return $points
}

# Registers of the units that are never gated (the sequencer, the core side
# of the handshake, the reset synchroniser) would hang on tap buffers one
# gate earlier than every other register, about 35 ps at the slow corner.
# They get a BUFx12f beside each group of at most 24 within the gates' span
# limit instead, a load of the taps like a gate. A BUFx4f gave 90 ps of slew
# at 22 registers (32.6 fF) in a trial, and a BUFx12f over a group spread
# across its unit gave the reset synchroniser 91.2 ps at the slow corner.
set ungated_buffer BUFx12f_ASAP7_75t_SL
set ungated_registers 24

proc buffer_ungated_registers {port} {
  set port_net [[$::block findBTerm $port] getNet]
  set registers [lmap iterm [loads_of $port_net] {
    if {[is_register [$iterm getInst]]} {set iterm} else continue
  }]
  set index 0
  foreach group [split_compact $registers $::ungated_registers $::gate_direct_span_um] {
    set net [new_clock_net ${port}_ungated_[incr index]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    add_buffer ${port}_ungated_${index}_buffer [nearest_free_point {*}[centre_of_loads $group] $::keepouts] \
      $port_net $net $::ungated_buffer
  }
  puts "cts: [llength $registers] ungated registers on $port behind $index buffers"
}

# The port drives a buffer at the first free point of the trunk, which drives
# the trunk to the middle of the core and a buffer beside it for the ungated
# registers' buffers, whose net gets a tree from the tree builder. The core
# gate stands at the end of the trunk as the H-tree's root; its loads, the
# gates behind it, move to the taps. Returns the tap nets.
proc build_distribution {port} {
  set port_net [[$::block findBTerm $port] getNet]
  set core_gate [$::block findInst $::core_gate_name]
  if {$core_gate eq "NULL"} {
    error "cts: no core gate $::core_gate_name"
  }
  set core_net [output_net_of $core_gate GCLK]
  set loads [loads_of $core_net]
  set core [$::block getCoreArea]
  set box [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]]
  set root [nearest_free_point {*}[box_centre $box] $::keepouts]
  set points [trunk_points [clock_port_centre $port] $root]
  $core_gate swapMaster [find_master $::core_gate_master]

  # the trunk's head on the port's net
  set head_net [new_clock_net ${port}_head]
  set port_loads [loads_of $port_net]
  add_buffer ${port}_head_buffer [lindex $points 0] $port_net $head_net $::head_buffer

  # ungated registers' buffers on a net of their own
  set free_net [new_clock_net ${port}_free]
  foreach iterm $port_loads {
    $iterm disconnect
    if {[$iterm getInst] ne $core_gate} {
      $iterm connect $free_net
    }
  }
  add_buffer ${port}_free_buffer [nearest_free_point {*}[lindex $points 0] $::keepouts] $head_net $free_net \
    $::free_buffer

  # trunk buffers after the head, then the core gate as the H-tree's root
  set net $head_net
  set index 0
  foreach point [lrange $points 1 end] {
    set next [new_clock_net ${port}_trunk_[incr index]]
    add_buffer ${port}_trunk_${index}_buffer $point $net $next
    set net $next
  }
  [$core_gate findITerm CLK] connect $net
  set taps [build_htree_node ${port}_htree $box 0 $net $loads $core_gate]
  set counts [lmap tap $taps {llength [loads_of $tap]}]
  puts "cts: $port trunk of the head and $index buffers to the core gate, H-tree of [llength $::htree_splits] levels, [llength $taps] taps for [llength $loads] loads"
  puts "cts: loads per tap [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
  return $taps
}

# Nets that get a tree from the tree builder: the ring clock, the ungated
# registers' buffers and any gate still too heavy to drive its loads
# directly. Listing them keeps the tree
# builder off the trunk, the H-tree and the taps.
proc tree_nets {} {
  set nets [concat [list [[$::block findBTerm ring_clk] getNet] [$::block findNet clk_free]] [dict values $::tree_gates]]
  # The tree builder splits the names at spaces, so they go unquoted.
  return [join [lmap net $nets {$net getName}] " "]
}

# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path within 5% of the period
# of that mean at each corner (47.05 ps). A bank gate with a port register
# later than the target takes its clock from one clock buffer further up its
# tree, and one with a port register earlier than that gets a buffer ahead of
# its clock input, one level at a time. Arrivals here are late ones at the
# slow corner, with the constraints' 5% late derate; sign-off compares early
# ones, whose differences read about 10% smaller (run 8b). 35 ps here leaves
# about 15 ps of the limit to routing.
set port_register_target 35.0
set port_register_levels 3
set port_delay_buffer BUFx4f_ASAP7_75t_SL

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
  set input [expr {[is_gate $inst] ? "CLK" : "A"}]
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
    if {[is_gate $up]} {
      return $up
    }
    if {![string match BUF* [[$up getMaster] getName]]} {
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
# insert_buffer appends one number to both names: they differ in their
# base, since Verilog keeps instances and nets in one namespace.
proc delay_gate_clock {gate} {
  set name [$gate getName]
  set count [incr ::port_delay_count]
  insert_buffer -buffer_cell $::port_delay_buffer -load_pins [get_pins $name/CLK] \
    -buffer_name port_delay_buffer_$count -net_name port_delay_$count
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
    if {$gate eq ""} {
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

# The ungated registers' tree is shallower than the H-tree, and its
# registers would be clocked 80 to 145 ps before the mean arrival, against
# the 47.05 ps port skew limit for chain ends among them and as hold on every
# path into the gated registers. BUFx4f buffers at the root of their tree
# bring their mean within 15 ps of the mean of all registers on clk, at most
# eight.
set ungated_delay_buffer BUFx4f_ASAP7_75t_SL
set ungated_target 15.0
set ungated_delay_stages 8

proc ungated_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_register $inst] || [gate_above $inst] ne ""} {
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

proc pad_ungated_tree {} {
  estimate_parasitics -placement
  set mean [clk_register_mean]
  for {set stage 1} {$stage <= $::ungated_delay_stages} {incr stage} {
    set early [expr {$mean - [ungated_register_mean]}]
    if {$early <= $::ungated_target} {
      break
    }
    insert_buffer -buffer_cell $::ungated_delay_buffer -net [get_nets clk_free] \
      -buffer_name clk_free_delay_buffer_$stage -net_name clk_free_delay_$stage
    estimate_parasitics -placement
  }
  puts [format "cts: ungated registers %.1f ps before the mean arrival of %.1f ps after %d buffers" \
    [expr {$mean - [ungated_register_mean]}] $mean [expr {$stage - 1}]]
}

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

# arrivals at the registers and SRAMs, by 50 ps
proc report_register_arrivals {} {
  set counts [dict create]
  set latest 0.0
  set pins [register_clock_pins]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1.0e6} {
      error "cts: no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
    dict incr counts [expr {int($arrival / 50) * 50}]
  }
  foreach bin [lsort -integer [dict keys $counts]] {
    puts "cts: clock pins at $bin to [expr {$bin + 50}] ps: [dict get $counts $bin]"
  }
  puts [format "cts: latest clock pin at %.1f ps" $latest]
}

# clock slew at the registers at the slow corner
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

# Scan chains (specification, section Scan). The scan stage ordered each
# chain by bank gate, but the root gate copies, split gates and leaf buffers
# built here put links between flops under different clock nets, where hold
# repair adds buffers on the scan inputs: 1,674 of the 3,254 hold buffers of
# release 1.0's clock tree stage drove only scan inputs. The chains are
# stitched again by the nets that now clock their flops, with the same
# domains, balanced lengths and ports.

# Where groups meet, the link should launch from the later clock. Within each
# band of 20 um of a chain's strip, the groups run from the latest early
# arrival to the earliest in steps of 5 ps. On release 1.0's tree, 209 scan
# inputs were under the 10 ps hold margin with the groups in a serpentine
# alone and 170 with these bands, for 1.3 mm more link length; arrival order
# alone in 40 um bands gave 110 for 9.8 mm more.
set order_by_arrival 1
set group_band_height 20.0
set arrival_step 5.0

proc scan_flops_by_clock {} {
  set domains [dict create]
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_source_of [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $domains
}

proc scan_port_buffer {port index} {
  set buffer [$::block findInst "scan_port_${port}_$index"]
  if {$buffer eq "NULL"} {
    error "cts: no port buffer for $port\[$index\]"
  }
  return $buffer
}

# Buffers that the scan stage's repair put on a link drive nothing once
# the link is gone: remove them, back to the flop or port buffer.
proc remove_idle_buffers {names} {
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_port_* [$inst getName]]} {
      continue
    }
    lappend names [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc unlink_chains {domains} {
  set names {}
  dict for {clock flops} $domains {
    foreach inst $flops {
      set iterm [$inst findITerm SI]
      lappend names [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  dict for {clock indices} $::chain_plan {
    foreach index $indices {
      set iterm [[scan_port_buffer scan_out $index] findITerm A]
      lappend names [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  puts "cts: [remove_idle_buffers [lsort -unique $names]] buffers of the scan stage's links removed"
}

# mean early clock arrival of each clock net's flops, by net name (the
# fast corner's, where hold is timed)
proc clock_net_arrivals {flops} {
  set arrivals [dict create]
  foreach inst $flops {
    set pin [get_pins [$inst getName]/CLK]
    dict lappend arrivals [[[$inst findITerm CLK] getNet] getName] [get_property $pin arrival_min_rise]
  }
  dict for {name values} $arrivals {
    dict set arrivals $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

proc restitch_chains {} {
  estimate_parasitics -placement
  set domains [scan_flops_by_clock]
  unlink_chains $domains
  set chains_by_index [dict create]
  dict for {clock indices} $::chain_plan {
    set flops [dict get $domains $clock]
    set arrivals [expr {$::order_by_arrival ? [clock_net_arrivals $flops] : {}}]
    foreach index $indices flops [order_chains $flops [llength $indices] $arrivals] {
      set in_net [[[scan_port_buffer scan_in $index] findITerm Y] getNet]
      set last [link_chain $in_net $flops ""]
      [[scan_port_buffer scan_out $index] findITerm A] connect $last
      dict set chains_by_index $index [list $clock $flops]
      puts "cts: chain $index on $clock, [llength $flops] flops, [count_group_changes $flops] links between clock nets"
    }
  }
  dict for {clock flops} $domains {
    if {![dict exists $::chain_plan $clock]} {
      error "cts: flops clocked from $clock have no chain"
    }
  }
  return $chains_by_index
}

if {$cts_phase eq "tree"} {
  # gates beside their loads, then sized
  set keepouts [macro_keepouts]
  copy_root_gates
  detailed_placement
  # Split in rounds, since a split gate's groups are estimated again with
  # their own wires. Three rounds left four gates of the release 1.1 netlist
  # still too spread, each with a local tree of two buffer levels; the worst,
  # a resampler bank of two registers far apart, put its registers 45 ps late
  # (369.8 ps at the stage). Up to five rounds split such a gate down to one
  # register a copy.
  set split_rounds 5
  for {set round 1} {$round <= $split_rounds} {incr round} {
    if {![split_heavy_gates $round]} {
      break
    }
    detailed_placement
  }
  size_gates

  # Distribution. No non-default rule: the tree builder makes one rule for each
  # tree, and the 410 trees of run 7 gave 820 root nets under 410 rules, with
  # which detailed routing ran twice as long as run 6's.
  buffer_ungated_registers clk
  set taps [build_distribution clk]
  detailed_placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -dont_use_dummy_load \
    -apply_ndr none -clk_nets [tree_nets]
  repair_clock_nets
  detailed_placement
  estimate_stage_parasitics placement
  read_built_constraints
  report_register_arrivals
  pad_ungated_tree
  balance_port_banks
  set chains_by_index [restitch_chains]
  file mkdir $::env(ORB_BUILD)/cts/tree
  write_db $::env(ORB_BUILD)/cts/tree/orb_top.odb
  write_chains $chains_by_index $::env(ORB_BUILD)/cts/chains.json
  exit
}

# repair against the constraints as built, scan controls free
estimate_stage_parasitics placement
read_built_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_skew -setup
report_clock_skew -hold
report_register_arrivals
report_register_clock_slew
repair_design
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
