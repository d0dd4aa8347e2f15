set flow_dir [file dirname [file normalize [info script]]]
# the level's settings, or a product's own (SETTINGS) that read them and set what differs
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/settings/$::env(LEVEL).tcl"}]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS)
file mkdir $results/reports

# technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $llr_master $message_master] {
  read_lef $sram/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# one corner, or several timed together; a block's views are named by corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set cell_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $platform/lib/sg13g2_stdcell_[dict get $cell_libraries $corner].lib
  foreach macro [list $llr_master $message_master] {
    read_liberty {*}$scope $sram/lib/${macro}_[dict get $sram_libraries $corner].lib
  }
  foreach lib $block_libs {
    read_liberty {*}$scope [string map [list _slow.lib _$corner.lib] $lib]
  }
}

# design
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $top
  read_sdc $::env(SDC)
} else {
  read_db $::env(DATABASE)
  # a script that writes views reads constraints of its own, without the ports' driving cells
  if {![info exists own_constraints]} {
    read_sdc $::env(SDC)
  }
  set_routing_layers -signal $routing_layers
}
source $platform/setRC.tcl
# cuts at the technology LEF's resistance, which sign-off's extraction takes, where the platform's
# estimate has a tenth of it
if {[info exists via_resistance]} {
  foreach {layer resistance} $via_resistance {
    set_layer_rc -via $layer -resistance $resistance
  }
}

# A partition's outputs reach their clamps with no cell on the way, since a buffer on the always-on
# rail would have a floating input while the decoder is off. Repair runs with these nets kept.
proc keep_block_outputs {keep} {
  if {![info exists ::isolated_block]} {
    return
  }
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $::isolated_block] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  if {$keep} {
    set_dont_touch [get_nets $nets]
    puts "repair: [llength $nets] nets from $::isolated_block to its clamps kept"
  } else {
    unset_dont_touch [get_nets $nets]
  }
}
