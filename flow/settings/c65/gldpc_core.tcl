# Release 1.5, the compact derivative: release 1.4's partition settings, with the outline, macro
# stack, placement and grid that the 65% outline changes (doc/floorplan.rst, section Compact derivative)
source [file join [file dirname [info script]] .. gldpc_core.tcl]

# outline: the slice's 2425.44 x 1515.78 um less the strip's band of 83.16 um
set die_width 2425.44
set die_height 1432.62
set core_top [expr {$die_height - $core_margin_y}]
set target_utilization 65

# cuts at the technology LEF's 20 ohm (Via1 to Via4), as sign-off extracts them, in place of the platform's
# 2 ohm; the lanes' detours through the channels' mouths take many vias, and repair otherwise aims short
set via_resistance {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3}

# Placement: at the partition's 0.60 the placer spreads the cells over 1.9 mm2, the far ends of the
# channels and the band's corners included, and their nets to the spine run along the die's sides,
# the one way round the macros. At 0.85 the cells take about the spine, the band and the channels'
# mouths (1.4 mm2), and the trial route's excess over the held-back capacity halves.
set place_density 0.85
# the placement stage's trial route holds back release 1.4's routing capacities
set place_route_adjustments $route_adjustments

# scan_en gets a tree of its own (flow/scan_tree.tcl), so design repair works to the slew limits
# themselves; constant inputs get a tie cell each, since buffered tie nets are never timed for slew
set scan_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_tree_fanout 8
set scan_tree_span 600
set scan_tree_slew 0.5
set repair_slew_margin 0
set tie_separation 5

# spare islands: 18 of 13 cells on a grid of 6 x 3
set spare_pitch {400 470}
set spare_islands 18

# clock tree and routing: repair aims over the setup goal of +0.334 ns at slow, since
# extraction moves the worst paths by some tens of picoseconds
set cts_setup_margin 0.40
set route_setup_margin 0.40
