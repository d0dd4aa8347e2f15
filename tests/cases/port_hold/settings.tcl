# the level's own settings, measured in place of any typed offsets
source $::env(CASE_SETTINGS)
unset -nocomplain port_hold_offsets
set port_hold_measure {core_clk {llr_data* llr_valid llr_last dec_ready}}
