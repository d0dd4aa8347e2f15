set block [ord::get_db_block]
set dbu [$block getDefUnits]

# fixed cells that a buffer must not overlap
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend taken [$inst getBBox]
  }
}

# A Liberty pin lumps its whole net into one capacitance, and a driver's delay into it differs
# from its delay into a long wire. Each clock port therefore drives one buffer in the site next
# to its pin, and the tree is built below that buffer.
foreach port $clock_port_buffers {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found || $port_net eq "NULL"} {
    error "clock port $port has no placed pin or no net"
  }

  set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [$port_net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename ${port}_port_buffer
  set clock_net [[$inst findITerm X] getNet]
  $clock_net rename ${port}_port_net
  $clock_net setSigType CLOCK
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  # nearest free site to the pin, row by row outwards from it
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    list [expr {abs($row_y + $height / 2 - $pin_y)}] $row
  }]]
  set spot {}
  foreach entry $rows {
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set first [expr {round(($pin_x - $width / 2.0 - $row_x) / double($site_width))}]
    for {set step 0} {$step < 200 && $spot eq {}} {incr step} {
      foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
        set x [expr {$row_x + $site * $site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach box $taken {
          if {$x < [$box xMax] && $x + $width > [$box xMin] && $row_y < [$box yMax] && $row_y + $height > [$box yMin]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set spot [list $x $row_y [$row getOrient]]
          break
        }
      }
    }
    if {$spot ne {}} {
      break
    }
  }
  if {$spot eq {}} {
    error "no free site near the pin of $port"
  }

  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  # fixed, not dont_touch: insert_buffer refuses both nets of a dont_touch cell, and the clock
  # tree stage adds delay cells behind this buffer
  $inst setPlacementStatus FIRM
  lappend taken [$inst getBBox]
  puts [format "place: %s drives %s (%s) at %.2f %.2f um" $port ${port}_port_buffer \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
