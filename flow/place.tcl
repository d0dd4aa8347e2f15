source [file join [file dirname [info script]] setup.tcl]
set_dont_use $dont_use

# cells that the constraints name stay as instantiated
if {[llength $kept_cells] > 0} {
  set_dont_touch [get_cells $kept_cells]
}

# Each clamp stands in the row below the partition pin that it isolates, since the unbuffered net
# from the pin would otherwise run to wherever its registers pull it.
set clamps {}
if {[info exists isolated_block]} {
  set block [ord::get_db_block]
  set partition [$block findInst $isolated_block]
  lassign [$partition getLocation] partition_x partition_y
  set top_row {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {[[$row getBBox] yMax] <= $partition_y && ($top_row eq {} || $row_y > [lindex $top_row 1])} {
      set top_row [list $row $row_y]
    }
  }
  lassign $top_row row row_y
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $partition || [$load getIoType] ne "INPUT"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set x [expr {$row_x + round(($pin_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend clamps $inst
    }
  }
  puts "place: [llength $clamps] clamps below the pins of $isolated_block"
}

# global placement, whose timing repair buffers too, then the chains by location
keep_block_outputs 1
global_placement -timing_driven -density $place_density
foreach inst $clamps {
  $inst setPlacementStatus PLACED
}
source $flow_dir/scan_stitch.tcl
write_db $results/3_1_global.odb
source $flow_dir/spares.tcl

if {[info exists clock_port_buffers]} { source $flow_dir/clock_ports.tcl }
if {[info exists scan_tree_buffers]} { source $flow_dir/scan_tree.tcl }

# each constant input its own tie cell, so that design repair buffers no tie net
if {[info exists tie_separation]} {
  repair_tie_fanout -separation $tie_separation
}

# a buffer at every port that switches; buffer_ports leaves out ports that a block's pin drives and
# outputs that the functional mode holds constant, such as scan_out behind its scan_mode gate
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "OUTPUT" && ([$master isBlock] || ![regexp {^sg13g2_(buf|tie)} [$master getName]])} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
  }
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin

# design repair sizes the reset net for slew and fanout alone, so setup repair follows it
repair_timing -setup -setup_margin 0.0
keep_block_outputs 0
detailed_placement
check_placement -verbose
write_db $results/3_place.odb
write_def $results/3_place.def

source $flow_dir/report.tcl

# trial global route for the channels' congestion, after the database is saved; the clock
# nets have no tree yet, so nets of more than 1,000 pins are left out
if {[info exists place_route_adjustments]} {
  foreach {layer adjustment} $place_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $routing_layers $route_adjustment
}
global_route -congestion_report_file $results/reports/place_congestion.rpt -allow_congestion -skip_large_fanout_nets 1000
