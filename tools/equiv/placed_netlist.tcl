set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# the flow's technology view, whose via rules the DEF names
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
