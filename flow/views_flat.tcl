set out $::env(OUT)
file mkdir $out

# the slice as its Liberty view under a wrapper, or both levels' netlists and parasitics
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
if {$::env(SIDE) eq "flat"} {
  read_spef $::env(SLICE_SPEF)
  read_spef -path u_core $::env(CORE_SPEF)
}

sta::redirect_string_begin
set code [catch { read_sdc $::env(SDC) } error]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  puts "result: FAIL $error"
  exit 1
}
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} {
  puts "result: FAIL [lindex $warnings 0] ([llength $warnings] warnings)"
  exit 1
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# A bound of set_max_delay also ends on pins without a check, such as a mux input that case analysis
# shuts. A view has no arc to such a pin, so those ends are listed apart and left out of the worst.
set unchecked [open $out/unchecked.tsv w]
proc worst {side args} {
  set found none
  foreach path [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[$path target_clk] eq "NULL"} {
      puts $::unchecked "[get_full_name [lindex $args end]]\t$side\t[get_full_name [$path pin]]\t[format %.4f $slack]"
      continue
    }
    if {$found eq "none" || $slack < $found} {
      set found $slack
    }
  }
  if {$found eq "none"} { return none }
  format %.4f $found
}

# worst setup and hold slack of each signal port, and the clock pins' insertion delay
set table [open $out/ports.tsv w]
set timed 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  if {$port in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    set setup [worst max -from $object]
    set hold [worst min -from $object]
  } else {
    set setup [worst max -to $object]
    set hold [worst min -to $object]
  }
  if {$setup ne "none" || $hold ne "none"} {
    incr timed
  }
  puts $table "$port\t$direction\t$setup\t$hold"
}
close $table
close $unchecked

# slew at each clock pin, which the other sessions take in place of the driving cell
set slews [open $out/clock_slews.tsv w]
foreach port $clock_ports {
  set values {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [format %.4f [get_property [get_ports $port] $property]]
  }
  puts $slews "$port\t[join $values \t]"
}
close $slews
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -format end > $out/$side.rpt
}
puts "result: PASS $timed ports timed"
