source [file join [file dirname [info script]] setup.tcl]
set_dont_use $dont_use
set block [ord::get_db_block]

# timing follows the built tree, with the SRAM inputs held to a larger hold margin
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $early_clock_masters} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sram_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] [get_pins $sram_clock_pins]
}
source $flow_dir/port_hold.tcl

if {[info exists block_instance]} {
  source $flow_dir/block_antennas.tcl
}

# global route; an overflow stops the stage
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/reports/route_congestion.rpt -guide_file $results/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $results/reports/global_route_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/global_route_slack.rpt

# repair on global routes, at both corners
keep_block_outputs 1
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
keep_block_outputs 0
detailed_placement

# antennas on global routes, then plain fill cells, since decap cells break M1.b
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $results/reports/route_drc.rpt -droute_time_limit $route_time_limit
check_antennas -report_file $results/reports/route_antennas.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
