# Placement

source flow/setup.tcl
read_stage pdn

# The flow leaves the test controls free, so that their nets get port buffers
# and electrical repair like any other; each mode's sign-off holds them by case
# analysis, and repair skips a net held constant.
unset_case_analysis [get_ports {scan_en test_mode}]

# Synthesis buffers go before timing-driven placement, which rebuffers, and
# every port that switches gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# one tie cell for each load, placed beside it
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Placement density: the utilization of the free area plus 0.20. The free
# area is the rows that the macros and their halos leave, taps taken out, and
# flops count at their scan twin's area. At release 1.0's netlist this gives
# 0.58 (free utilization 0.38). Spreading the cells to 0.48, 80% of the free
# area, made the legalized wire length 13% longer and the worst slack 32 ps
# lower (the AXI rvalid fanout to 128 tile data registers), with no global
# route overflow at either density. The 0.20 leaves room in every bin for the
# placer's timing repair and for the clock tree and repair buffers.
set density_margin 0.20

# measure the cells and the free rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set free_area [expr {$free_area - $area}]
  } elseif {[string match $scan_flop_masters [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set free_utilization [expr {$cell_area / $free_area}]
set density [expr {$free_utilization + $density_margin}]
puts [format "place: cells %.1f um2 over %.1f um2 free, free utilization %.3f, density %.3f" \
  $cell_area $free_area $free_utilization $density]

# global placement
global_placement -timing_driven -routability_driven -density $density

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# report the slow corner in functional mode, test controls held as its constraints hold them
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage place

# Fail on an endpoint that no constraint reaches, once the database is written.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [utl::redirectStringEnd]]
if {$problems ne ""} {
  puts $problems
  error "place: the constraints leave timing unchecked"
}
