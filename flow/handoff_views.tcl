set results $::env(RESULTS)
set views $results/views
file mkdir $views
set level $::env(LEVEL)

# The constraints are written out without set_driving_cell, with the project's own sourced files
# inlined, and read only once. A second read_sdc keeps the driving cells of the first, and the
# model would then count the port's driver into every arc.
proc constraint_lines {path} {
  set source [open $path]
  set lines {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file pathtype $file] eq "relative"} {
      lappend lines {*}[constraint_lines $file]
      continue
    }
    lappend lines $line
  }
  close $source
  return $lines
}

set view_text [join [constraint_lines $::env(VIEW_SDC)] "\n"]
if {[string first set_driving_cell $view_text] >= 0} {
  error "set_driving_cell is left in the constraints of the views"
}
set view_sdc $views/${level}_views.sdc
set sdc [open $view_sdc w]
puts $sdc $view_text
close $sdc

set clock_tree_built 1
set ::env(SDC) $view_sdc
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set view $::env(VIEW)
if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  # The sign-off's parasitics of this corner, which flat timing reads too. The router's own extraction
  # made the slice's view up to 242 ps more optimistic than flat.
  read_spef $::env(SPEF)
  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
} elseif {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # a signal port is on the block's rail where it reaches the block directly, else on the level's own
  set ports [open $views/${top}_ports.tsv w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set supply $power_net
    set net [$bterm getNet]
    if {$net ne "NULL" && [info exists block_instance]} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $block_instance} {
          set supply $block_power_net
        }
      }
    }
    puts $ports "[$bterm getName]\t$supply\t$ground_net"
  }
  close $ports

  # supply shapes on the pin layer, for the landing pads that the abstract leaves out
  set scale [$block getDbUnitsPerMicron]
  set shapes [open $views/${top}_supply_shapes.tsv w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_pin_layer} {
          continue
        }
        set rectangle {}
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          lappend rectangle [expr {double($value) / $scale}]
        }
        puts $shapes "[$net getName]\t$grid_pin_layer\t[join $rectangle \t]"
      }
    }
  }
  close $shapes
} else {
  error "VIEW must be liberty or abstract, not $view"
}
