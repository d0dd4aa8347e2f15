===========================
Flat timing of both levels
===========================

``make check-flat`` read the routed netlists and the extracted parasitics
that the sign-off runs wrote (core-signoff-2 for the partition, the first
slice run for the top), linked gldpc_slice with the partition's netlist in
place of its views, and timed every mode at every corner with propagated
clocks. Slack in ns:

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
     - 0.707
     - 0.150
     - 0.707 / 0.498
     - 1.515 / 0.862
   * - func_on
     - typical
     - 2.002
     - 0.069
     - 2.008 / 0.227
     - 3.808 / 0.489
   * - func_on
     - fast
     - 2.625
     - 0.009
     - 2.758 / 0.072
     - 5.104 / 0.288
   * - func_off
     - slow, typical, fast
     - 0.886, 2.002, 2.625
     - 0.150, 0.069, 0.009
     - stopped (25,475 partition endpoints)
     - stopped
   * - shift
     - slow, typical, fast
     - 24.804, 26.356, 27.220
     - 0.150, 0.069, 0.009
     - 25.615 / 0.498 at slow
     - 26.562 / 0.759 at slow

Every run passes, with no unconstrained endpoint and no unannotated net.
The smallest margin is 9 ps of hold at the fast corner inside the strip.
An earlier run on development parasitics had shown a 7 ps hold miss across
the boundary and hold misses of up to 1.56 ns on the AXI-side ports in shift
mode; the shift mode has since had a clock per clock port, and the routed
slice met both. The slice's netlist predates the removal of ten unloaded
clamp gates (commit 9c1ea68), which changes no path that is timed.
