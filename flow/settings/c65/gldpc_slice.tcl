# Release 1.5, the compact derivative: release 1.4's slice settings, with the outline and the chip's
# taps of the 65% outline (doc/floorplan.rst, section Compact derivative)
source [file join [file dirname [info script]] .. gldpc_slice.tcl]

# outline: 401 rows of 3.78 um and 5,053 sites of 0.48 um
set die_width 2425.44
set die_height 1515.78
set core_top $die_height
set target_utilization 65

# the chip's taps over the partition: VDD_DEC at y = 5H/8 (the derivative's own tap row), VSS at H/2
set partition_taps {
  VDD_DEC {0.125 0.625 0.375 0.625 0.625 0.625 0.875 0.625}
  VSS {0.1666667 0.5 0.5 0.5 0.8333333 0.5}
}

# placement: the strip's cells fill about 60% of its rows on the narrower die
set place_density 0.65

# routing: the framer inputs' hold offset is measured on this layout's trees (flow/port_hold_measure.tcl)
unset port_hold_offsets
set port_hold_measure {core_clk {llr_data* llr_valid llr_last dec_ready}}
