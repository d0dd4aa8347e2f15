# Flow-only hold margin on input ports whose budget counts from the mean clock arrival.
# Read flat, that mean takes in the partition's registers as well as the top's, and at the fast
# corner it lies earlier than the top's own mean (1.285 ns against 1.320 ns at llr_data[51] in
# the 150 MHz grade's first flat and slice sign-off runs), so a port path that the top reads at
# +0.036 ns reads +0.010 ns flat. The difference follows the partition's clock tree, so each new
# partition layout is measured again (flow/settings/gldpc_slice.tcl). Each entry of port_hold_offsets, {clock ports offset}, lowers
# the ports' -min input delay by offset in this session only; the committed SDC is unchanged.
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
