# Detailed route

# Detailed routing of the global routes, filler cells and supply connection.
# The flow's check of routed nets and the router's own markers stop the stage.

source flow/corners.tcl
read_stage_corners grt

set drc_report $::env(ORB_BUILD)/drt/route_drc.rpt

# Layers come from set_routing_layers (flow/setup.tcl), pin access from the router.
proc route_in_detail {report} {
  detailed_route -output_drc $report -verbose 1 -drc_report_iter_step 5
}

proc router_markers {report} {
  if {![file exists $report]} {
    error "drt: no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type} $text]
}

# route
route_in_detail $drc_report
if {![design_is_routed]} {
  error "drt: some nets are not routed"
}

# filler cells and supplies
# the platform's filler and decap cells (FILL_CELLS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_design_area
write_stage drt
write_def $::env(ORB_BUILD)/drt/orb_top.def

# Parasitics for the engineering change, which reads them in a session of its
# own: extraction drops the router's patches, so it follows the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ORB_BUILD)/drt/orb_top.spef

set markers [router_markers $drc_report]
puts "drt: $markers router markers"
if {$markers} {
  error "drt: the router left $markers markers, see $drc_report"
}
