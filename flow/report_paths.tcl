# Key paths of a stage

# The specification gives two paths no exception: the global stall, from its
# three flag registers to the bank clock gates, and the line-buffer read words,
# from the five macros to the window registers. This prints the worst of each.
source flow/setup.tcl
read_stage $::env(ORB_STAGE)

# slow corner, functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$::env(ORB_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# stall flag registers, found by their port names (rd_stall, wr_stall, list_stall)
set flags [get_cells -hierarchical -filter "ref_name =~ DFF*" *stall*]
if {[llength $flags] != 3} {
  error "report_paths: expected 3 stall flag registers, found [llength $flags]"
}
foreach flag $flags {
  puts "report_paths: stall flag [get_full_name $flag]"
}
report_checks -path_delay max -from $flags -digits 1 -fields {fanout cap slew}

# line-buffer macros, found by their master
set line_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $line_macros] != 5} {
  error "report_paths: expected 5 line-buffer macros, found [llength $line_macros]"
}
report_checks -path_delay max -from $line_macros -digits 1 -fields {fanout cap slew}
