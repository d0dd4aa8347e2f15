=====================================
Placed timing of gldpc_core
=====================================

The partition was placed with ideal clocks at the slow corner, against the
functional constraints (core_clk at 7.518 ns, 2.5 ns at the strip interface).
The stage's target is a worst slack of at least -0.376 ns.

Cause
=====

The second placement missed by 0.668 ns. All failing endpoints were recovery
checks from rst_n, which reaches all 11,800 to 13,800 flops from one pin at the
south edge after 2.5 ns of input delay. Design repair had built the reset net
into a chain of up to 27 buffers, sized only for slew and fanout:

::

  Startpoint: rst_n (input port clocked by core_clk)
  Endpoint: u_memories.u_msg_bank_6.rd_a_data[17]$_DFF_PN0_ (recovery check)
  -0.668 slack, 27 cells deep

The first placement had met the reset paths by chance and missed only at
bist_start into the loader (-0.024 ns, 20 cells deep), another input with the
same 2.5 ns budget.

Fix
===

Setup repair now runs after design repair in the placement step, before
detailed placement. It resizes the reset tree and the input cones, and with it
every input path meets.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair
     - Worst slack (ns)
     - Total negative slack (ns)
     - Worst hold slack (ns)
   * - core-place-2
     - no
     - -0.668
     - -17.410
     - -0.609
   * - core-place-3
     - yes
     - +0.982
     - 0
     - -0.609
   * - core-place-4 (new outline)
     - yes
     - +1.216
     - 0
     - -0.553
   * - core-place-4a (new outline)
     - no
     - +0.182
     - 0
     - -0.578
   * - core-place-5 (grid changes)
     - yes
     - +1.149
     - 0
     - -0.542

On core-place-5 the worst paths are still the reset's (rst_n to the BIST
controller, +1.149 ns, 20 cells deep). Between registers the worst runs from
u_datapath.ham_due, the select between the Hamming and SPC results, into the
decision registers u_datapath.added_decision (+1.184 ns, 25 cells deep), and
the macro read paths follow (from a bank's data output straight into its read
register, about +1.37 ns).

Not checked
===========

Clocks are ideal and wires are estimated from placement, so the figures are
optimistic until the clock tree is built. Hold is left to the clock tree stage
(-0.542 ns now). Reset recovery will move once the reset comes from the
strip's synchronizer instead of a port with a fixed input delay. The runs
before core-place-4 had no area report kept.
