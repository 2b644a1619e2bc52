# Floorplan

source flow/setup.tcl

# read the synthesized netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(ORB_BUILD)/synth/orb_top.v
link_design orb_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Return the instances of a macro master, sorted by name.
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# measure the synthesized area, flops at their scan twin's area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cell_count
  if {[string match $scan_flop_masters [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "floorplan: %d cells, %.1f um2 with %d flops as scan flops, macros %.1f um2" \
  $cell_count $cell_area $flop_count $macro_area]

# ORB_CELL_AREA_SCALE sizes the outline for a smaller netlist, to check the
# sizing before that netlist exists. No make target sets it, and the run
# that uses it must write into a build folder of its own.
if {[info exists ::env(ORB_CELL_AREA_SCALE)]} {
  set cell_area [expr {$cell_area * $::env(ORB_CELL_AREA_SCALE)}]
  puts [format "floorplan: CHECK ONLY standard-cell area scaled by %s to %.1f um2" \
    $::env(ORB_CELL_AREA_SCALE) $cell_area]
}

# macros by their function (specification memories)
set lists [macros_of fakeram7_2048x39]
set node_ram [lindex [macros_of fakeram_256x64] 0]
set lines [macros_of fakeram_256x128]
set patches [macros_of fakeram7_64x256]

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# The millionth of a pitch absorbs floating-point error.
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Strip under the north edge, over the line-buffer row, for the AXI read
# port: its port registers, the tile data register and the level buffer
# (4,096 flops). Without it the row takes the area under the read-data pins,
# the port goes east of the row with the level reader's buffer, and the global
# stall runs from the write port's flag in the north-east to its OR gate by
# list B and back east to that buffer (25 ps slack at placement, 124 ps with
# the strip). The strip holds the port's cells at 0.60 fill, about the
# placement density, over the row's width.
set read_fill 0.60
set read_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_axi_rd* [$inst getName]]} {
    set read_area [expr {$read_area + ([string match $scan_flop_masters [$master getName]] ? $scan_flop_area : [master_area $master])}]
  }
}
if {[info exists ::env(ORB_CELL_AREA_SCALE)]} {
  set read_area [expr {$read_area * $::env(ORB_CELL_AREA_SCALE)}]
}
set line_row_width [expr {5 * [width_of [lindex $lines 0]] + 2 * $pin_channel + 4 * $macro_halo}]
set read_strip [expr {$read_area / $line_row_width / $read_fill}]
puts [format "floorplan: read port %.1f um2, strip of %.3f um over the line buffers" $read_area $read_strip]

# Return the core width and height for a core area at the aspect ratio, rounded
# up to the row and site grid. The millionth of a pitch absorbs floating-point error.
proc core_size {area} {
  set height [expr {ceil(sqrt($area / $::aspect_ratio) / $::row_height - 1e-6) * $::row_height}]
  set width [expr {ceil($height * $::aspect_ratio / $::site_width - 1e-6) * $::site_width}]
  return [list $width $height]
}

# Compute each macro's place, in core coordinates, from the data flow of the
# specification's floorplan. Release 1.0's placement (density 0.60) packed the
# cells towards the north and the macros and left the south third of the core
# to filler, so the places below give every unit its own area next to the
# macros and pins that it reads and writes.
proc macro_places {core_width core_height} {
  global lists node_ram lines patches list_channel pin_channel record_strip macro_halo read_strip
  set places {}

  # Candidate lists at the west edge from the south edge up, pins facing the
  # channel between them. The channel holds the distribution unit and both list
  # port multiplexers, so the distribution loop stays inside it. The strip north
  # of the lists takes the ring node and the sequencer at the west pins and the
  # tile fetch's requests under the AXI read-address pins.
  set list_width [width_of [lindex $lists 0]]
  lappend places [lindex $lists 0] 0 0 MY
  lappend places [lindex $lists 1] [expr {$list_width + $list_channel}] 0 R0

  # Node RAM in the channel at the lists' mid-height, pins west towards list A.
  # The list pins run the whole height of each list, so the middle is the
  # shortest reach to all of them in the loop from list read to node write.
  set node_x [expr {$list_width + ($list_channel - [width_of $node_ram]) / 2}]
  set node_y [expr {([height_of [lindex $lists 0]] - [height_of $node_ram]) / 2}]
  lappend places $node_ram $node_x $node_y R0

  # Line buffers in a row under the read port's strip, east of the list
  # channel under the AXI read-data pins, in pairs whose pin faces share a
  # channel. The last one faces a channel of its own. The lanes, NMS and
  # Harris go south of the row, so that every rd_out reaches each lane's
  # window within one cycle, and the candidate writer between them and list B.
  set line_width [width_of [lindex $lines 0]]
  set line_y [expr {$core_height - $read_strip - [height_of [lindex $lines 0]]}]
  set x [expr {2 * $list_width + $list_channel + $pin_channel}]
  foreach inst $lines orientation {MY R0 MY R0 MY} {
    lappend places $inst $x $line_y $orientation
    if {$orientation eq "MY"} {
      set x [expr {$x + $line_width + $pin_channel}]
    } else {
      set x [expr {$x + $line_width + 2 * $macro_halo}]
    }
  }

  # Patch copies at the south edge in the east, BRIEF between their pin faces
  # and the record FIFO in the strip east of them at the AXI4-Stream pins. In
  # release 1.0 they stood at mid-height, which split the back end: the
  # Gaussian sat north of them and BRIEF south-west of them, and the corner
  # under them took stray lane cells. At the south edge the back end is one
  # column, from the tile fetch under the AXI read-data pins down through the
  # orientation unit and the Gaussian to the copies.
  set patch_width [width_of [lindex $patches 0]]
  set east_x [expr {$core_width - $record_strip - $patch_width}]
  lappend places [lindex $patches 0] [expr {$east_x - $pin_channel - $patch_width}] 0 MY
  lappend places [lindex $patches 1] $east_x 0 R0
  return $places
}

# eight rows, the furthest that place_on_grid moves a macro
set grid_step [expr {8 * $row_height}]

# Return 1 when every macro with its halo lies in the core and clear of the others.
proc places_fit {places core_width core_height} {
  set boxes {}
  foreach {inst x y orientation} $places {
    set box [list [expr {$x - $::macro_halo}] [expr {$y - $::macro_halo}] \
      [expr {$x + [width_of $inst] + $::macro_halo}] [expr {$y + [height_of $inst] + $::macro_halo}]]
    # place_on_grid may move a macro up to eight rows towards the middle
    if {$y > $core_height / 2} {
      set low [expr {$y - $::grid_step}]
      set high [expr {$y + [height_of $inst]}]
    } else {
      set low $y
      set high [expr {$y + [height_of $inst] + $::grid_step}]
    }
    if {$x < 0 || $low < 0 || $x + [width_of $inst] > $core_width || $high > $core_height} {
      return 0
    }
    foreach other $boxes {
      lassign $box ax0 ay0 ax1 ay1
      lassign $other bx0 by0 bx1 by1
      # boxes that only touch do not overlap
      if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
        return 0
      }
    }
    lappend boxes $box
  }
  return 1
}

# Place a macro with its pins on the routing tracks and its origin on a row.
# place_macro moves a macro onto the tracks of its pins, so the row is stepped
# (towards the core's middle) until that move leaves it on the row grid.
# The 0.27 um rows and the 0.048 um M4 tracks coincide every 2.16 um, eight rows.
proc place_on_grid {inst x y orientation direction} {
  for {set step 0} {$step < 8} {incr step} {
    set row_y [expr {$y + $direction * $step * $::row_height}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
    # within half the 0.001 um manufacturing grid
    if {abs([microns [[$inst getBBox] yMin]] - $row_y) < 0.0005} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: no row puts the pins of [$inst getName] on their tracks"
}

# Build the outline, place the macros and insert the taps for a core area.
proc build_floorplan {core_width core_height} {
  global core_margin
  set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
  set core [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
  initialize_floorplan -site [$::site getName] -die_area $die -core_area $core
  source $::env(MAKE_TRACKS)

  # place the macros on the site and row grid
  set places [macro_places $core_width $core_height]
  foreach {inst x y orientation} $places {
    set x [expr {$core_margin + [on_grid $x $::site_width]}]
    set y [expr {$core_margin + [on_grid $y $::row_height]}]
    place_on_grid $inst $x $y $orientation [expr {$y > $core_margin + $core_height / 2 ? -1 : 1}]
  }

  # cut the rows around the macros and insert the taps
  tapcell -distance $::tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo
}

proc tap_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Remove taps and rows, under the tapcell command's default name prefixes.
proc remove_floorplan {} {
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_
  foreach row [$::block getRows] {
    odb::dbRow_destroy $row
  }
}

# Return the maximum of a goal in the locked limits.
proc goal_max {figure} {
  set file [open signoff/orb.limits.toml]
  set text [read $file]
  close $file
  foreach goal [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
    if {[regexp "figure\\s*=\\s*\"$figure\"" $goal] && [regexp {\nmax\s*=\s*([0-9.]+)} $goal -> value]} {
      return $value
    }
  }
  error "floorplan: the limits give no maximum for $figure"
}

# Size the core from the netlist's area, and again with the taps of that
# outline until the outline stays the same, by the second or third pass.
set fixed_area [expr {$cell_area + $macro_area}]
set taps 0.0
set outline {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set core_area [expr {($fixed_area + $taps) / $utilization}]
  lassign [core_size $core_area] core_width core_height
  if {[list $core_width $core_height] eq $outline} {
    break
  }
  if {$outline ne ""} {
    remove_floorplan
  }

  # The 2048x39 lists stand upright, so the core must be at least their height
  # and the grid step tall (below about 5,450 um2 of cells at scan-flop area).
  # Below that, the specification turns the outline to 2:3.
  if {![places_fit [macro_places $core_width $core_height] $core_width $core_height]} {
    error [format "floorplan: the macros do not fit a %.3f x %.3f um core (3:2 at %.0f%%),\
      the lists alone need %.3f um of height; below that the outline turns to 2:3" \
      $core_width $core_height [expr {100 * $utilization}] \
      [expr {[height_of [lindex $lists 0]] + $grid_step}]]
  }
  build_floorplan $core_width $core_height
  set outline [list $core_width $core_height]
  set taps [tap_area]
  puts [format "floorplan: pass %d, core %.3f x %.3f um, taps %.1f um2" $pass $core_width $core_height $taps]
}

set core_area [expr {$core_width * $core_height}]
set achieved [expr {($cell_area + $macro_area + $taps) / $core_area}]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), taps %.1f um2, utilization %.2f%% (target %.0f%%)" \
  $core_width $core_height $core_area $taps [expr {100 * $achieved}] [expr {100 * $utilization}]]

# The locked die area is a ceiling for every netlist.
set die_area [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
set die_ceiling [goal_max die_area_um2]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2 (ceiling %s um2)" \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] $die_area $die_ceiling]
if {$die_area > $die_ceiling} {
  error "floorplan: the die exceeds the limits' die_area_um2 of $die_ceiling um2"
}

# Place the pins of one edge, evenly over a span, alternating the layers.
proc place_edge_pins {ports edge start end layers} {
  set die [$::block getDieArea]
  set count [llength $ports]
  set step [expr {($end - $start) / $count}]

  # 0.24 um covers M7's minimum area of 0.00752 um2 at its 0.032 um width
  set length 0.24
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set location [list $along [microns [$die yMax]]]
        set size [list $width $length]
      }
      east {
        set location [list [microns [$die xMax]] $along]
        set size [list $length $width]
      }
      west {
        set location [list [microns [$die xMin]] $along]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports_like {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc core_x {inst side} {
  set box [$inst getBBox]
  return [microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}

# AXI4 north
# read data over the line-buffer row, read address west of it, write channels east
set line_west [core_x [lindex $lines 0] west]
set line_east [core_x [lindex $lines end] east]
place_edge_pins [ports_like m_axi_ar*] north [core_x [lindex $lists 0] east] $line_west $north_layers
place_edge_pins [ports_like m_axi_r*] north $line_west $line_east $north_layers
set write_ports [concat [ports_like m_axi_aw*] [ports_like m_axi_w*] [ports_like m_axi_b*]]
place_edge_pins $write_ports north [expr {$line_east + $pin_channel}] \
  [expr {$core_margin + $core_width - $record_strip}] $north_layers

# AXI4-Stream east, beside the record FIFO at the patch copies
set patch_box [[lindex $patches 1] getBBox]
place_edge_pins [ports_like m_axis_*] east [microns [$patch_box yMin]] [microns [$patch_box yMax]] $east_layers

# clocks, resets, ring and scan west, over the middle half of list A
set west_ports {}
foreach pattern {ring_clk ring_rst_n ring_in_* ring_out_* clk rst_n scan_en test_mode scan_in* scan_out*} {
  lappend west_ports {*}[ports_like $pattern]
}
place_edge_pins $west_ports west [expr {$core_margin + $core_height / 4}] \
  [expr {$core_margin + 3 * $core_height / 4}] $west_layers

# every port must now be placed
foreach term [$block getBTerms] {
  if {[[lindex [$term getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "floorplan: port [$term getName] has no place"
  }
}

# report
foreach inst [concat $lists [list $node_ram] $lines $patches] {
  set box [$inst getBBox]
  puts [format "floorplan: %-60s %-16s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
write_stage floorplan
