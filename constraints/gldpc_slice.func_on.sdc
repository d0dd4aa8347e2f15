source /opt/signoff/sdc.tcl
source constraints/gldpc_slice.clocks.tcl

# functional mode: scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/gldpc_slice.ports.tcl
