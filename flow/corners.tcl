# Two-corner stage setup

# From the clock tree on, stages time the slow corner for setup and the fast
# corner for hold, as the sign-off does, so that repair sees both. The macros
# have one Liberty view, read at both corners.

source flow/setup.tcl

proc macro_libraries {} {
  return $::env(ADDITIONAL_LIBS)
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(WC_NLDM_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(BC_NLDM_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  foreach lib [macro_libraries] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# Read the database of a stage with both corners, the functional constraints
# as built after the clock tree, and the parasitics model.
proc read_stage_corners {stage} {
  read_db $::env(ORB_BUILD)/$stage/orb_top.odb
  read_corner_libraries
  read_constraints flow/orb_func.sdc
  set_parasitics_model
  set_dont_use $::dont_use_cells
}

proc set_parasitics_model {} {
  source $::env(SET_RC_TCL)

  # The platform gives M8 and M9 no resistance, which stops power grid analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock distribution nets run on M6 and M7 (clock_layers), whose
  # resistance is 11.9 ohm/um against the platform's estimate of 51 for
  # clock nets.
  set_wire_rc -clock -layer M6
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Estimated parasitics with the clocks propagated. The estimate leaves the nets
# of an ideal clock without parasitics, and the stage reads its functional
# constraints with ideal clocks, so constraints read after such an estimate
# timed the tree without wires: on run 22's clock tree database the worst hold
# slack read +6.0 ps that way and -34.8 ps with the clock nets estimated, which
# is what the sign-off-ordered session with the same parasitics as a SPEF read.
proc estimate_stage_parasitics {kind} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -$kind
}

# Propagated clocks and port budgets from the mean arrival at the registers,
# as the constraints give them once the tree is built. The port budgets count
# from the register that at_mean_arrival picks from the clock arrivals of the
# moment, so a stage reads them after its parasitics, as the sign-off reads
# its SPEF before the constraints.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints flow/orb_func.sdc
}

# worst setup slack at the slow corner and worst hold slack at the fast one
proc report_corners {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1
}
