read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)
