# the SRAMs' clock pins get a tree of their own; its root stays off the clock net until both trees
# are built, so that neither is balanced against the other
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $early_clock_masters} {
    lappend macro_pins $iterm
  }
}
set sram_clock_pins [lmap iterm $macro_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_root] macro_clock_root]
lassign [[$block findBTerm $clock_port] getFirstPinLocation] found port_x port_y
$macro_root setLocation $port_x [expr {$port_y + round($macro_root_offset * $dbu)}]
$macro_root setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_root findITerm X] connect $macro_net
foreach iterm $macro_pins {
  $iterm disconnect
  $iterm connect $macro_net
}
puts "clock: [llength $macro_pins] macro clock pins on their own tree"
detailed_placement

estimate_parasitics -placement
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -apply_ndr none
