# Global route

# Global routing with timing repair on its parasitics. Detailed routing starts
# only from a database with no overflow, so an overflow fails the stage after
# the database and the congestion report are written.

source flow/corners.tcl
read_stage_corners cts

set congestion_report $::env(ORB_BUILD)/grt/congestion.rpt

# 0.25 of each layer's capacity held back, as the platform's global route
# settings, but more on M2 and M3: in run 7, M2 carried 30% of the global
# routes and most of the detailed router's 45,826 first-pass violations
# (M2 eolKeepOut 11,754, recheck 8,759, short 3,711), while M5 to M7 were 0.5
# to 12.5% used. Raising the adjustment on the lowest layers moved routing
# up and halved detailed routing on the IHP and sky130 kits (closing notes).
set layer_adjustment 0.25
set low_layer_adjustments {M2 0.5 M3 0.4}

# 10% slew and capacitance margin for the last electrical repair, against the
# change from global routes to extracted wires
set electrical_margin 10

# 10 ps margins, as in the clock tree stage
set hold_margin 10
set setup_margin 10

proc route_globally {report} {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $report -allow_congestion -verbose
}

# Each congested global-routing cell is one marker in the report.
proc congestion_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type} $text]
}

proc reroute_after_repair {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report -allow_congestion
}

# global route
set_global_routing_layer_adjustment $::signal_layers $layer_adjustment
foreach {layer adjustment} $low_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
route_globally $congestion_report

# electrical and timing repair on the global routes, scan controls free
estimate_stage_parasitics global_routing
read_built_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
reroute_after_repair $congestion_report
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Timing repair and its reroute left slew over the 320 ps limit in run 7
# (431.7 ps at a line-buffer gate, 401.3 ps at the level buffer's gate
# enables, and 266 scan-enable pins): electrical repair runs again last.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
reroute_after_repair $congestion_report
check_placement -verbose
global_connect

write_stage grt
write_guides $::env(ORB_BUILD)/grt/route.guide

# Slew on the scan-enable tree, which functional mode holds constant.
report_check_types -max_slew -max_capacitance -max_fanout

# report in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_design_area
report_clock_skew -setup
report_corners
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set markers [congestion_markers $congestion_report]
puts "grt: $markers congested global-routing cells"
if {$markers} {
  error "grt: global routing overflows in $markers cells, see $congestion_report"
}
