=======================================
Third power grid of the partition
=======================================

core-signoff-2 measured a static drop of 1.25% on VDD_DEC and 1.21% on VSS
against the partition's share of 1.2%, both at the south edge below the
spine, the point farthest from the taps. Current reaches it along the
TopMetal1 straps (north-south) from the taps at y = 3H/4 (VDD_DEC) and H/2
(VSS), and along the Metal5 straps (east-west) from the tap columns, so both
layers' widths count. Four grids were routed through the committed flow,
each from the same netlist and placement settings, and their drop was
estimated with the router's own grid analysis fed at the same feed points
and with the switching activity of core-signoff-2's workload run.

The router's analysis reads higher than sign-off's: on the grid of
core-signoff-2 it gave 1.48% and 1.56%, where sign-off measured 1.25% and
1.21%. The estimates below scale each figure by that ratio (0.845 for
VDD_DEC, 0.776 for VSS). They are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal5 (um)
     - TopMetal1 (um)
     - Router's drop VDD_DEC / VSS (%)
     - Estimate VDD_DEC / VSS (%)
     - Route
   * - core-grid-K
     - 4.40
     - 3.60
     - 1.36 / 1.43
     - 1.15 / 1.11
     - clean, 324 edges over the reduced capacity
   * - core-grid-L
     - 4.40
     - 5.40
     - 1.06 / 1.28
     - 0.90 / 0.99
     - 30 TopVia1 cut faults on the ground strap at x = 723, 1.6 um east of
       the west message banks, where the rows start inside the strap
   * - core-grid-L2
     - 4.40
     - 5.40, moved 0.9 um east
     - 1.09 / 1.37
     - 0.92 / 1.06
     - clean, but 1,370 edges over the reduced capacity: the wider via
       stacks from the rails take Metal2 to Metal4 tracks
   * - core-grid-M
     - 4.40
     - 4.50, west edges kept
     - 1.19 / 1.33
     - 1.01 / 1.03
     - clean, 335 edges over the reduced capacity

core-grid-M is adopted. Rebuilt by the committed flow (the same DEF as
core-grid-M), ``signoff run signoff/gldpc_core.toml --only power,ir``
(core-ir-3) measured 175.1 mW and a static drop of 1.01% on VDD_DEC and 0.99%
on VSS, within the share of 1.2%; the estimate was 1.01% and 1.03%. The two
pending rows for the drop are removed. The whole sign-off of the rebuilt
partition is in *Sign-off of gldpc_core*.
