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
set partition_edge [expr {round($strip_height * [$block getDefUnits])}]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set joins {}
foreach wire [[$block findNet $ground_net] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX] && [$box yMax] < $partition_edge} {
      lappend joins [list $wire [$box xMin] [$box yMax] [$box xMax]]
    }
  }
}
foreach join $joins {
  lassign $join wire x0 y0 x1
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $partition_edge STRIPE
}
puts "grid: [llength $joins] ground straps joined to the partition"
check_power_grid -net $ground_net
check_power_grid -net $power_net
