set out $::env(OUT)
file mkdir $out

# hand-off netlist, parasitics and the views or kit libraries of the corner
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# the standalone constraints, with any warning counted as a failure
sta::redirect_string_begin
set code [catch { read_sdc $::env(SDC) } error]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  puts "result: FAIL [file tail $::env(SDC)]: $error"
  exit 1
}
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} {
  puts "result: FAIL [file tail $::env(SDC)]: [lindex $warnings 0] ([llength $warnings] warnings)"
  exit 1
}

# analysis settings of the sign-off session
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the constraints as the timer holds them, in the units of the sign-off's own copy
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $out/held.sdc

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {side name} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$name.rpt
}
if {$setup > 1e6 || $hold > 1e6} {
  puts "result: FAIL no timed path"
  exit 1
}
puts [format "result: setup %.6f hold %.6f" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
