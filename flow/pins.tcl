set block [ord::get_db_block]

# pin order, west to east
set pins {}
set order [open [file join $flow_dir $pin_order]]
foreach line [split [read $order] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line group port
  if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend pins [list $group "$bus\[$bit\]"]
    }
  } else {
    lappend pins [list $group $port]
  }
}
close $order

set listed [lmap pin $pins {lindex $pin 1}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is not in $pin_order"
  }
}

# centred on the south edge, with a gap between groups
set group_count [llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]]
set span [expr {([llength $pins] - 1) * $pin_pitch + ($group_count - 1) * $group_gap}]
set x [expr {round(($die_width - $span) / 2.0 / 0.48) * 0.48}]
set previous [lindex $pins 0 0]
foreach pin $pins {
  lassign $pin group name
  if {$group ne $previous} {
    set x [expr {$x + $group_gap}]
    set previous $group
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_order names $name, which is no port of $top"
  }
  place_pin -pin_name $name -layer $pin_layer -location [list $x 1.00] -pin_size {0.30 2.00} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
