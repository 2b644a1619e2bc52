# Floorplan faults for the floorplan check

# The check must fail on these databases with each fault named below.

# Widen the floorplan's core and die by a tenth, or further until the die is
# 1% over the limits' ceiling of 64,790 um2: off 3:2, under 54% and over the
# ceiling. A tenth was enough on release 1.0's netlist, not on 1.1's.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(ORB_BUILD)/floorplan/orb_top.odb
set floorplan [[$floorplan_db getChip] getBlock]
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set dbu [$floorplan getDbUnitsPerMicron]
set ceiling_um2 64790.0
set over_ceiling_dx [expr {int(ceil(1.01 * $ceiling_um2 / ([$die dy] / double($dbu)) * $dbu))}]
set widening [expr {max([$core dx] / 10, $over_ceiling_dx - [$die dx])}]
$floorplan setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widening}] [$die yMax]]
$floorplan setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widening}] [$core yMax]]
odb::write_db $floorplan_db $::env(ORB_BUILD)/check/faults_floorplan.odb
puts "fault: outline/aspect"
puts "fault: outline/utilization"
puts "fault: outline/die_area"

read_db $::env(ORB_BUILD)/place/orb_top.odb
set block [ord::get_db_block]

# turn the first macro to R90
set macro [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
puts "fault: macros/[$macro getName]"

# move the first AXI4 read data pin to the south edge on M3
set term [$block findBTerm {m_axi_rdata[0]}]
set die [$block getDieArea]
set pin [lindex [$term getBPins] 0]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M3] 100000 [$die yMin] 100018 [expr {[$die yMin] + 240}]
$pin setPlacementStatus PLACED
puts "fault: pins/sides_and_layers"

# move a standard cell into the halo of the last macro
set last [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] end]
set box [$last getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + 500}] [$box yMin]
    puts "fault: keepout/[$last getName]"
    break
  }
}

write_db $::env(ORB_BUILD)/check/faults.odb
