source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set final $results/final
file mkdir $final

# layout, netlist and constraints for sign-off and the level above
write_def $final/$top.def
write_verilog $final/$top.v
write_sdc $final/$top.sdc

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3 > $results/reports/final_slack.rpt
report_tns -digits 3 >> $results/reports/final_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/final_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $results/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $results/reports/final_paths.rpt
report_design_area > $results/reports/final_area.rpt
