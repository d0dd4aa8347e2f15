set liberty $::env(LIBERTY)
read_liberty $liberty

set cells [get_lib_cells */$::env(LEVEL)]
if {[llength $cells] != 1} {
  error "$liberty: [llength $cells] cells named $::env(LEVEL)"
}
set cell [lindex $cells 0]

set signals 0
set supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend supplies [$port name]
  } else {
    incr signals
  }
}
$ports finish

foreach net $::env(SUPPLY_PINS) {
  if {$net ni $supplies} {
    error "$liberty: the reader finds no supply pin $net, only [lsort $supplies]"
  }
}
puts "read $liberty: cell $::env(LEVEL), $signals signal ports and buses, supply pins [lsort $supplies]"
