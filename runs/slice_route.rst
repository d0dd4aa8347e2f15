=========================
Layout of gldpc_slice
=========================

The slice places the routed partition (its LEF and per-corner Liberty views
from core-route-3) at (0, 83.16) um and builds, routes and fills the
always-on strip around it. The timing and layout checks of sign-off were run
on their own (``--only slack,electrical,clocks,routing,antenna,grid,macros,sdc``)
before the whole run.

Cause
=====

The first routed slice (slice-route-1) failed four of these checks:

::

  FAIL  electrical   27 of 28 items passed, 19 s
        fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
  FAIL  slack        63 of 66 items passed, 19 s
        fail output_hold/shift/slow_1p08V_125C: -1.1354 ns (at least 0), u_axi_regs.s_axi_wready$_DFF_PN0_/Q to s_axi_wready; 38 of 130 endpoints miss
  FAIL  clocks       20 of 21 items passed, 38 s
        fail port_skew/shift/slow_1p08V_125C/shift: 1.6283 ns (at most 1.2), u_axi_regs.s_axi_rdata[20]$_DFFE_PN0P_/CLK at 0.9086, mean 2.537
  FAIL  sdc          29 of 30 items passed, 39 s
        fail read/func_off: constraints/gldpc_slice.func_off.sdc:9: pin 'u_isolation_driver/X' not found

The tree builder balances the core clock's strip registers to the
partition's insertion delay (about 2.2 ns at the slow corner), but builds the
AXI clock's tree on its own, so its 64 registers were clocked about 1.6 ns
before the mean. In shift mode both clock ports carry the one shift clock,
and the AXI outputs then miss hold against the mean arrival that the port
budgets follow. Placement repair had removed the instantiated isolation
driver that the func_off constraints name, and the port buffering left out
the scan outputs, which the functional mode holds at zero behind their
scan_mode gate.

Fix
===

The AXI tree now starts behind delay cells (sg13g2_dlygate4sd1_1) until its
registers' mean arrival is within 0.10 ns of the core clock's at the slow
corner. slice-route-2 needed twelve of them. The count follows the
partition's insertion delay, and the final layout of release-1 has fourteen
(``axi_aclk_delay_1`` to ``axi_aclk_delay_14``, 0.026 ns behind the core
clock). Its 23 other cells of that type were added by hold repair and port
buffering. The isolation driver and the decoder clock gate are kept as
instantiated, and every output port whose driver is not a buffer gets one.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack (ns)
     - Hold slack (ns)
     - AXI registers after the mean, slow (ns)
     - Checks failed
   * - slice-route-1
     - 0.801
     - -1.135
     - -1.628
     - electrical, slack, clocks, sdc
   * - slice-route-2
     - 0.944
     - 0.042
     - +0.017
     - none

The AXI figure is sign-off's port skew for slice-route-1 and the flow's own
estimate after the delay cells for slice-route-2, where sign-off's clocks
check passes. The strip's clock tree is deep (5 to 20 levels), because its registers wait
for the partition's own tree. The partition's clock pin is reached at
1.00 ns and the strip's registers at 3.21 ns on average at the slow corner.

A net at the partition's signal pins gets an antenna diode beside the
partition's input pin, or beside each gate that the partition's output drives.
Of the 197 pins, ten outputs (dec_status[15:8], sts_frame_done and
sts_converged) drive no gate in the strip, so the final layout of release-1
holds 187 of these diodes, and one more (``ANTENNA_1``) from the router's own
antenna repair. The router then finds no antenna fault, but the partition's abstract
has no antenna values, so the stricter antenna deck that looks through it was
not run.

Not checked
===========

The slice is timed with the partition's Liberty views, not flat. Its
whole sign-off run is recorded in *Sign-off of gldpc_slice*.
