# Parasitics of the loaded layout as sign-off times the fast corner: the kit's nominal extraction
# with 12% less capacitance (its minimum set), on the routed wires or, before routing, on a global route.
# Several corners in one session mix the clock latencies, so only the fast corner may be loaded.
if {$corners ne "fast" || [llength [sta::scenes]] != 1} {
  error "fast parasitics: the session holds the corners {$corners}; load the fast corner alone"
}
set fast_capacitance_scale 0.88

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  # The platform's RC file sets the cut layers' resistance in the database to its estimate
  # (2 mOhm a via), and extraction reads it from there. Put back the LEF's own values first.
  set channel [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  foreach line [split [read $channel] "\n"] {
    set line [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $channel

  # the extraction is written out and read back with its capacitance unit scaled
  set spef $results/fast_parasitics.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $fast_capacitance_scale PF\n" text] != 1} {
    error "fast parasitics: $spef has no capacitance unit of 1 PF to scale"
  }
  set channel [open $spef.scaled w]
  puts -nonewline $channel $text
  close $channel
  unset text
  read_spef $spef.scaled
  file delete $spef $spef.scaled
  puts "fast parasitics: extracted, capacitance scaled by $fast_capacitance_scale"
} else {
  # the platform's wire values again, with the capacitance scaled, then the estimate on a global route
  foreach command {set_layer_rc set_wire_rc} {
    rename $command platform_$command
    proc $command {args} [format {
      set at [lsearch -exact $args -capacitance]
      if {$at >= 0} {
        lset args $at+1 [expr {$::fast_capacitance_scale * [lindex $args $at+1]}]
      }
      platform_%s {*}$args
    } $command]
  }
  source $platform/setRC.tcl
  foreach command {set_layer_rc set_wire_rc} {
    rename $command {}
    rename platform_$command $command
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  puts "fast parasitics: estimated on a global route, capacitance scaled by $fast_capacitance_scale"
}
