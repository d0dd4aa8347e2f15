# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# cell rows to TopMetal1 north-south, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# the straps reach the die edges, so the strip's ground straps below can abut them
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# Metal5 east-west in a grid of its own, because the grid generator takes rails under parallel straps for unconnected
# each strap is centred on a rail of its own net, so the rails' via stacks to TopMetal1 never pass through the other net
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid straps -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
# one row of cuts, the same as the rails' via stacks to TopMetal1 where the strap lies over a rail
# of its own net; two rows there would abut the stack's cuts (cut short)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1} -max_rows 1

# macros: Metal5 across their Metal4 supply pins, close enough to meet each of VDD!, VDDARRAY! and VSS!
define_pdn_grid -name macros -macro -cells [list $llr_master $message_master] -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net
