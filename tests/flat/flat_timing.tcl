set out $::env(FLAT_OUT)
set failures {}

proc ns {value} { format %.3f $value }

proc write_list {file items} {
  set channel [open $file w]
  foreach item $items { puts $channel $item }
  close $channel
}

# the timer's messages from a script as text, raising its error after them
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    error $error
  }
  return $text
}

proc warnings_in {text} { regexp -all -inline -line {^Warning.*$} $text }

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return [sta::get_port_pin_error pin $port] }
  return ""
}

proc edges_of {pin direction} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex ${direction}_edge_iterator]
    while {[$edges has_next]} { lappend found [$edges next] }
    $edges finish
  }
  return $found
}

proc has_loads {pin} {
  foreach edge [edges_of $pin out] {
    if {[$edge role] eq "wire"} { return 1 }
  }
  return 0
}

# every timing check at the pin comes from a clock pin that the mode holds constant
proc clock_stopped {pin} {
  set clocks {}
  foreach edge [edges_of $pin in] {
    if {[regexp {setup|hold|recovery|removal} [$edge role]]} { lappend clocks [$edge from_pin] }
  }
  if {![llength $clocks]} { return 0 }
  foreach clock $clocks {
    if {[sta::pin_sim_logic_value $clock] ni {0 1}} { return 0 }
  }
  return 1
}

proc worst_through {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return none }
  ns [get_property [lindex $paths 0] slack]
}

# both levels, linked at the top
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
set messages [captured {
  read_verilog $::env(FLAT_CORE_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design gldpc_slice
}]
set warnings [warnings_in $messages]
write_list $out/netlist_warnings.txt $warnings
if {[llength $warnings]} {
  lappend failures "netlist warnings ([llength $warnings])"
}

set partition [get_cells -quiet u_core]
if {[llength $partition] != 1 || [get_property $partition ref_name] ne "gldpc_core" || ![llength [get_cells -quiet u_core/*]]} {
  puts "result: FAIL the top holds no linked gldpc_core as u_core"
  exit 1
}

# parasitics, the partition's under its instance
set messages [captured {
  read_spef $::env(FLAT_SLICE_SPEF)
  read_spef -path u_core $::env(FLAT_CORE_SPEF)
}]
set warnings [warnings_in $messages]
write_list $out/parasitics_warnings.txt $warnings
if {[llength $warnings]} {
  lappend failures "parasitics warnings ([llength $warnings])"
}

# the top's constraints with their reference pins fixed on the top alone
set messages [captured { read_sdc $out/resolved.sdc }]
set warnings [warnings_in $messages]
write_list $out/constraints_warnings.txt $warnings
if {[llength $warnings]} {
  lappend failures "constraints warnings ([llength $warnings])"
}
set_propagated_clock [all_clocks]

# whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
if {$setup > 1e6 || $hold > 1e6} {
  lappend failures "no timed path"
  set setup none
  set hold none
} else {
  if {$setup < 0} { lappend failures "setup" }
  if {$hold < 0} { lappend failures "hold" }
  set setup [ns $setup]
  set hold [ns $hold]
}
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -format end > $out/${name}_endpoints.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} > $out/$name.rpt
}

# paths into and out of the partition
set inputs [get_pins u_core/* -filter "direction == input"]
set outputs [get_pins u_core/* -filter "direction == output"]
set boundary {}
foreach {name pins} [list into $inputs out_of $outputs] {
  foreach {side check} {max setup min hold} {
    lappend boundary $check [worst_through $pins $side]
    report_checks -through $pins -path_delay $side -group_path_count 10 -format end > $out/boundary_${name}_$check.rpt
    report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
      >> $out/boundary_${name}_$check.rpt
  }
}

# endpoints without a required time, with those behind a stopped clock counted apart
set unconstrained {}
set stopped {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set pin [find_pin $name]
    if {$pin eq ""} {
      lappend unconstrained $name
    } elseif {[clock_stopped $pin]} {
      lappend stopped $name
    } elseif {[llength [find_timing_paths -to $pin -path_delay max]]} {
      # a set_max_delay bound, which the timer's own list leaves out
      continue
    } else {
      lappend unconstrained $name
    }
  }
}
write_list $out/unconstrained.txt $unconstrained
write_list $out/stopped.txt $stopped
if {[llength $unconstrained]} {
  lappend failures "unconstrained"
}

# drivers without parasitics, leaving out those that drive no load
set annotation [captured { report_parasitic_annotation -report_unannotated }]
write_list $out/annotation.rpt [list $annotation]
set unannotated {}
set unloaded {}
set kind ""
set headings 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set kind whole
    incr headings
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set kind partial
    incr headings
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [find_pin $name]
    if {$kind eq "whole" && $pin ne "" && ![has_loads $pin]} {
      lappend unloaded $name
    } else {
      lappend unannotated "$kind $name"
    }
  } elseif {$kind eq "partial" && [llength $unannotated] && [regexp {^  (\S+)$} $line -> name]} {
    lset unannotated end "[lindex $unannotated end] $name"
  } elseif {[string trim $line] ne ""} {
    lappend failures "unread annotation line '$line'"
  }
}
if {$headings != 2} {
  lappend failures "no annotation report"
}
write_list $out/unannotated.txt $unannotated
write_list $out/unloaded.txt $unloaded
if {[llength $unannotated]} {
  lappend failures "unannotated"
}

set figures "setup $setup ([ns $setup_total]) hold $hold ([ns $hold_total])"
append figures " into u_core [lindex $boundary 1]/[lindex $boundary 3] out of u_core [lindex $boundary 5]/[lindex $boundary 7]"
append figures " unconstrained [llength $unconstrained] unannotated [llength $unannotated] stopped [llength $stopped]"
if {[llength $failures]} {
  puts "result: FAIL $figures: [join $failures {, }]"
  exit 1
}
puts "result: PASS $figures"
