# area and slack
estimate_parasitics -placement
report_design_area > $results/reports/place_area.rpt
report_worst_slack -max -digits 3 > $results/reports/place_slack.rpt
report_tns -digits 3 >> $results/reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $results/reports/place_paths.rpt

# worst paths with their logic depth, over all endpoints and between registers alone
proc write_worst {file paths} {
  set summary [open $file w]
  puts $summary "slack_ns depth start end"
  foreach path_end $paths {
    set depth -1
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    puts $summary [format "%.3f %d %s %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $summary
}
write_worst $results/reports/place_worst.rpt \
  [find_timing_paths -path_delay max -group_path_count 40 -unique_paths_to_endpoint -sort_by_slack]
write_worst $results/reports/place_worst_registers.rpt \
  [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -group_path_count 40 -unique_paths_to_endpoint -sort_by_slack]
