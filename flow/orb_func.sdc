# Functional mode constraints

# Units are ps and fF, as in the ASAP7 Liberty files.

# clocks
# 941 ps is the core clock target (1.0625 GHz), 10 ns the ring clock (100 MHz)
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# uncertainty
# setup 30 ps on clk and 200 ps on ring_clk, hold 8 ps on both (specification targets)
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
# 5% early and late on every cell and net delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# 10% on the SRAM macros, whose Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test controls
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# BUFx4 drive and 10 fF on every port, clocks included (port limits of the specification)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# AXI4 master
# 470 ps outside, the NoC port being across the cluster
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 470 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 470 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# AXI4-Stream records
# 330 ps outside, the matching engine being adjacent
set axis_inputs [get_ports -filter "direction == input" m_axis_*]
set axis_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$clk_outside -max 330 $axis_inputs
set_input_delay {*}$clk_outside -min 0 $axis_inputs
set_output_delay {*}$clk_outside -max 330 $axis_outputs
set_output_delay {*}$clk_outside -min 0 $axis_outputs

# register ring
# 4 ns outside in each direction
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# resets
# rst_n is asserted asynchronously and released through its two-flop synchroniser.
# Its path to those flops keeps a bound of one core period and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous like rst_n. Its bound is the ring's 4 ns budget.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Requests and acknowledges cross through
# two-flop synchronisers and the holding registers are read only after the
# synchronised edge, so each crossing keeps a bound of one core period, which
# holds the skew between the bits of a word well under a ring_clk cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. In functional mode
# scan_en holds every flop on its functional input, so no scan input reaches
# a register, and each scan output follows the last flop of its chain. The
# ports keep 40% of the period outside, as in shift mode, from the mean clock
# arrival, so that the flow, which leaves scan_en free, repairs them like any
# other path.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 376 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 376 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
