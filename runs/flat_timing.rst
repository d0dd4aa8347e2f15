===========================
Flat timing of both levels
===========================

``make check-flat`` read the routed netlists and the extracted parasitics
that the sign-off runs wrote (core-signoff-3 for the partition, slice-signoff-2
for the top), linked gldpc_slice with the partition's netlist in place of its
views, and timed every mode at every corner with propagated clocks. This is
run flat-3, on the layouts with the third partition grid. Slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Into u_core (setup / hold)
     - Out of u_core (setup / hold)
   * - func_on
     - slow
     - 0.893
     - 0.158
     - 0.980 / 0.456
     - 1.432 / 1.086
   * - func_on
     - typical
     - 2.127
     - 0.067
     - 2.211 / 0.188
     - 3.708 / 0.643
   * - func_on
     - fast
     - 2.699
     - 0.011
     - 2.879 / 0.062
     - 5.023 / 0.384
   * - func_off
     - slow, typical, fast
     - 1.074, 2.127, 2.699
     - 0.158, 0.067, 0.011
     - stopped (25,475 partition endpoints)
     - stopped
   * - shift
     - slow, typical, fast
     - 24.806, 26.341, 27.209
     - 0.158, 0.067, 0.011
     - 25.888 / 0.456 at slow
     - 26.463 / 0.850 at slow

Every run passes, with no unconstrained endpoint and no unannotated net.
The smallest margin is 11 ps of hold at the fast corner inside the strip.
The run before, on the outputs of core-signoff-2 and slice-signoff-1, gave
setup +0.707 ns and hold +0.009 ns. An earlier run on development
parasitics had shown a 7 ps hold miss across the boundary and hold misses of
up to 1.56 ns on the AXI-side ports in shift mode; the shift mode has since
had a clock per clock port, and the routed slice met both.
