# the partition's abstract has no antenna values, so every net that crosses its edge gets a diode:
# beside each of its input pins, and beside each gate that it drives
set dbu [$block getDefUnits]
set diode [[ord::get_db] findMaster $antenna_cell]
set partition [$block findInst $block_instance]
set added 0

proc add_diode {net x y} {
  global block diode added
  set inst [odb::dbInst_create $block $diode "block_antenna_$added"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr added
}

foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [$iterm getAvgXY] found x y
    add_diode $net $x [expr {$y - round($antenna_offset * $dbu)}]
  } elseif {[$iterm getIoType] eq "OUTPUT"} {
    foreach load [$net getITerms] {
      if {[$load getInst] ne $partition && [$load getIoType] eq "INPUT"} {
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "antennas: $added diodes at the partition's nets"
global_connect
detailed_placement
