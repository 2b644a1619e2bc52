# Final database

# The filled, routed database after the engineering change and the V1
# repair (or, with FINAL_FROM=eco, after the engineering change only, or,
# with FINAL_FROM=drt, after detailed routing) is the sign-off
# database. Its timing is reported here with extracted parasitics at both
# corners; the hand-off views are written from it in sessions of their own
# (flow/views.tcl).

source flow/corners.tcl

# the V1 repair's database, or the ECO stage's or the detailed route's where
# the Makefile's FINAL_FROM leaves stages out
set source_stage $::env(ORB_FINAL_FROM)
if {$source_stage ni {via_repair eco drt}} {
  error "final: no stage '$source_stage' to read"
}
read_stage_corners $source_stage

# An instance named as a net cannot be written as Verilog, where both share
# one name space: such instances get a suffix.
proc rename_instances_named_as_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      incr renamed
    }
  }
  puts "final: $renamed instances renamed apart from nets"
}

rename_instances_named_as_nets

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage final
write_def $::env(ORB_BUILD)/final/orb_top.def
write_verilog $::env(ORB_BUILD)/final/orb_top.v

# extraction with the platform's rules, which hold one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ORB_BUILD)/final/orb_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ORB_BUILD)/final/orb_top.spef
}
read_built_constraints

# Reference register of each clock's port budgets and its arrival against the
# mean at each corner. The sign-off picks its register in one session a
# corner, so it may take another one within this offset.
proc report_reference_registers {} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $rising $clock] {
      set mean [dict get $means $corner]
      puts [format "final: %s reference %s at %s: %.1f ps, mean %.1f ps" $clock $label $corner \
        [expr {$time * 1e12}] [expr {$mean * 1e12}]]
    }
  }
}

report_reference_registers

# report in functional mode
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_corners
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
