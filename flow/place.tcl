# Placement

source flow/setup.tcl
read_stage pdn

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

# Ports under case analysis are skipped by buffer_ports, so they get theirs
# here, at the pin, once placement has spread their loads.
foreach port {scan_en test_mode} {
  if {[llength [get_pins -quiet -of_objects [get_nets $port]]]} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location $location \
      -buffer_name input_$port -net_name ${port}_buffered
  }
}

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# report the slow corner in functional mode
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage place
