set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
set_dont_use $::env(DONT_USE)

# registers pair by name with the source, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)
}

set files [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"]
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

set_thread_count $::env(THREADS)
synthesize -effort medium

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
