# Clock database with a late root

# Builds the clock measurement's bad input from a real database after clock
# tree synthesis (MEASURE_ODB): a chain of buffers between the clock port and
# its tree delays every register past the specification's 350 ps insertion
# limit, whatever the tree itself gives. Writes MEASURE_FAULT_ODB.

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# 24 buffers, about 30 ps each at the slow corner (709 ps added on a tree of run 5)
set chain_length 24
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R master"
}

# loads of the clock port's net
set port [$block findBTerm clk]
set root [$port getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts "clock_late_root: [llength $loads] loads on [$root getName]"

# chain placed at the first load
set location [[lindex $loads 0] getInst]
lassign [$location getLocation] x y
set net $root
for {set index 0} {$index < $chain_length} {incr index} {
  set buffer [odb::dbInst_create $block $master late_root_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_root_net_$index]
  [$buffer findITerm Y] connect $net
}

# loads move to the end of the chain
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(MEASURE_FAULT_ODB)
puts "clock_late_root: $chain_length buffers ahead of the tree in $::env(MEASURE_FAULT_ODB)"
