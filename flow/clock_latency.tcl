set own_constraints 1
source [file join [file dirname [info script]] setup.tcl]

# The clock ports are timed from an ideal source with a set transition, since the level above drives
# them. The constraints are read without their driving cells, which would hold the transition.
set channel [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set latency_sdc $results/clock_latency.sdc
set channel [open $latency_sdc w]
puts $channel [join $lines "\n"]
close $channel
set clock_tree_built 1
read_sdc $latency_sdc
set_propagated_clock [all_clocks]
source $flow_dir/fast_parasitics.tcl

# the registers of each clock, macros and clock gates left out, at each transition of its port
set transitions {0.020 0.040 0.060 0.080 0.120}
set report_file $results/reports/clock_latency_fast.rpt
set report [open $report_file.tmp w]
puts $report "# register clock latency from each clock port at the fast corner, written by flow/clock_latency.tcl"
puts $report "# database $::env(DATABASE)"
set measured 0
foreach clock [all_clocks] {
  set ports [get_ports -quiet [get_property $clock sources]]
  if {[llength $ports] != 1} {
    continue
  }
  set name [get_name $clock]
  set port [get_name $ports]
  set memories {}
  foreach cell [get_cells -quiet -filter "is_memory == 1" [all_registers -rise_clock $name -edge_triggered]] {
    dict set memories [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $memories [get_full_name $cell]]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "clock latency: $name reaches no register"
  }

  incr measured
  puts $report "clock $name port $port registers [llength $pins]"
  puts $report [format "%-13s %8s %8s %8s %8s" transition_ns mean_ns early_ns min_ns max_ns]
  foreach transition $transitions {
    set_input_transition $transition [get_ports $port]
    set middles {}
    set earlies {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -digits 6 $pin}
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $name] $text -> early late]} {
        error "clock latency: no rising arrival of $name at [get_full_name $pin]"
      }
      lappend middles [expr {($early + $late) / 2}]
      lappend earlies $early
    }
    set count [llength $pins]
    puts $report [format "%-13.3f %8.4f %8.4f %8.4f %8.4f" $transition \
      [expr {[tcl::mathop::+ {*}$middles] / $count}] [expr {[tcl::mathop::+ {*}$earlies] / $count}] \
      [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  }
}
close $report
if {$measured == 0} {
  error "clock latency: no clock of the constraints starts at a port"
}
file rename -force $report_file.tmp $report_file
puts "clock latency: [file tail $report_file] written"
