source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : [file join [file dirname [info script]] settings/$::env(LEVEL).tcl]}]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $::env(IR_INPUTS)

# The partition's ground current is given to current sinks, instances of a one-pin cell of this
# session alone. Its LEF is read before the layout, so that the timer knows the cell.
if {[info exists partition_power]} {
  set sink_lef $results/partition_return.lef
  set file [open $sink_lef w]
  puts $file "VERSION 5.8 ;\nMACRO partition_return\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 1 BY 1 ;"
  puts $file "  PIN $ground_net\n    DIRECTION INOUT ;\n    USE GROUND ;\n    PORT\n      LAYER $grid_pin_layer ;"
  puts $file "        RECT 0 0 1 1 ;\n    END\n  END $ground_net\nEND partition_return\nEND LIBRARY"
  close $file
  read_lef $sink_lef
  set sink_master [[ord::get_db] findMaster partition_return]
  set sink_layer [[ord::get_db_tech] findLayer $grid_pin_layer]
  set sink_size [$sink_master getWidth]
}

read_def $::env(DEF)
set block [ord::get_db_block]

# the power table names instances without the netlist's escapes
set watts [dict create {*}[join $powers]]
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr matched
  }
}
puts "powers: $matched of [llength [$block getInsts]] instances, [dict size $watts] in the table"

# The partition's ground current returns where the strip's straps end on the partition's ground pins, so
# each strap end gets a sink of an equal share on its last micron, and the taps' landing pads get none.
# Note that the solver joins every pin shape of an instance at one node, so the partition's pins carry
# current between the strap ends and the landing pads without resistance.
if {[info exists partition_power]} {
  set partition [$block findInst $block_instance]
  if {$partition eq "NULL" || [$partition getOrient] ne "R0"} {
    error "return: no partition $block_instance placed R0"
  }
  lassign [$partition getLocation] partition_x partition_y
  set ground [$block findNet $ground_net]
  set pins {}
  foreach mpin [[[$partition getMaster] findMTerm $ground_net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $sink_layer} {
        lappend pins [list [expr {[$box xMin] + $partition_x}] [expr {[$box yMin] + $partition_y}] \
          [expr {[$box xMax] + $partition_x}] [expr {[$box yMax] + $partition_y}]]
      }
    }
  }

  # strap ends on a pin's edge, one per strap
  set joins {}
  set pads 0
  foreach wire [$ground getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $sink_layer} {
        continue
      }
      set touches {}
      set overlaps 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set left [expr {max($x0, [$box xMin])}]
        set right [expr {min($x1, [$box xMax])}]
        set bottom [expr {max($y0, [$box yMin])}]
        set top [expr {min($y1, [$box yMax])}]
        if {$left < $right && $bottom < $top} {
          set overlaps 1
        } elseif {$left < $right && $bottom == $top} {
          lappend touches [list [expr {($left + $right) / 2}] $bottom [expr {[$box yMax] == $bottom ? -1 : 1}]]
        }
      }
      if {$overlaps} {
        incr pads
      } elseif {[llength $touches] > 0} {
        lappend joins [lindex $touches 0]
      }
    }
  }
  if {[llength $joins] == 0} {
    error "return: no strap of $ground_net ends on a pin of $block_instance"
  }

  set share [expr {$partition_power / [llength $joins]}]
  set index 0
  foreach join $joins {
    lassign $join x y side
    set sink [odb::dbInst_create $block $sink_master partition_return_$index]
    $sink setLocation [expr {$x - $sink_size / 2}] [expr {$side < 0 ? $y - $sink_size : $y}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $ground_net] connect $ground
    set_pdnsim_inst_power -inst [$sink getName] -power $share
    incr index
  }
  puts [format "returned %s %.2f mW at %d strap ends of %s, %d landing pads left out" $ground_net \
    [expr {1000.0 * $partition_power}] [llength $joins] $block_instance $pads]
}

foreach net [lsort [array names sources]] {
  # the level's supply pins are straps of the grid; the solver leaves pin shapes out of its mesh
  set strap_wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $strap_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
  }

  set voltage [expr {[[$block findNet $net] getSigType] eq "GROUND" ? 0.0 : $supply_voltage}]
  set vsrc $results/ir_strip_$net.vsrc
  set file [open $vsrc w]
  foreach point $sources($net) {
    puts $file "[lindex $point 0], [lindex $point 1], $tap_size, $voltage"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $results/ir_strip_$net.csv

  # worst pin of the net
  set worst 0.0
  set where none
  set file [open $results/ir_strip_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y pin_voltage
    set drop [expr {abs($pin_voltage - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $file
  puts "drop $net [format %.4f [expr {100.0 * $worst / $supply_voltage}]] % at $where"
}
