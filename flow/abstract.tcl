source [file join [file dirname [info script]] setup.tcl]

# views for the level above, from the placed block with ideal clocks
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$top.lef
write_timing_model -library_name ${top}_slow $results/$top.lib
