source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(NETLIST_OUT)
file mkdir $out

write_verilog $out/$top.v

# The slice's DEF carries VDD_DEC only as the landing pads' wiring, without a pin, so every supply
# net without one gets a port here, in this session alone, and the netlist with supplies names it.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  puts "supply port [$net getName] added for the netlist"
}
write_verilog -include_pwr_gnd $out/$top.pg.v
