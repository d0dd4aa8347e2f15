source [file join [file dirname [info script]] setup.tcl]
set_dont_use $dont_use
set block [ord::get_db_block]
source $flow_dir/clock_report.tcl

# the clock gates' outputs, whose trees are balanced against the free registers
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL" && [$inst getName] ni $kept_cells} {
      lappend gated_nets [$gated_net getName]
    }
  }
}
puts "clock: [llength $gated_nets] gated clock nets"

# the SRAMs' tree first, then the register tree with at most eight loads a buffer
set sram_clock_pins {}
if {[llength $early_clock_masters] > 0} {
  source $flow_dir/macro_clock.tcl
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -max_skew $cts_max_skew \
    -apply_ndr none
  [$macro_root findITerm A] connect $clock_net
} else {
  estimate_parasitics -placement
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_slew $cts_max_slew -max_skew $cts_max_skew \
    -apply_ndr none
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the SRAMs hold their inputs up to 1.07 ns at the slow corner, so the register tree starts
# behind delay cells until the macros lead the registers by the margin set for it
if {[llength $sram_clock_pins] > 0} {
  set register_roots [lmap iterm [$clock_net getITerms] {
    if {[$iterm getInst] eq $macro_root} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  set lead [macro_lead slow]
  set stage 0
  while {$lead < $macro_clock_lead && $stage < $register_delay_limit} {
    incr stage
    insert_buffer -buffer_cell $register_delay_cell -load_pins [get_pins $register_roots] \
      -buffer_name register_clock_delay_$stage -net_name register_clock_delay_$stage
    detailed_placement
    estimate_parasitics -placement
    set lead [macro_lead slow]
    puts "clock: [format %.3f $lead] ns macro lead after $stage delay cells"
  }
  set_dont_touch [get_cells -quiet {macro_clock_root register_clock_delay_*}]
  read_sdc $::env(SDC)
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] [get_pins $sram_clock_pins]
}

# synchronous clocks of other ports start behind delay cells until their registers meet the main clock's
foreach {port clock} $balanced_clocks {
  # the delay cells go behind the port's own buffer, which stays at its pin
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [$block findInst ${port}_port_buffer]
  if {$port_buffer ne "NULL"} {
    set port_net [[$port_buffer findITerm X] getNet]
  }
  set gap [clock_gap $main_clock $clock slow]
  set stage 0
  while {$gap > $balance_tolerance && $stage < $register_delay_limit} {
    incr stage
    set roots [lmap iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $register_delay_cell -load_pins [get_pins $roots] \
      -buffer_name ${port}_delay_$stage -net_name ${port}_delay_$stage
    detailed_placement
    estimate_parasitics -placement
    set gap [clock_gap $main_clock $clock slow]
    puts "clock: $clock [format %.3f $gap] ns behind $main_clock after $stage delay cells"
  }
  set_dont_touch [get_cells -quiet ${port}_delay_*]
}
if {[llength $balanced_clocks] > 0} {
  read_sdc $::env(SDC)
}
write_clock_report $results/reports/clock_arrival.rpt

# setup and hold at both corners
keep_block_outputs 1
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
keep_block_outputs 0
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
write_clock_report $results/reports/clock_arrival_repaired.rpt
write_gated_report $results/reports/clock_arrival_gated.rpt
report_worst_slack -max -digits 3 > $results/reports/cts_slack.rpt
report_tns -digits 3 >> $results/reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/cts_slack.rpt
puts [open $results/reports/cts_hold_cells.rpt w] "hold cells [llength [get_cells -quiet hold*]]"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $results/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $results/reports/cts_paths.rpt
