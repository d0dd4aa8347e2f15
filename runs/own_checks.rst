=====================================
Own checks on the routed partition
=====================================

The project's own checks were run on the routed partition of run core-route-3
(``build/flow/gldpc_core/final/gldpc_core.def``, the layout that the
sign-off run core-signoff-2 judged), with
``make check-scan check-bist-netlist LEVEL=gldpc_core NETLIST=build/flow/gldpc_core/final/gldpc_core.def``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, every chain
     - pass: 8 chains of 1,474 or 1,475 flops, all 11,797 scan flops on a chain, pattern out unchanged after 1,731 shift cycles
   * - Scan check on a re-wired chain
     - fails as it must
   * - Memory BIST on the netlist
     - pass: all sixteen flags clear after 20,492 cycles
   * - BIST with a faulty message bank 5 and LLR bank 2
     - flags 2000 and 0004, exactly the faulty macro
   * - BIST bench with an unexpected faulty macro
     - fails as it must, on bist_fail 0200

The simulations use the kit's cell models without delays. The slice-level
runs of these checks, the four-state reset check on the stitched slice and
the flat timing check are recorded with the slice's sign-off run.

Routed slice
============

On the routed slice of run slice-route-2 with the routed partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset check, netlist
     - pass: every control output known for 400 clk cycles after the shortest resets (scan_out now gated by scan_mode)
   * - Four-state reset check with one reset removed
     - fails as it must (llr_ready unknown from clk cycle 17)
   * - Scan trace, slice (first form)
     - failed: chain 0 ended after the partition's last flop of the chain, where it leaves through the clamp (nor2b) and the scan_mode gate (and2); the trace crossed only one gate to the scan output
   * - Scan shift, slice, after the trace allows two gates at the slice
     - pass: 10 chains (8 of 1,474 or 1,475 flops through the partition, 1,059 and 64 in the strip), all 12,920 scan flops on a chain, pattern out unchanged after 1,731 shift cycles
   * - Scan check on a re-wired strip chain
     - fails as it must, in the trace and in the shift (chain 8)
   * - Gate-level simulation of the slice, ``signoff run --only gatesim``
     - 22 of 22 runs pass, synthesized and final netlist, three random starts and all ones
