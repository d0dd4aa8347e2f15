set out $::env(FLAT_OUT)
set sdc $::env(FLAT_SDC)

# top alone
foreach library $::env(FLAT_LIBERTY) { read_liberty $library }
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design gldpc_slice

# the black box leaves the top's nets to u_core without a pin to annotate
suppress_msg 1651
read_spef $::env(FLAT_SLICE_SPEF)

# the port budgets count from the mean clock arrival at the top's own registers, and read flat that
# mean would take in the partition's registers too, so the reference pins are fixed here with
# u_core a black box, and the resolved constraints are written out for the flat run
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  puts "result: FAIL $error"
  exit 1
}
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} {
  set more [expr {[llength $warnings] > 1 ? " and [expr {[llength $warnings] - 1}] more" : ""}]
  puts "result: FAIL [lindex $warnings 0]$more"
  exit 1
}
if {![llength [all_clocks]]} {
  puts "result: FAIL [file tail $sdc] defines no clock"
  exit 1
}

write_sdc -no_timestamp -digits 6 $out/resolved.sdc
puts "result: PASS [llength [all_clocks]] clocks"
