# Stage setup and floorplan settings

# The floorplan check (tools/check_floorplan.py) reads the settings below.

# kit files and cell choices of the synthesis run
source $::env(ORB_BUILD)/synth/orfs_vars.tcl
set_thread_count $::env(ORB_THREADS)

# outline
# 54% starting utilization of cells, taps and macros, 3:2 width to height (specification targets)
set utilization 0.54
set aspect_ratio 1.5

# scan flops are counted at the SDFHx1 Liberty area, since scan replaces every DFFHQN later
set scan_flop_area 0.3645
set scan_flop_masters DFFHQN*

# four rows of 0.27 um between core and die, room for the pins' access
set core_margin 1.08

# macros
# 2 um keep-out around each macro, as the platform's macro rows and macro power grid use
set macro_halo 2.0
set macro_orientations {R0 MY}

# channel between the candidate lists, about 25 um (specification floorplan)
set list_channel 25.0

# Channel between macro pin faces. The pins of both macros escape on M4 into it,
# and the long routes run over the macros on M5 and M7.
set pin_channel 10.0

# east strip beyond the patch copies for the record FIFO at the AXI4-Stream pins
set record_strip 15.0

# taps, 25 um apart in the checkerboard, as the platform's tapcell script
set tap_distance 25

# pins
# AXI4 north on M5 and M7, AXI4-Stream east on M4 and M6, west pins on M6 over
# the candidate list, whose M4 is obstructed (specification floorplan)
set north_layers {M5 M7}
set east_layers {M4 M6}
set west_layers {M6}

# routing
# signals on M1 to M7 (specification target); M1 stays with the cell pins
set signal_layers M2-M7

# Clock nets that drive buffers and gates (trunk, H-tree, cluster and tap
# nets) on M6 and M7, whose resistance is 11.9 and 12.5 ohm/um against 20.3
# and 19.3 on M4 and M5 (platform's layer values). On M4 to M7, global
# route put about 90% of these nets' guide length on M4 and M5 (run 19),
# and the wire from a cluster buffer to its taps took 32.0 ps of the
# latest register's 352.7 ps (run 17). Nets into register clock pins keep
# the signal layers.
set clock_layers M6-M7

# cells the flow may not use, as in synthesis
set dont_use_cells $::env(DONT_USE_CELLS)

# Read the slow corner Liberty of every cell and macro.
proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read an SDC and fail on any warning, such as a name that matches nothing.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $output warning]} {
    error "constraints: $sdc gives $warning"
  }
}

# Read the database of a stage with its libraries, constraints and parasitics model.
proc read_stage {stage} {
  read_db $::env(ORB_BUILD)/$stage/orb_top.odb
  read_libraries
  read_constraints flow/orb_func.sdc
  source $::env(SET_RC_TCL)

  # The platform gives M8 and M9 no resistance, which stops power grid analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

proc write_stage {stage} {
  write_db $::env(ORB_BUILD)/$stage/orb_top.odb
}
