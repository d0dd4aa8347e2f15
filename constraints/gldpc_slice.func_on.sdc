source /opt/signoff/sdc.tcl
source constraints/gldpc_slice.clocks.tcl

# scan_en is held low in functional operation, so the scan multiplexers pass data
set_case_analysis 0 [get_ports scan_en]
# scan_mode is held low, so the resets come from the synchronizers and isolation from the sequencer
set_case_analysis 0 [get_ports scan_mode]

source constraints/gldpc_slice.ports.tcl
