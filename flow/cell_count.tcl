set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells, scan flops and area by unit: the first level of the hierarchy, or the second below the split
# units; the spare cells and their ties are a unit of their own, apart from the logic cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set parts [split [string map {\\ {}} [$inst getName]] ./]
  if {[string match spare_* [$inst getName]]} {
    set unit (spares)
  } elseif {[llength $parts] == 1} {
    set unit (top)
  } elseif {[lindex $parts 0] in $split_units && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] /]
  } else {
    set unit [lindex $parts 0]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict incr counts "$unit cells"
  dict set counts "$unit area" [expr {[dict exists $counts "$unit area"] ? [dict get $counts "$unit area"] + $area : $area}]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict incr counts "$unit flops"
  }
  if {[$master isBlock]} {
    dict incr counts "$unit macros"
  }
}

# the floorplan's count, or a later one that names its own report
if {![info exists cell_count_report]} {
  set cell_count_report cell_count.rpt
}
set report [open $results/reports/$cell_count_report w]
puts $report [format "%-32s %8s %8s %7s %12s" unit cells flops macros area_um2]
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
foreach unit $units {
  set values {}
  foreach field {cells flops macros} {
    lappend values [expr {[dict exists $counts "$unit $field"] ? [dict get $counts "$unit $field"] : 0}]
  }
  puts $report [format "%-32s %8d %8d %7d %12.1f" $unit {*}$values [dict get $counts "$unit area"]]
}
close $report
