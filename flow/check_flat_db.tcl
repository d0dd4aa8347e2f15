foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)
set block [ord::get_db_block]

# counts that the assembly wrote
set expected [dict create]
set summary [open $::env(FLAT_SUMMARY)]
foreach line [split [read $summary] "\n"] {
  if {[llength $line] == 2} {
    dict set expected [lindex $line 0] [lindex $line 1]
  } elseif {[llength $line] == 3 && [lindex $line 0] eq "special_connections"} {
    dict set expected "special [lindex $line 1]" [lindex $line 2]
  }
}
close $summary

set failures 0
proc compare {what found wanted} {
  global failures
  if {$found == $wanted} {
    puts "flat database: $what $found"
  } else {
    puts "FAIL flat database: $what $found, the assembly wrote $wanted"
    incr failures
  }
}

compare instances [llength [$block getInsts]] [dict get $expected components]
set special_nets [lsearch -all -inline -regexp [dict keys $expected] {^special }]
compare nets [llength [$block getNets]] [expr {[dict get $expected nets] + [llength $special_nets]}]
foreach key $special_nets {
  set name [lindex $key 1]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    puts "FAIL flat database: no special net $name"
    incr failures
    continue
  }
  compare "$name connections" [llength [$net getITerms]] [dict get $expected $key]
}

# placement legality on the rows of both levels
check_placement -verbose

if {$failures > 0} {
  error "$failures counts of the flat database differ from the assembly"
}
write_verilog $::env(FLAT_NETLIST)
puts "flat database: read back and written to $::env(FLAT_NETLIST)"
