===========
Release 1.0
===========

Release 1.0 of the slice is commit 114dfe8. Run release-1 is ``make signoff``
from a clean checkout of that commit on an empty build folder at 8 threads
(30 minutes, exit 0), then ``make handoff`` and ``make check-handoff-faults``
in the same build (both exit 0).

Verdicts
========

::

  SIGNOFF PASS gldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gldpc_slice (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults
          fail drop/VDD_DEC: 2.9401 % (at most 0.4), 35.3 mV at u_core (1421.67, 916.65) [open: tool: ...]

Every own check of ``make signoff`` passed with its fault case, as in
closure-2. Every figure of both sign-off reports equals closure-2's, the
simulators' run times aside (``rtl_simulation_s``), and so do the items of
the ir, mutants, coverage, drc, lvs and size checks. Each figure of the
README's targets table and status was compared with these reports and the
own checks' output of release-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
   * - partition setup / hold slack (ns)
     - +1.0097 / +0.0727
   * - slice setup / hold slack (ns)
     - +1.0711 / +0.0560
   * - flat timing, 9 runs: worst setup / hold (ns)
     - +0.893 / +0.028
   * - partition drop VDD_DEC / VSS (%), power (mW)
     - 1.0059 / 0.98533, 175.07
   * - slice drop VSS / VDD_AON / VDD_DEC (%)
     - 0.31758 / 0.26292 / 2.9401 (tool item)
   * - strip drop with the partition's return current, VSS / VDD_AON (%)
     - 0.307 / 0.262
   * - cells: partition / strip logic
     - 45,991 / 3,809
   * - mutants, partition / slice
     - 28 of 30 and 20 of 20 / 29 of 30 and 18 of 20
   * - lines and branches (%), partition / slice
     - 99.348, 99.029 / 99.358, 98.712
   * - strip LVS (own check)
     - 68,148 devices, 5,371 nets, 188 partition nets
   * - clamp simulation
     - 11,740 checks
   * - frame time (cycles)
     - 1,183

Hand-off manifest
=================

``build/handoff/MANIFEST.txt`` of release-1 (SHA-1 ef01536662c7), file,
bytes and SHA-1. The netlists, LEF and Liberty files are byte for byte those
of closure-2; the GDS and SPEF differ only in the dates that their writers
put in.

::

  constraints/gldpc_core.func_on.sdc           1511  ea83b7778e79ffe645a7182f9531819066af5ee2
  constraints/gldpc_core.shift.sdc              907  29b3727332182770908285bf71840ca14e22d959
  constraints/gldpc_slice.clocks.tcl            681  029ed9cd90f0a0761b9bb7083f89fd50e4cebd6b
  constraints/gldpc_slice.func_off.sdc          662  3e6073a8fc7f5005cf346ec42cbbfd09f6739acd
  constraints/gldpc_slice.func_on.sdc           377  7b5c73cc4e6e31c8be195ddb37dd36a34f9c47a5
  constraints/gldpc_slice.ports.tcl            2594  dac2412804f13b5fae9ce40b21a42d76ec5a2a96
  constraints/gldpc_slice.shift.sdc            2418  46ac2a1595054ff5a3579b162cf3ada87f135799
  gldpc_core.lef                              95455  6b30a6f940eab85a42f09615830f4778f05db411
  gldpc_core.pg.v                          24526358  f1e3cb7f1e3c6f71137c6288aab77f22710ad454
  gldpc_core.v                             17590616  bc4368d6bbd186d7600057d92569c3fa423727fc
  gldpc_core_fast.lib                        586614  bdda446f969e405e977c05ac1b0edfaef3d63d99
  gldpc_core_fast.spef                     76676250  5cc48b9640733beb8e43b9d5f07ba599f207db19
  gldpc_core_slow.lib                        590813  29903596011ecaca73d95632680b877851499d21
  gldpc_core_slow.spef                     76676250  8c9c11693e3fc91ea2b404590ac17309de3b8863
  gldpc_core_typ.lib                         589494  baea2a9c6d55425cb9ee09ffb53bd785bfc16b9c
  gldpc_core_typ.spef                      76676247  d8669b02c95f3ca1dca7a1fc735ead3ac415b185
  gldpc_slice.gds                          96856948  3afaee4fedfaf6f3a5c22c1ccdbdb55b0fda23b9
  gldpc_slice.lef                            133100  62bd95ccc40feed539b1bd3e1ad9099fb03fa1f2
  gldpc_slice.pg.v                          1490178  96c26b6b6be65b196ecfbe71798008c78e8cc51c
  gldpc_slice.upf                              1998  48912c3e21cbc695efbb1efb69a964b74e438858
  gldpc_slice.v                             1072659  c08f29fc73ff3750a57041fe4b04af1d72504ecb
  gldpc_slice_fast.lib                       800439  c1109e0cb1e517f3903dbc07741a7db4286fda44
  gldpc_slice_fast.spef                     5431289  510606f1f07915d97f538088ce0e1442a434dc43
  gldpc_slice_slow.lib                       778658  59706b7e45f65c09d863d6f4b0b534b79fcfcc5e
  gldpc_slice_slow.spef                     5431289  51e9d8d202cd48c2f72401f1824f1435fc2c2a09
  gldpc_slice_typ.lib                        804862  c2e35cb75c849c1f6965d284b09f8fd23fac437a
  gldpc_slice_typ.spef                      5431286  3ad039d1753648f9a87fcf2b6cd89e7269e66bfc
  pin_order.csv                               14474  d84d8b02c6623ad10702564b3bdbfd93f7647b8c
  pin_order.rst                                2296  a8d3ee9e074cf8f6b9d75fb201e8933a651a4475

What checked each view, and what did not, is listed in the README's release
section.
