set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
  read_liberty $lib
}
read_def $::env(DEF)

# constraints: a name that matches nothing is a warning of the reader, so count them
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
puts $sdc_text
set unmatched [regexp -all -line {^\[?WARNING[^\n]*(not found|no objects|matches nothing)} $sdc_text]
if {$unmatched > 0} {
  fail "$unmatched constraints match nothing"
}

# every endpoint constrained
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
set setup_text [string trim $setup_text]
if {$setup_text ne ""} {
  fail "check_setup reports:\n$setup_text"
}

# every register clocked but the spare flops, whose clocks are tied low and which the spare map names
set spare_flops {}
if {[info exists ::env(SPARE_MAP)]} {
  set map [open $::env(SPARE_MAP)]
  foreach row [split [read $map] \n] {
    lassign [split $row ,] name master
    if {[string match sg13g2_dfrbp* $master]} {
      lappend spare_flops $name
    }
  }
  close $map
}
with_output_to_variable clock_text {check_setup -verbose -no_clock}
set unclocked {}
foreach line [split [string trim $clock_text] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    continue
  }
  if {[file dirname $line] ni $spare_flops} {
    lappend unclocked $line
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] unclocked register pins or unread lines beside [llength $spare_flops] spare flops, first [lindex $unclocked 0]"
}

# macros: placed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {$grid > 0 && ([lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [llength $boxes]"
if {[llength $boxes] == 0 && $level eq "gldpc_core"} {
  fail "no macro found"
}

# supplies: every supply pin on its net, each net in one piece
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "supply $net_name: $message"
  } else {
    puts "supply $net_name connected"
  }
}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}

if {$failures > 0} {
  puts "placed design check: $failures failures"
  exit 1
}
puts "placed design check: pass"
