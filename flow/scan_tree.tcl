set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# scan_en loads, through the buffers and inverters that placement's own repair put on the net
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set loads {}
set old_cells {}
set old_nets {}
set inverted 0
set pending [list $port_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net parity]
  if {$net ne $port_net && [llength [$net getBTerms]] > 0} {
    error "scan tree: scan_en reaches port [[lindex [$net getBTerms] 0] getName] through [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind] && ![$inst isDoNotTouch]} {
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]
          lappend old_nets [$pin getNet]
        }
      }
      lappend old_cells $inst
    } elseif {$parity} {
      incr inverted
    } else {
      lappend loads $iterm
    }
  }
}
if {$inverted > 0} {
  error "scan tree: $inverted pins take scan_en inverted"
}

# old buffers out, loads free
set points {}
foreach iterm $loads {
  set box [$iterm getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Groups of at most the fanout by bisection across the wider side, each half taking loads in
# proportion to the groups that it holds. A group wider than the span is halved again, because the
# wire's resistance and not the buffer sets the slew of a long net. A pair is never split, so each
# level has fewer buffers than the one below.
# Metal5 is the only signal layer over a macro and runs east to west, so a net between loads above
# and below a macro detours round the end of its column. Such a group is cut at the macro first.
proc scan_tree_groups {points groups span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $points] > 2} {
    foreach box $::macro_boxes {
      lassign $box macro_x0 macro_y0 macro_x1 macro_y1
      if {$macro_x1 < $x0 || $macro_x0 > $x1 || $macro_y1 < $y0 || $macro_y0 > $y1} {
        continue
      }
      set below 0
      set above 0
      foreach point $points {
        lassign $point x y
        if {$x >= $macro_x0 && $x <= $macro_x1} {
          incr below [expr {$y < $macro_y0}]
          incr above [expr {$y > $macro_y1}]
        }
      }
      if {$below > 0 && $above > 0} {
        set middle [expr {($macro_y0 + $macro_y1) / 2}]
        set lower {}
        set upper {}
        foreach point $points {
          if {[lindex $point 1] < $middle} {
            lappend lower $point
          } else {
            lappend upper $point
          }
        }
        set fanout $::scan_tree_fanout
        return [concat [scan_tree_groups $lower [expr {([llength $lower] + $fanout - 1) / $fanout}] $span] \
          [scan_tree_groups $upper [expr {([llength $upper] + $fanout - 1) / $fanout}] $span]]
      }
    }
  }
  if {$groups <= 1} {
    if {[llength $points] <= 2 || $x1 - $x0 + $y1 - $y0 <= $span} {
      return [list $points]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $points]
  set first [expr {$groups / 2}]
  set count [expr {round(double([llength $sorted]) * $first / $groups)}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$count - 1}]] $first $span] \
    [scan_tree_groups [lrange $sorted $count end] [expr {$groups - $first}] $span]]
}

proc scan_tree_buffer {level index x y members} {
  global block master tree_nets
  set inst [odb::dbInst_create $block $master [format "scan_en_buffer_%d_%04d" $level $index]]
  set net [odb::dbNet_create $block [format "scan_en_net_%d_%04d" $level $index]]
  [$inst findITerm X] connect $net
  foreach point $members {
    [lindex $point 2] connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree_nets [$net getName]
  return $inst
}

# macros, which no buffer may stand on and no wire of the tree can cross north to south
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Levels from the loads up. Each buffer stands at the centroid of its loads, or on the load nearest
# that point where the centroid falls on a macro.
set master [$db findMaster [lindex $scan_tree_buffers 0]]
set span [expr {round($scan_tree_span * $dbu)}]
set levels {}
set tree_nets {}
set leaf_fanout 0
while {[llength $levels] == 0 || [llength $points] > 1} {
  set level [llength $levels]
  set groups [expr {([llength $points] + $scan_tree_fanout - 1) / $scan_tree_fanout}]
  set buffers {}
  set next {}
  foreach group [scan_tree_groups $points $groups $span] {
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]]) / [llength $group])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]) / [llength $group])}]
    foreach box $macro_boxes {
      lassign $box macro_x0 macro_y0 macro_x1 macro_y1
      if {$x >= $macro_x0 && $x <= $macro_x1 && $y >= $macro_y0 && $y <= $macro_y1} {
        set nearest [lindex [lsort -real -index 0 [lmap point $group {
          list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] [lindex $point 0] [lindex $point 1]
        }]] 0]
        lassign $nearest distance x y
        break
      }
    }
    set inst [scan_tree_buffer $level [llength $buffers] $x $y $group]
    lappend buffers $inst
    lappend next [list $x $y [$inst findITerm A]]
    if {$level == 0} {
      set leaf_fanout [expr {max($leaf_fanout, [llength $group])}]
    }
  }
  if {[llength $next] >= [llength $points] && $level > 0} {
    error "scan tree: level $level has [llength $next] buffers for [llength $points] loads"
  }
  lappend levels $buffers
  set points $next
}

# root at the scan_en pin
set core [$block getCoreArea]
lassign [$port getFirstPinLocation] found pin_x pin_y
if {!$found} {
  error "scan tree: scan_en has no placed pin"
}
set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
set root [scan_tree_buffer [llength $levels] 0 $pin_x $pin_y $points]
lappend levels [list $root]
[$root findITerm A] connect $port_net
global_connect

# Sizes by the slew at the loads, leaves first, since a larger buffer loads the level above. The
# case analysis on scan_en leaves its nets with no slew, so it is lifted while the tree is sized.
set case_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$case_value in {0 1}} {
  unset_case_analysis [get_ports scan_en]
}
foreach buffers $levels {
  foreach size [lrange $scan_tree_buffers 1 end] {
    estimate_parasitics -placement
    foreach inst $buffers {
      set slew 0
      foreach load [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      if {$slew > $scan_tree_slew} {
        replace_cell [get_cells [$inst getName]] $size
      }
    }
  }
}
estimate_parasitics -placement
set worst_slew 0
set worst_pin {}
foreach net $tree_nets {
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $load]
    }
  }
}
if {$case_value in {0 1}} {
  set_case_analysis $case_value [get_ports scan_en]
}

# Repair sees no slew on these constant nets and would rebuild them for fanout alone, so they are
# kept from it. The sizes above are the tree's own.
set_dont_touch [get_nets $tree_nets]

set sizes {}
foreach buffers $levels {
  foreach inst $buffers {
    dict incr sizes [[$inst getMaster] getName]
  }
}
puts [format "scan tree: %d loads, %d levels, %d buffers (%s), worst leaf fanout %d, worst slew %.3f ns at %s" \
  [llength $loads] [llength $levels] [llength $tree_nets] [join [lmap {size count} $sizes {list $count $size}] ", "] \
  $leaf_fanout $worst_slew $worst_pin]
if {$worst_slew > $scan_tree_slew} {
  error "scan tree: [format %.3f $worst_slew] ns at $worst_pin is over the tree's $scan_tree_slew ns"
}
