set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# island mix: name, master, count
set spare_mix {
  inv sg13g2_inv_1 2
  buf sg13g2_buf_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21o sg13g2_a21o_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  dfrbpq sg13g2_dfrbpq_1 1
}
set spare_flop sg13g2_dfrbpq_1
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Every input, the flop's clock and reset included, is tied low, so the flop is held in reset and
# no spare output is unknown in a four-state simulation.
set inputs 0
foreach {name master count} $spare_mix {
  set cell [$db findMaster $master]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
set tie_count [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set tie_loads [expr {($inputs + $tie_count - 1) / $tie_count}]

# island in row order, each tie just ahead of the first cell that it feeds
set island {}
set pin_index 0
set ties 0
foreach {name master count} $spare_mix {
  set cell [$db findMaster $master]
  for {set index 0} {$index < $count} {incr index} {
    set wiring {}
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set tie [expr {$pin_index / $tie_loads}]
      incr pin_index
      lappend wiring [$mterm getName] $tie
      while {$ties <= $tie} {
        lappend island [list tielo_$ties $tie_master {}]
        incr ties
      }
    }
    lappend island [list ${name}_$index $cell $wiring]
  }
}
set island_width 0
foreach item $island {
  incr island_width [[lindex $item 1] getWidth]
}

# The rows under the macros and the partition were cut at the floorplan, so every row segment is
# free space of the level's own domain.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set region_x0 [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
set region_x1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
set region_y0 [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 2}]]
set region_y1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 3}]]

# grid over the rows
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, round(($region_x1 - $region_x0) / ($pitch_x * double($dbu))))}]
set lines [expr {max(1, round(($region_y1 - $region_y0) / ($pitch_y * double($dbu))))}]
if {$columns * $lines != $spare_islands} {
  error "spares: a pitch of $spare_pitch um gives $columns x $lines islands, the settings ask for $spare_islands"
}
set step_x [expr {double($region_x1 - $region_x0) / $columns}]
set step_y [expr {double($region_y1 - $region_y0) / $lines}]

# Each island is placed FIRM at the free row span nearest its grid point, so the legaliser moves
# logic cells out of its way and later stages leave it where the spare map says.
set report [open $results/reports/spares.rpt w]
puts $report "island grid_x grid_y x y offset_um"
set taken {}
set spare_gates {}
set spare_flops 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set number [format %02d [expr {$line * $columns + $column}]]
    set target_x [expr {$region_x0 + ($column + 0.5) * $step_x}]
    set target_y [expr {$region_y0 + ($line + 0.5) * $step_y}]
    set best {}
    foreach segment $segments {
      lassign $segment x0 x1 y0 y1 orient site
      if {$x1 - $x0 < $island_width} {
        continue
      }
      set x [expr {$x0 + round(($target_x - $island_width / 2.0 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $x0), $x0 + ($x1 - $x0 - $island_width) / $site * $site)}]
      set overlap 0
      foreach span $taken {
        lassign $span taken_x0 taken_x1 taken_y
        if {$taken_y == $y0 && $x < $taken_x1 && $x + $island_width > $taken_x0} {
          set overlap 1
        }
      }
      if {$overlap} {
        continue
      }
      set offset [expr {hypot($x + $island_width / 2.0 - $target_x, ($y0 + $y1) / 2.0 - $target_y)}]
      if {$best eq {} || $offset < [lindex $best 0]} {
        set best [list $offset $x $y0 $orient]
      }
    }
    if {$best eq {}} {
      error "spares: no row holds island $number ([expr {$island_width / double($dbu)}] um)"
    }
    lassign $best offset x y orient
    lappend taken [list $x [expr {$x + $island_width}] $y]

    set tie_nets {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      lappend tie_nets [odb::dbNet_create $block spare_${number}_tie_$tie]
    }
    foreach item $island {
      lassign $item name cell wiring
      set inst [odb::dbInst_create $block $cell spare_${number}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$cell getWidth]
      if {$cell eq $tie_master} {
        [$inst findITerm L_LO] connect [lindex $tie_nets [string range $name 6 end]]
      }
      foreach {pin tie} $wiring {
        [$inst findITerm $pin] connect [lindex $tie_nets $tie]
      }
      if {[$cell getName] eq $spare_flop} {
        incr spare_flops
      } else {
        lappend spare_gates [$inst getName]
      }
    }
    puts $report [format "%s %.2f %.2f %.2f %.2f %.2f" $number [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] \
      [expr {[lindex $taken end 0] / double($dbu)}] [expr {$y / double($dbu)}] [expr {$offset / $dbu}]]
  }
}
close $report

# supplies of the new cells, then the gates and ties kept from repair; the flops stay free, because
# every step that rewires a pin of a dont-touch cell stops with ODB-0370, the tree builder among them
global_connect
set_dont_touch [get_cells $spare_gates]

set spare_cells [expr {$spare_islands * ([llength $island] - $tie_count)}]
set logic 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    incr logic
  }
}
puts [format "spares: %d islands of %d cells and %d ties, %d spare cells beside %d logic cells (%.2f%%), %d flops free" \
  $spare_islands [expr {[llength $island] - $tie_count}] $tie_count $spare_cells $logic [expr {100.0 * $spare_cells / $logic}] \
  $spare_flops]

# the count after global placement, with the spares apart
set cell_count_report place_cell_count.rpt
source $flow_dir/cell_count.tcl
