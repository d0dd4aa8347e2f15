source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $::env(UPF_OUT)
file mkdir $out

# power intent into the database, and back out as the database holds it
read_upf -file $::env(UPF)
write_upf $out/database.upf

# The database keeps no element list of an isolation strategy that a script can read, so the
# written file is run in a child interpreter that records only the commands read below.
set reader [interp create -safe]
$reader eval {
  set records {}
  proc create_power_domain {name args} {
    lappend ::records [list domain $name $args]
  }
  proc set_isolation {name args} {
    lappend ::records [list isolation $name $args]
  }
  proc set_domain_supply_net {name args} {
    lappend ::records [list supply $name $args]
  }
  proc unknown {args} {}
}
set source [open $out/database.upf]
$reader eval [read $source]
close $source
set records [$reader eval {set records}]
interp delete $reader

set facts [open $out/facts.tsv w]
foreach record $records {
  lassign $record kind name options
  set fields [dict create -elements {} -exclude_elements {} -include_scope 0 -domain {} -applies_to {} \
    -clamp_value {} -isolation_signal {} -isolation_sense {} -location {} -no_isolation 0 \
    -isolation_power_net {} -isolation_ground_net {} -primary_power_net {} -primary_ground_net {}]
  for {set index 0} {$index < [llength $options]} {incr index} {
    set option [lindex $options $index]
    if {$option in {-no_isolation -include_scope}} {
      dict set fields $option 1
    } elseif {[dict exists $fields $option]} {
      incr index
      dict set fields $option [lindex $options $index]
    } else {
      error "$kind $name: option $option is not read"
    }
  }
  set elements [join [dict get $fields -elements] " "]
  switch $kind {
    domain {
      set columns [list $elements [join [dict get $fields -exclude_elements] " "] [dict get $fields -include_scope]]
    }
    supply {
      set columns [list [dict get $fields -primary_power_net] [dict get $fields -primary_ground_net]]
    }
    isolation {
      set columns {}
      foreach option {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location -no_isolation \
        -isolation_power_net -isolation_ground_net} {
        lappend columns [join [dict get $fields $option] " "]
      }
      lappend columns $elements
    }
  }
  puts $facts "$kind\t$name\t[join $columns \t]"
}

# domains as the database holds them
foreach domain [$block getPowerDomains] {
  puts $facts "database_domain\t[$domain getName]\t[join [$domain getElements] " "]"
}

# The loads of a net, followed through every cell of one input and one output (buffers,
# inverters, delay cells), each written with the net that such a cell drives.
proc write_fanout {facts kind root} {
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      puts $facts "${kind}_port\t[$net getName]\t[$bterm getName]"
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach other [[$load getInst] getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$other getIoType] {
          INPUT {lappend inputs $other}
          OUTPUT {lappend outputs $other}
        }
      }
      set out_net ""
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        set out_net [[[lindex $outputs 0] getNet] getName]
        lappend nets [[lindex $outputs 0] getNet]
      }
      set inst [$load getInst]
      puts $facts "${kind}_pin\t[$net getName]\t[$inst getName]\t[[$load getMTerm] getName]\t[[$inst getMaster] getName]\t$out_net"
    }
  }
}

# instances, and the pins of each block with the fanout of its outputs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $facts "instance\t[$inst getName]\t[$master getName]\t[$master getType]"
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $facts "block_pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$net_name"
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      write_fanout $facts load $net
    }
  }
}

# the fanout of every isolation signal
set signals {}
foreach record $records {
  lassign $record kind name options
  set position [lsearch -exact $options -isolation_signal]
  if {$position < 0} {
    continue
  }
  set signal [lindex $options [expr {$position + 1}]]
  if {[dict exists $signals $signal]} {
    continue
  }
  dict set signals $signal 1
  set iterm [$block findITerm $signal]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts $facts "signal\t$signal\t"
    continue
  }
  puts $facts "signal\t$signal\t[[$iterm getNet] getName]"
  write_fanout $facts signal [$iterm getNet]
}

set functions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $functions $master]} {
    continue
  }
  dict set functions $master 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [get_lib_pins -quiet */$master/[$mterm getName]]
    if {[llength $pins] == 0} {
      continue
    }
    set function [sta::get_property [lindex $pins 0] function]
    if {$function ne ""} {
      puts $facts "function\t$master\t[$mterm getName]\t$function"
    }
  }
}
close $facts
puts "wrote $out/facts.tsv: [llength $records] domains and strategies"
