# Netlist of a stage

# Writes the Verilog netlist of the stage named by ORB_STAGE from its database.

read_db $::env(ORB_BUILD)/$::env(ORB_STAGE)/orb_top.odb
write_verilog $::env(ORB_BUILD)/$::env(ORB_STAGE)/orb_top.v
