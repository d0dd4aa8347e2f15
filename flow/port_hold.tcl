# Flow-only hold margin on input ports whose budget counts from the mean clock arrival.
# Read flat, that mean takes in the partition's registers as well as the top's, and at the fast
# corner it lies earlier than the top's own mean (1.285 ns against 1.320 ns at llr_data[51] in
# the 150 MHz grade's first flat and slice sign-off runs), so a port path that the top reads at
# +0.036 ns reads +0.010 ns flat. The difference follows the partition's clock tree, so each new
# partition layout is measured again (flow/settings/gldpc_slice.tcl). Each entry of port_hold_offsets, {clock ports offset}, lowers
# the ports' -min input delay by offset in this session only; the committed SDC is unchanged.
# With port_hold_measure, a list of {clock ports}, the offsets are the ones that
# flow/port_hold_measure.tcl measured on this level's clock tree before routing.
if {[info exists port_hold_measure]} {
  if {[info exists port_hold_offsets]} {
    error "port_hold_measure: the settings also give port_hold_offsets"
  }
  set measured $results/port_hold_offsets.tcl
  if {![file exists $measured]} {
    error "port_hold_measure: $measured has not been measured"
  }
  source $measured
  set measured_ports [lmap {clock ports offset} $port_hold_offsets {list $clock $ports}]
  if {$measured_ports ne [lmap {clock ports} $port_hold_measure {list $clock $ports}]} {
    error "port_hold_measure: $measured holds {$measured_ports}, not {$port_hold_measure}"
  }
}
if {[info exists port_hold_offsets]} {
  foreach {clock ports offset} $port_hold_offsets {
    set inputs [get_ports $ports]
    if {[llength $inputs] == 0} {
      error "port_hold_offsets: $ports matches no port"
    }
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$offset}] $inputs
    puts "port hold: [llength $inputs] inputs of $clock held [format %.3f $offset] ns beyond the SDC's -min"
  }
}
