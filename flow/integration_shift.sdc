# Integration constraints, scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty files. Only the block's ports
# and clocks are named. tools/write_port_sdc.py writes the hand-off copy,
# with the arrival table below filled in from the final database.

# corner of the arrival figures: slow, typ or fast (set orb_corner before reading)
if {![info exists orb_corner]} {
  set orb_corner slow
}

# mean clock arrival at the registers
# @ARRIVALS@

# clocks
# scan shift runs clk at 100 MHz (specification modes), ring_clk keeps its 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]

# clocks at the registers
# The port budgets count from the mean clock arrival at the block's
# registers. Each of these virtual clocks is its port's clock, late by that
# arrival, and every budget below is given against it.
create_clock -name clk_at_registers -period 10000
create_clock -name ring_clk_at_registers -period 10000
set_clock_latency $orb_mean_arrival(clk,$orb_corner) [get_clocks clk_at_registers]
set_clock_latency $orb_mean_arrival(ring_clk,$orb_corner) [get_clocks ring_clk_at_registers]

# uncertainty
# setup 30 ps on clk and 200 ps on ring_clk, hold 8 ps on both (specification targets)
set_clock_uncertainty -setup 30 [get_clocks {clk clk_at_registers}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_at_registers}]
set_clock_uncertainty -setup 200 [get_clocks {ring_clk ring_clk_at_registers}]
set_clock_uncertainty -hold 8 [get_clocks {ring_clk ring_clk_at_registers}]

# test controls
# scan_en and test_mode are static through a shift: hold both high. scan_en
# high selects scan data at every flop and opens every clock gate, test_mode
# high bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# BUFx4 drive and 10 fF on every port, clocks included (port limits of the specification)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# AXI4 master
# 470 ps outside, the NoC port being across the cluster
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay -clock clk_at_registers -max 470 $axi_inputs
set_input_delay -clock clk_at_registers -min 0 $axi_inputs
set_output_delay -clock clk_at_registers -max 470 $axi_outputs
set_output_delay -clock clk_at_registers -min 0 $axi_outputs

# AXI4-Stream records
# 330 ps outside, the matching engine being adjacent
set axis_inputs [get_ports -filter "direction == input" m_axis_*]
set axis_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay -clock clk_at_registers -max 330 $axis_inputs
set_input_delay -clock clk_at_registers -min 0 $axis_inputs
set_output_delay -clock clk_at_registers -max 330 $axis_outputs
set_output_delay -clock clk_at_registers -min 0 $axis_outputs

# register ring
# 4 ns outside in each direction
set_input_delay -clock ring_clk_at_registers -max 4000 [get_ports ring_in_*]
set_input_delay -clock ring_clk_at_registers -min 0 [get_ports ring_in_*]
set_output_delay -clock ring_clk_at_registers -max 4000 [get_ports ring_out_*]
set_output_delay -clock ring_clk_at_registers -min 0 [get_ports ring_out_*]

# scan chains
# 4 ns outside, 40% of the shift period each side. Chains 0 to 6 hold the
# registers on clk and chain 7 those on ring_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk_at_registers -max 4000 $clk_scan_inputs
set_input_delay -clock clk_at_registers -min 0 $clk_scan_inputs
set_output_delay -clock clk_at_registers -max 4000 $clk_scan_outputs
set_output_delay -clock clk_at_registers -min 0 $clk_scan_outputs
set_input_delay -clock ring_clk_at_registers -max 4000 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk_at_registers -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk_at_registers -max 4000 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk_at_registers -min 0 [get_ports {scan_out[7]}]

# resets
# In test mode rst_n reaches every register directly, past the bypassed
# synchroniser. The tester holds it steady through a shift, so it keeps a
# bound of the scan pins' 4 ns and no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n, likewise, within the ring's 4 ns budget
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk stay asynchronous in shift. Each chain holds one domain,
# so the only crossings are the functional synchronisers and holding
# registers, which keep the functional mode's bound of one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
