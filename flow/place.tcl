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

# global placement
# 0.60 is the platform's placement density
global_placement -timing_driven -routability_driven -density 0.60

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
