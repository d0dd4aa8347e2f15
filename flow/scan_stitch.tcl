set block [ord::get_db_block]

# clock of a flop: back from its clock pin through buffers and gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for the scan chains"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach root [dict keys $domains] {
  if {![dict exists $scan_chains $root]} {
    error "[llength [dict get $domains $root]] scan flops on clock '$root', which has no chains"
  }
}

# location order: each chain takes a vertical stripe, north in its west half and back south in its east half
set band [expr {20 * [$block getDefUnits]}]
set report [open $results/reports/scan_chains.rpt w]
puts $report "chain clock flops first last"
dict for {root chains} $scan_chains {
  if {![dict exists $domains $root]} {
    continue
  }
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set stripe [lrange $flops [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach side {north south} part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] {
      set keyed {}
      foreach flop $part {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
      }
      set keyed [lsort -integer -index 2 $keyed]
      lappend order {*}[lsort -integer -index 1 -[expr {$side eq "north" ? "increasing" : "decreasing"}] $keyed]
    }
    set order [lmap item $order {lindex $item 0}]

    # a synchronizer's first stage may go metastable, so it never ends a chain
    foreach pattern $synchronizer_first_stage {
      if {[string match $pattern [string map {\\ {}} [[lindex $order end] getName]]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      }
    }

    set chain [lindex $chains $index]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    puts $report "$chain $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report

# constants and buffers that drove the scan outputs before
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tiehi|tielo|buf_\d+)$} [[$inst getMaster] getName]]} {
      continue
    }
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      lappend outputs $net
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
}
