# Power grid

source flow/setup.tcl
read_stage floorplan

# supplies of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Rails and the M5 and M6 straps are the platform's own grid
# (grid_strategy-M1-M2-M5-M6), M7 to M9 carry the mesh (specification: power
# on M8 and M9). The block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails, 0.018 um on the 0.54 um pair of rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# platform straps on M5 and M6, 5.4 um pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps of 0.544 um, the width that passed the kit's deck, at twice the M5 pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

# M8 and M9 mesh of 1.6 um straps, the width that passed the kit's deck, at four
# times the M5 pitch
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts are 32 nm with 45 nm spacing in the deck, and V7 32 nm with 46 nm,
# hence a 78 nm cut pitch; pdngen's default arrays set them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# V8 cuts are 40 nm with 57 nm spacing; 114 nm is the pitch that passed the deck
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid. M5 straps over each SRAM reach its M4 supply pins, which run
# across the macro every 0.768 um, and join the core grid's M6 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
# Straps start half a pitch in, so that none lies on a macro's edge.
# Its halo is half the cells' keep-out, so that the core straps still reach the
# rails of the first row beside a macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
