source /opt/signoff/sdc.tcl
source constraints/gldpc_slice.clocks.tcl

# scan_en is held low in functional operation, so the scan multiplexers pass data
set_case_analysis 0 [get_ports scan_en]
# scan_mode is held low, so the resets come from the synchronizers and isolation from the sequencer
set_case_analysis 0 [get_ports scan_mode]
# the decoder is off: the isolation enable is held high, so every clamp drives its written value
set_case_analysis 1 [get_pins u_isolation_driver/X]
# the decoder clock gate is held closed while the decoder rail is off
set_case_analysis 0 [get_pins {u_decoder_clock_gate.u_cell/GATE}]

source constraints/gldpc_slice.ports.tcl
