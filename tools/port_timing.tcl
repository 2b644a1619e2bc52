# Port timing figures

# Figures of a path at a port, in the session's time unit (ps), with every
# clock edge counted from its port at time 0:
#   output: clock-to-output, the arrival at the port (max and min paths)
#   input: setup, the period less the latest arrival at the port that still
#   meets the capturing register's check; hold, the earliest arrival that
#   still meets it
# The checks, uncertainty and derates are those of the session's constraints.

# representative ports of each interface and the clock of each
set ::port_timing_ports {
  m_axi_arvalid output clk
  m_axi_wdata[0] output clk
  m_axis_tvalid output clk
  ring_out_valid output ring_clk
  m_axi_rdata[0] input clk
  m_axi_rvalid input clk
  m_axis_tready input clk
  ring_in_valid input ring_clk
}

# Return the slack of the worst path from or to the port and its arrival at
# the port, less the launch edge. A path end lives only until the next search,
# so both are read at once.
proc port_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $delay path through $port"
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $port} {
      return [list $slack [get_property $point arrival]]
    }
  }
  error "the $delay path through $port has no point on it"
}

# Return {name kind value} triples for every representative port.
proc port_timing {} {
  set figures {}
  foreach {port direction clock} $::port_timing_ports {
    set period [get_property [get_clocks $clock] period]
    lassign [port_path $port $direction max] late_slack late_arrival
    lassign [port_path $port $direction min] early_slack early_arrival
    if {$direction eq "output"} {
      lappend figures [list $port clock_to_output_max $late_arrival]
      lappend figures [list $port clock_to_output_min $early_arrival]
    } else {
      lappend figures [list $port setup [expr {$period - ($late_slack + $late_arrival)}]]
      lappend figures [list $port hold [expr {$early_arrival - $early_slack}]]
    }
  }
  return $figures
}
