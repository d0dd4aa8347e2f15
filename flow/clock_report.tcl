# clock arrival at the registers and at the SRAMs, per corner
proc arrival_mean {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc register_clock_pins {} {
  get_pins -of_objects [get_cells -filter "is_memory == 0" [all_registers -edge_triggered]] -filter "is_clock"
}

proc clock_gap {reference clock corner} {
  set pins {}
  foreach name [list $reference $clock] {
    set cells [get_cells -filter "is_memory == 0" [all_registers -clock $name -edge_triggered]]
    lappend pins [get_pins -of_objects [get_cells -filter "ref_name != gldpc_core" $cells] -filter "is_clock"]
  }
  expr {[lindex [arrival_mean [lindex $pins 0] $corner] 2] - [lindex [arrival_mean [lindex $pins 1] $corner] 2]}
}

proc macro_lead {corner} {
  global sram_clock_pins
  expr {[lindex [arrival_mean [register_clock_pins] $corner] 2] - [lindex [arrival_mean [get_pins $sram_clock_pins] $corner] 2]}
}

proc write_clock_report {file} {
  global corners sram_clock_pins
  set report [open $file w]
  puts $report [format "%-6s %-9s %6s %8s %8s %8s" corner sinks count min_ns mean_ns max_ns]
  foreach corner $corners {
    puts $report [format "%-6s %-9s %6d %8.3f %8.3f %8.3f" $corner registers {*}[arrival_mean [register_clock_pins] $corner]]
    if {[llength $sram_clock_pins] > 0} {
      puts $report [format "%-6s %-9s %6d %8.3f %8.3f %8.3f" $corner macros {*}[arrival_mean [get_pins $sram_clock_pins] $corner]]
      puts $report [format "%-6s macros lead the registers by %.3f ns" $corner [macro_lead $corner]]
    }
  }
  close $report
}

# register clock pins behind a clock gate, through the buffers and inverters of its tree
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# arrival at the registers behind each clock gate, and at the free registers
proc write_gated_report {file} {
  global corners
  set report [open $file w]
  puts $report [format "%-6s %-56s %6s %8s %8s %8s" corner group count min_ns mean_ns max_ns]
  set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  foreach corner $corners {
    array unset behind
    foreach gate $gates {
      set pins [get_pins -quiet [gated_clock_pins [[ord::get_db_block] findInst [get_full_name $gate]]]]
      if {[llength $pins] == 0} {
        continue
      }
      foreach pin $pins {
        set behind([get_full_name $pin]) 1
      }
      puts $report [format "%-6s %-56s %6d %8.3f %8.3f %8.3f" $corner [get_full_name $gate] {*}[arrival_mean $pins $corner]]
    }
    set free [lmap pin [register_clock_pins] {
      set name [get_full_name $pin]
      if {[info exists behind($name)]} continue
      set name
    }]
    puts $report [format "%-6s %-56s %6d %8.3f %8.3f %8.3f" $corner free {*}[arrival_mean [get_pins $free] $corner]]
  }
  close $report
}
