set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/$::env(LEVEL).tcl
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS)
file mkdir $results/reports

# technology, cells and macros at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $llr_master $message_master] {
  read_lef $sram/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [list $llr_master $message_master] {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# design
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $top
  read_sdc $::env(SDC)
} else {
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  set_routing_layers -signal $routing_layers
}
source $platform/setRC.tcl
