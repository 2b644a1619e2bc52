# Placement

source flow/setup.tcl
read_stage pdn

# Synthesis buffers go before timing-driven placement, which rebuffers, and
# every port that switches gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# Ports under case analysis are skipped by buffer_ports, so they get theirs here.
foreach port {scan_en test_mode} {
  if {[llength [get_pins -quiet -of_objects [get_nets $port]]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name input_$port -net_name ${port}_buffered
  }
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

# report the slow corner in functional mode
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage place
