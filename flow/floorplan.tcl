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
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/cell_count.tcl
source $flow_dir/$grid_script

report_design_area > $results/reports/floorplan_area.rpt
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
