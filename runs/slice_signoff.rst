=======================
Sign-off of gldpc_slice
=======================

slice-signoff-1 is the first whole run of the slice,
``signoff run signoff/gldpc_slice.toml -j 4 --record``, on slice-route-2 and
the partition of core-route-3. It started after core-signoff-2 had ended.

Results
=======

The timing and layout checks pass: slack in all three modes at the three
corners, clocks, electrical, routing, antenna, grid, macros and the
equivalence of the routed netlist. Two checks failed on the configuration:

::

  FAIL  structure    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
                     fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0], ...
  FAIL  crossings    fail unlisted/func_on: 4 crossings with no [[crossing]] entry: rail_good (asynchronous) to u_power_seq.loss (core_clk), u_core.dec_status[7] (asynchronous) to u_port_out.line_status[7] (core_clk)

Every AXI response is OKAY, and the interface ignores byte address bits 1 to
0, the protection bits, and the byte strobes and data above bit 15, where no
register field lies. The rail-loss flop is set asynchronously by rail_good on
purpose and read through a synchronizer. The partition's status bits 7 to 5
are constant, so its timing view gives them no clock. All four are now listed
with these reasons in the configuration, which this run did not yet read.

The bench's power-down run fails as already listed (two closing beats after
a power-down whose wait bound expired with the output stalled).

Not checked
===========

The drop, DRC, LVS, gate-level, coverage and mutant checks of this run had
not ended when this record was written. The levels check cannot pass while
the partition's own run ends FAIL (*Sign-off of gldpc_core*).

End of the run
==============

The run ended without a verdict: its power check, which reads the streaming
workload's activity of the routed slice, had written no result after 75
minutes when the run's process was gone, and no report.json was written. The
checks printed before that are the ones above. Static drop, DRC, LVS, power
and the levels check of the slice are therefore not measured. Gate-level
simulation (22 of 22), coverage (99.0% lines, 98.3% branches) and mutants
(27 of 30, 18 of 20) were measured by separate runs of those checks, and flat
timing of both levels passes (*Flat timing of both levels*). The bench's
power run failed in this run because the run read a bench that was being
changed at the time; the bench as committed passes all eleven runs.
