# supply nets: the strip on the always-on rail, the partition on its own
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $block_power_net -inst_pattern "^${block_instance}\$" -pin_pattern "^${block_power_net}\$" -power
add_global_connection -net $ground_net -inst_pattern "^${block_instance}\$" -pin_pattern "^${ground_net}\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# strip rows to TopMetal1, which are the strip's supply pins; the ground straps lie under the
# partition's and the always-on ones between the partition's straps
define_pdn_grid -name strip -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid strip -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset -spacing $topmetal1_spacing
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}

# Metal5 along the strip, each strap over a rail of its own net
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid straps -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset -spacing $topmetal1_spacing
# one row of cuts, the same as the rails' via stacks, which would otherwise abut (cut short)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1} -max_rows 1

pdngen

# the strip's ground straps run up to the partition's, which end on its south edge
set block [ord::get_db_block]
set units [$block getDefUnits]
set partition_edge [expr {round($strip_height * $units)}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set straps {}
foreach wire [[$block findNet $ground_net] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX] && [$box yMax] < $partition_edge} {
      lappend straps [list $wire $box]
    }
  }
}

# The partition's ground current that returns through the strip runs down the straps under the
# chip's strip taps, so each of those is widened. The join above it keeps the strap's width, because
# the router takes a wider box that touches the partition outside its pin for a short.
set die [$block getDieArea]
set die_x [$die dx]
set widened {}
foreach fraction $strip_ground_taps {
  set x [expr {round($fraction * $die_x)}]
  set best {}
  foreach strap $straps {
    set box [lindex $strap 1]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $strap]
    }
  }
  if {$best eq {}} {
    error "grid: no TopMetal1 strap of $ground_net under the strip tap at x = $x"
  }
  lappend widened [lindex $best 1]
}

set half_width [expr {round($tap_strap_width * $units / 2.0)}]
foreach strap $straps {
  lassign $strap wire box
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$strap in $widened} {
    set center [expr {($x0 + $x1) / 2}]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer [expr {$center - $half_width}] $y0 [expr {$center + $half_width}] $y1 STRIPE
  }
  odb::dbSBox_create $wire $layer $x0 $y1 $x1 $partition_edge STRIPE
}
puts "grid: [llength $straps] ground straps joined to the partition, [llength $widened] under the strip taps $tap_strap_width um wide"

# the chip's taps over the partition land on its TopMetal1 supply pins: a pad of the net on the pin
# nearest each planned tap, so that the slice's analysis can be fed there and nowhere else
set inst [$block findInst $block_instance]
lassign [$inst getLocation] block_x block_y
set die_y [$die dy]
set half_pad [expr {round($tap_pad_height * $units / 2.0)}]
file mkdir $results/reports
set tap_report [open $results/reports/taps.rpt w]
foreach {net points} $partition_taps {
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend pins [list [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
          [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
      }
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach {fx fy} $points {
    set x [expr {round($fx * $die_x)}]
    set y [expr {round($fy * $die_y)}]
    set best {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$y - $half_pad < $y0 || $y + $half_pad > $y1} {
        continue
      }
      set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x0 $x1]
      }
    }
    if {$best eq {}} {
      error "grid: no TopMetal1 pin of $net under the tap at ($x, $y)"
    }
    lassign $best distance x0 x1
    odb::dbSBox_create $wire $layer $x0 [expr {$y - $half_pad}] $x1 [expr {$y + $half_pad}] STRIPE
    puts $tap_report [format "%s tap %.3f %.3f feed %.3f %.3f" $net [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {($x0 + $x1) / 2.0 / $units}] [expr {double($y) / $units}]]
  }
}
close $tap_report
puts "grid: landing pads at [expr {[llength [join [dict values $partition_taps]]] / 2}] taps over the partition"
check_power_grid -net $ground_net
check_power_grid -net $power_net
