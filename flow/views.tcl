set own_constraints 1
source [file join [file dirname [info script]] setup.tcl]
set views $results/views
file mkdir $views

# the constraints without set_driving_cell, because the model would count the port's driver into every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set view_sdc $views/${top}_views.sdc
set sdc [open $view_sdc w]
puts $sdc [join $lines "\n"]
close $sdc

set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set corner [lindex $corners 0]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
