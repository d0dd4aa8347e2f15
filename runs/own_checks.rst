=====================================
Own checks on the routed layouts
=====================================

The latest run of every own check is that of closure-2, ``make signoff``
from a clean checkout of commit ecdc4b8, on the final layouts of both levels
(*Sign-off of gldpc_slice*, closure-2). All pass there, with their fault
cases: the strip's drop with the partition's return current (VSS 0.307%,
VDD_AON 0.262%), the strip's LVS (68,148 devices, 5,371 nets, 188 partition
nets), the UPF check, the two mutant proofs, every shape inside its die, flat
timing (9 of 9), scan shift (8 and 10 chains of up to 1,475 flops, 1,731
shift cycles), BIST on both final netlists (3 cases each), the four-state
reset check and the clamp simulation (11,740 checks). The stricter antenna
deck of the sign-off notes found no marker on the same slice layout in
18 minutes (antenna-strict-1). The rest of this record is from the earlier
layouts.

The project's own checks were run on the routed layouts that core-signoff-3
and slice-signoff-2 judged (``build/flow/gldpc_core/final/gldpc_core.def`` and
``build/flow/gldpc_slice/final/gldpc_slice.def``, with the third partition
grid), with the commands of ``make signoff``:

::

  make check-scan check-bist-netlist LEVEL=gldpc_core NETLIST=build/flow/gldpc_core/final/gldpc_core.def
  make check-scan check-bist-netlist LEVEL=gldpc_slice NETLIST=build/flow/gldpc_slice/final/gldpc_slice.def \
    PARTITION_NETLIST=build/flow/gldpc_core/final/gldpc_core.def
  make check-reset4 LEVEL=gldpc_slice NETLIST=build/flow/gldpc_slice/final/gldpc_slice.def \
    PARTITION_NETLIST=build/flow/gldpc_core/final/gldpc_core.def
  tests/clamp/run_clamp.sh
  make check-gldpc_core check-gldpc_slice

The simulations use the kit's cell models without delays.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition
     - pass: 8 chains of 1,474 or 1,475 flops, all 11,797 scan flops on a chain, pattern out unchanged after 1,731 shift cycles
   * - Scan check on a re-wired partition chain
     - fails as it must, in the trace and in the shift (chain 0)
   * - Scan shift, slice
     - pass: 10 chains (8 through the partition, 1,059 and 64 flops in the strip), all 12,920 scan flops on a chain, pattern out unchanged after 1,731 shift cycles
   * - Scan check on a re-wired strip chain
     - fails as it must, in the trace and in the shift (chain 8)
   * - Memory BIST on the netlist, partition and slice
     - pass: all sixteen flags clear
   * - BIST with a faulty message bank 5 and LLR bank 2, both levels
     - flags 2000 and 0004, exactly the faulty macro
   * - Four-state reset check, RTL and slice netlist
     - pass: every control output known for 400 clk cycles after the shortest resets
   * - Four-state reset check with one reset removed
     - fails as it must (llr_ready unknown from clk cycle 17)
   * - Clamp simulation with the partition's outputs unknown
     - pass: 11,740 checks, 708 with isolation on, 9 frames sent, 2 aborted
   * - Floorplan and pin checks of both levels
     - pass

Slice scan trace
================

On the routed slice of slice-route-2 the trace of chain 0 first stopped after
the partition's last flop of the chain. There the chain leaves through the
isolation clamp (``sg13g2_nor2b_1``) and the scan_mode gate
(``sg13g2_and2_1``) in series, and the trace crossed one gate only on its way
to the scan output. It now allows two gates at the slice and one in the
partition, and all ten chains pass; the re-wired strip chain still fails.

The slice's scan, BIST and reset checks read the partition's pins from an
abstract of an early placement, which no rule builds any more. They now read
the routed partition's LEF view.
