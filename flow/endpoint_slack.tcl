set mode $::env(SLACK_MODE)
set out $::env(SLACK_OUT)

proc fail {message} {
  puts "result: FAIL $message"
  exit 1
}

# the timer's messages from a script, failing on any warning in them
proc quiet {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { fail "$step: $error" }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} { fail "$step: [llength $warnings] warnings, first [lindex $warnings 0]" }
}

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} { return - }
  get_full_name $object
}

proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { return $pin }
  set port [get_ports -quiet $name]
  if {$port ne ""} { return [sta::get_port_pin_error pin $port] }
  return ""
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  get_property [get_cells -of_objects $pin] ref_name
}

proc has_loads {pin} {
  set loads 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load]} { incr loads }
  }
  $others finish
  expr {$loads > 0}
}

# the hierarchy of the cells between start and end, in path order
proc through {path_end start} {
  set units {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set name [get_full_name $pin]
    if {$name eq $start} break
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set unit [string range $instance 0 [expr {[string last . $instance] - 1}]]
    if {$unit eq ""} { set unit top }
    if {$unit ni $units} { set units [linsert $units 0 $unit] }
  }
  if {![llength $units]} { return - }
  join $units ,
}

proc check_of {path_end} {
  if {[$path_end is_path_delay]} { return max_delay }
  if {[$path_end is_output_delay]} { return output }
  if {[$path_end is_gated_clock]} { return gating }
  if {[$path_end is_data_check]} { return data }
  if {[$path_end is_latch_check]} { return latch }
  if {[$path_end is_check]} { return [$path_end check_role] }
  fail "path end at [name_of [$path_end pin]] of no known kind"
}

# worst setup-type path to each endpoint, keyed by endpoint and launch clock; the path ends
# must be read before the next search, which frees them
proc collect {rows_name args} {
  upvar 1 $rows_name rows
  set limit [expr {[info exists ::env(SLACK_GROUP_PATHS)] ? $::env(SLACK_GROUP_PATHS) : 10000000}]
  set path_ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 {*}$args]
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} continue
    set end [name_of [$path_end pin]]
    set launch [name_of [get_property $path_end startpoint_clock]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $rows $end $launch] && [lindex [dict get $rows $end $launch] 0] <= $slack} continue
    set start [name_of [get_property $path_end startpoint]]
    dict set rows $end $launch [list $slack [check_of $path_end] [name_of [$path_end target_clk]] \
      $start [cell_of [get_property $path_end startpoint]] [cell_of [$path_end pin]] [through $path_end $start]]
  }
}

# design and parasitics
foreach library $::env(SLACK_LIBERTY) { read_liberty $library }
quiet netlist {
  read_verilog $::env(SLACK_NETLIST)
  link_design $::env(SLACK_TOP)
}
quiet parasitics { read_spef $::env(SLACK_SPEF) }

# constraints as signed off, with the port budgets taken from the built tree
set ::clock_tree_built 1
quiet constraints { read_sdc $::env(SLACK_SDC) }
set_propagated_clock [all_clocks]

# periods as the caller expects them
foreach {clock period} [string map {= " "} $::env(SLACK_PERIODS)] {
  set found [get_clocks -quiet $clock]
  if {$found eq ""} { fail "no clock $clock in $::env(SLACK_SDC)" }
  set actual [get_property $found period]
  if {abs($actual - $period) > 0.0005} { fail "$clock period $actual, expected $period" }
}

# parasitics on every driver with a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report"
}
if {$partial > 0} { fail "$partial drivers partly without parasitics" }
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [pin_named $name]
    if {$pin eq "" || [has_loads $pin]} { lappend bare $name }
  }
}
if {[llength $bare]} { fail "[llength $bare] loaded drivers without parasitics, first [lindex $bare 0]" }

# paths by launch clock, then every launch together for the unclocked starts and the totals
set rows {}
foreach clock [all_clocks] {
  collect rows -from $clock
}
set worst {}
collect worst
dict for {end launches} $worst {
  if {[dict exists $launches -]} { dict set rows $end - [dict get $launches -] }
}

# every endpoint of the timer once, the unconstrained ones too, each agreeing with its own slack
set endpoints [sta::endpoints]
if {[llength $endpoints] != [sta::endpoint_count]} {
  fail "endpoint list [llength $endpoints] against count [sta::endpoint_count]"
}
set unconstrained {}
set mismatched {}
foreach pin $endpoints {
  set end [get_full_name $pin]
  set slack [get_property $pin slack_max]
  if {![dict exists $rows $end]} {
    if {$slack ne "INF"} { lappend mismatched "$end $slack not found" }
    lappend unconstrained $end
    continue
  }
  set least 1e30
  dict for {launch row} [dict get $rows $end] { set least [expr {min($least, [lindex $row 0])}] }
  if {$slack eq "INF" || abs($least - $slack) > 0.0005} { lappend mismatched "$end $slack against $least" }
}
set written [expr {[dict size $rows] + [llength $unconstrained]}]
if {$written != [sta::endpoint_count]} {
  lappend mismatched "$written endpoints written against [sta::endpoint_count]"
}
if {[llength $mismatched]} {
  fail "[llength $mismatched] endpoints disagree with the timer, first [lindex $mismatched 0]"
}

# table
set channel [open $out w]
puts $channel "# mode\t$mode"
puts $channel "# design\t$::env(SLACK_TOP)\t$::env(SLACK_NETLIST)"
puts $channel "# parasitics\t$::env(SLACK_SPEF)"
puts $channel "# constraints\t$::env(SLACK_SDC)"
foreach clock [all_clocks] {
  puts $channel "# clock\t[get_name $clock]\t[format %.3f [get_property $clock period]]"
}
puts $channel "# endpoints\t$written\t[dict size $rows] constrained\t[llength $unconstrained] unconstrained"
puts $channel [join {endpoint check launch capture slack start start_cell end_cell through} \t]
dict for {end launches} $rows {
  dict for {launch row} $launches {
    lassign $row slack check capture start start_cell end_cell units
    puts $channel [join [list $end $check $launch $capture [format %.4f $slack] $start $start_cell $end_cell $units] \t]
  }
}
foreach end $unconstrained {
  puts $channel [join [list $end none - - inf - - [cell_of [pin_named $end]] -] \t]
}
close $channel

puts "result: PASS $mode [dict size $rows] constrained and [llength $unconstrained] unconstrained endpoints, worst [format %.4f [sta::worst_slack -max]] ns"
