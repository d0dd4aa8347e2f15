source [file join [file dirname [info script]] setup.tcl]

# outline and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
set_routing_layers -signal $routing_layers

source $flow_dir/$macro_script

# rows end whole sites inside the die's sides
if {[info exists row_end_margin]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [expr {round($row_end_margin * [$block getDefUnits])}]
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set box [$row getBBox]
    set west [expr {max(0, [$die xMin] + $margin - [$box xMin])}]
    set east [expr {max(0, [$box xMax] - [$die xMax] + $margin)}]
    if {$west == 0 && $east == 0} {
      continue
    }
    set west_sites [expr {($west + $site_width - 1) / $site_width}]
    set east_sites [expr {($east + $site_width - 1) / $site_width}]
    set sites [expr {[$row getSiteCount] - $west_sites - $east_sites}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $west_sites * $site_width}] $y $orient HORIZONTAL $sites $site_width
  }
}

source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/cell_count.tcl
source $flow_dir/$grid_script

report_design_area > $results/reports/floorplan_area.rpt
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
