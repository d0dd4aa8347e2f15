source [file join [file dirname [info script]] settings/$::env(LEVEL).tcl]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(IR_INPUTS)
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
