# The framer inputs' flat hold counts from the mean clock arrival over the top's and the partition's
# registers, the slice's from the top's alone. This session gives the router that difference at the
# fast corner, for each {clock ports} of port_hold_measure, with the partition's registers taken as
# the arrival at its clock pin plus their latency from its own layout (flow/clock_latency.tcl).
set own_constraints 1
source [file join [file dirname [info script]] setup.tcl]
if {![info exists port_hold_measure] || ![info exists block_instance]} {
  error "port hold measure: the level's settings give no port_hold_measure or no partition"
}

# the partition's report: port, register count and rows {transition mean early} of each clock
set latency_file [expr {[info exists ::env(BLOCK_LATENCY)] ? $::env(BLOCK_LATENCY) : ""}]
if {$latency_file eq "" || ![file readable $latency_file]} {
  error "port hold measure: no partition report of register latencies (BLOCK_LATENCY '$latency_file')"
}
set block_ports {}
set block_counts {}
set block_rows {}
set clock ""
set channel [open $latency_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^clock (\S+) port (\S+) registers (\d+)$} $line -> clock port count]} {
    dict set block_ports $clock $port
    dict set block_counts $clock $count
    dict set block_rows $clock {}
  } elseif {$clock ne "" && [regexp {^([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+$} $line -> transition mean early]} {
    dict lappend block_rows $clock [list $transition $mean $early]
  } elseif {$line ne "" && ![string match "#*" $line] && ![string match "transition_ns *" $line]} {
    error "port hold measure: $latency_file: unread line '$line'"
  }
}
close $channel

set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/fast_parasitics.tcl

# early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    error "port hold measure: no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

set report_file $results/reports/port_hold_measure.rpt
set report [open $report_file.tmp w]
puts $report "# framer input hold offsets at the fast corner, written by flow/port_hold_measure.tcl"
puts $report "# database $::env(DATABASE), partition report $latency_file"
set offsets {}
foreach {clock ports} $port_hold_measure {
  if {[llength [get_ports -quiet $ports]] == 0} {
    error "port hold measure: $ports matches no port"
  }

  # the top's registers, macros, clock gates and the partition left out
  set memories {}
  foreach cell [get_cells -quiet -filter "is_memory == 1" [all_registers -rise_clock $clock -edge_triggered]] {
    dict set memories [get_full_name $cell] 1
  }
  set top {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_full_name $cell] eq $block_instance || [dict exists $memories [get_full_name $cell]]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    lassign [rising_arrival $clock $pin] early late
    dict set top [get_full_name $pin] [list [expr {($early + $late) / 2}] $early]
  }
  set top_count [dict size $top]
  if {$top_count == 0} {
    error "port hold measure: $clock reaches no register of the top"
  }
  set top_mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $top] {lindex $times 0}]] / $top_count}]
  set top_early [expr {[tcl::mathop::+ {*}[lmap times [dict values $top] {lindex $times 1}]] / $top_count}]

  # The budget counts from the register nearest the mean, and a hold path launches from its early
  # arrival. The offset is taken between the early means, since the top's registers may leave a gap
  # around their mean and the register picked then lies a few ps to either side (reported below).
  set ranked [lmap {pin times} $top {list [expr {abs([lindex $times 0] - $top_mean)}] $pin [lindex $times 1]}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - reference reference_early

  # the partition's registers, at the transition of its clock pin
  if {![dict exists $block_counts $clock]} {
    error "port hold measure: $latency_file gives no registers of $clock"
  }
  set block_port [dict get $block_ports $clock]
  set block_count [dict get $block_counts $clock]
  set rows [dict get $block_rows $clock]
  if {$block_count == 0 || [llength $rows] < 2} {
    error "port hold measure: $latency_file gives no registers of $clock"
  }
  set block_pin [get_pins -quiet $block_instance/$block_port]
  if {[llength $block_pin] != 1} {
    error "port hold measure: $block_instance has no pin $block_port"
  }
  lassign [rising_arrival $clock $block_pin] pin_early pin_late
  set pin_mean [expr {($pin_early + $pin_late) / 2}]
  set transition [get_property $block_pin slew_max_rise]
  set latency ""
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low low_transition low_mean low_early
    lassign $high high_transition high_mean high_early
    if {$transition >= $low_transition && $transition <= $high_transition} {
      set share [expr {($transition - $low_transition) / ($high_transition - $low_transition)}]
      set latency [expr {$low_mean + $share * ($high_mean - $low_mean)}]
      set latency_early [expr {$low_early + $share * ($high_early - $low_early)}]
      break
    }
  }
  if {$latency eq ""} {
    error "port hold measure: transition [format %.4f $transition] ns at $block_instance/$block_port lies outside the partition report"
  }

  # flat means and the offset
  set flat_count [expr {$top_count + $block_count}]
  set flat_mean [expr {($top_count * $top_mean + $block_count * ($pin_mean + $latency)) / $flat_count}]
  set flat_early [expr {($top_count * $top_early + $block_count * ($pin_early + $latency_early)) / $flat_count}]
  set offset [expr {$top_early - $flat_early}]
  lappend offsets $clock $ports [format %.4f $offset]

  puts $report ""
  puts $report "clock $clock, ports $ports"
  puts $report [format "%-10s %9s %8s %8s" registers count mean_ns early_ns]
  puts $report [format "%-10s %9d %8.4f %8.4f" top $top_count $top_mean $top_early]
  puts $report [format "%-10s %9d %8.4f %8.4f" partition $block_count [expr {$pin_mean + $latency}] [expr {$pin_early + $latency_early}]]
  puts $report [format "%-10s %9d %8.4f %8.4f" flat $flat_count $flat_mean $flat_early]
  puts $report [format "partition pin %s: arrival %.4f ns (early %.4f), transition %.4f ns, latency %.4f ns (early %.4f)" \
    $block_instance/$block_port $pin_mean $pin_early $transition $latency $latency_early]
  puts $report [format "top register nearest the mean %s: early %.4f ns" $reference $reference_early]
  puts $report [format "difference of the means %.4f ns, of the early means %.4f ns" [expr {$top_mean - $flat_mean}] $offset]
  puts $report [format "offset %.4f ns" $offset]
}
close $report

set measured $results/port_hold_offsets.tcl
set channel [open $measured.tmp w]
puts $channel "# measured by flow/port_hold_measure.tcl (reports/port_hold_measure.rpt)"
puts $channel [list set port_hold_offsets $offsets]
close $channel
file rename -force $report_file.tmp $report_file
file rename -force $measured.tmp $measured
puts "port hold measure: [list $offsets]"
