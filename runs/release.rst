========
Releases
========

Release 1.5
===========

Release 1.5 is commit 37e0d68, the compact derivative of the 150 MHz grade:
the same RTL, bench, constraints, UPF, modes, registers, pin names and pin
order as release 1.4, laid out on a die of 2425.44 x 1515.78 um sized for
65% starting utilization (*Compact derivative of the 150 MHz slice
(release 1.5)*). Run release-10 is ``make THREADS=8 signoff-c65`` from a
clean checkout of that commit on an empty build folder: one uninterrupted
run, exit 0 in 79 min 13 s. In the same build, in this order:

* ``make THREADS=8 handoff-c65`` (``make GRADE=c65 handoff
  check-handoff-faults``): exit 0 in 4 min 46 s, the views in
  ``build/c65/handoff``;
* ``make THREADS=8 final-core views-core final-slice check-release-layout
  check-release-layout-fault``: release 1.4's layout built at the head,
  final DEF and GDS of both levels byte-equal to release-9's sums
  (``runs/release-9.sha1``), and the fault case fails; exit 0 in 1 min 55 s;
* ``make GRADE=c65 slice-picture image-core``: the pictures, 13 s;
* ``make GRADE=c65 THREADS=8 density-slice density-slice-fault``: exit 0 in
  10 min 31 s. The kit's density rules are measured, not met: Metal2 18.39%
  over the die and 11.16% in its lowest window, and fill must bring up
  Metal1 to Metal5, TopMetal1 and TopMetal2.

The disk held 109 GB free before the run and 96 GB after it. The final
layouts are byte for byte those of the record runs' build (partition DEF
727cb3ff, slice DEF 1dd43649, slice GDS ecf4cc0f). ``make GRADE=c65
check-drc-slice`` ran on that build's slice GDS at 3 threads (run
drc-c65-1): 0 markers, no filler shapes, the kit's 16 off-grid markers
inside RM_IHPSG13_1P_BLDRV listed and not counted, in 28 min 41 s;
``make GRADE=c65 check-drc-fault`` fails on its faults. The kit's extra
DRC rules were not run in the partition (its configuration leaves them out
over 10,000 cells).

Before release-10, a first start of the same run on commit abfde57 was
stopped by hand in its partition layout, when ``make GRADE=c65 handoff`` on
the record runs' build had shown two faults of the hand-off rules: the
footprint check's command had taken the name of the hand-off's footprint
target, and the hand-off held the derivative's LEF to release 1.4's pin
order document. Commits 2c65458 and 37e0d68 fix both.

Verdicts
--------

::

  SIGNOFF PASS gldpc_core_c65: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF OPEN gldpc_slice_c65 (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults
          fail drop/VDD_DEC: 1.409 % (at most 0.4), 16.9 mV at u_core (1232.67, 799.47) [open: tool: ...]
  SIGNOFF PASS gldpc_slice_flat_c65-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF PARTIAL gldpc_slice_flat_c65-streaming (not signed off): 5 passed (bench, placement, power, ir, goals), 97.817 mW

Each run's record item passed against the rows of core-c65-rec-1,
slice-c65-rec-1 and flat-c65-rec-1 (18, 19 and 19 items).

.. list-table:: Main figures against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4 (release-9)
     - Release 1.5 (release-10)
   * - Die
     - 2800.32 x 1750.14 um, 48.60% at the floorplan
     - 2425.44 x 1515.78 um, 64.85% at the floorplan (partition 66.99%)
   * - Flat setup at slow, hold at fast
     - +0.586, +0.0167 ns
     - +0.400, +0.0467 ns (goals +0.334 and +0.015)
   * - Partition setup, hold
     - +0.586, +0.0514 ns
     - +0.577, +0.0516 ns
   * - Slice setup, hold with the partition's views
     - +0.666, +0.061 ns
     - +0.396, +0.055 ns
   * - Flat power, decoder's peak (goal 171.9 mW)
     - 158.71 mW; 140.73 mW at 133 MHz
     - 156.04 mW; 138.36 mW at 133 MHz
   * - Flat power, strip's peak (goal 125.6 mW)
     - 99.72 mW
     - 97.82 mW
   * - Energy per frame (goal 1.30 uJ)
     - 1.252 uJ
     - 1.2305 uJ
   * - Frame, eight iterations (bound 1,212 cycles)
     - 1,183 cycles
     - 1,183 cycles
   * - Flat drop VDD_DEC, VSS, VDD_AON
     - 0.809%, 0.724%, 0.283%
     - 0.668%, 0.695%, 0.238%
   * - Partition drop VDD_DEC, VSS
     - 0.809%, 0.876%
     - 0.668%, 0.866%
   * - Slice drop VDD_DEC (tool row)
     - 2.5094%
     - 1.409%
   * - Logic cells flat, partition, strip
     - 48,894, 45,040, 3,854
     - 48,894, 45,040, 3,854
   * - Mutants, partition at --release
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Mutants, flat at --release
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, flat lines and branches
     - 99.41%, 98.64%
     - 99.41%, 98.64%

Own checks
----------

Every own check of the derivative's recipe passed in release-10, and each
fault case failed as it should: the flattened XOR of the flat GDS against
the merged hand-off GDS (29 layers and labels equal), the strip's drop (VSS
0.276%, VDD_AON 0.283%, limit 0.4%), the strip's LVS (68,294 devices and
5,462 nets matched), the UPF, the mutant proofs (3 of 3) and mutant tests
(10 of 10, and the datapath unit bench's set), every shape inside its die,
the spare maps (306 spares in the partition, 34 in the strip), the
project's flat timing (9 of 9; setup +0.402 ns, hold +0.052 ns) and its
comparison with the sign-off runs, the power at 133 MHz (138.36 mW), scan
shift and memory BIST on the final netlists of both levels, the four-state
reset check, the clamp simulation (11,740 checks, 708 with isolation on),
the framer-input hold measurement's fault cases (measured offset 0.0755 ns)
and the floorplan checks: partition 66.99% at the floorplan (64% to 68%)
and 69.42% at placement, slice 64.85% at the floorplan (64% to 66%) and
67.33% at placement.

``make handoff-c65`` passed with every fault case: the standalone SDC (15
of 15 runs equal the sign-off within 2 ps), the views against flat timing
(34 port checks each, worst single port 7.0 ps without and 5.0 ps with the
SDC's driving cell on the clock pins, both at s_axi_awaddr[7], limit 10
ps), the LEF, Liberty, netlist, SPEF, UPF, pin order and spare-map checks,
and the footprint check (281 signal pins with release 1.4's shapes and
order, each at its planned place 187.20 um west, 3 supply pins under the 14
taps of the derivative; a pin moved by one track, two pins swapped, a
supply shape taken away at a tap and the die grown by one site each fail).

Hand-off manifest
-----------------

``build/c65/handoff/MANIFEST.txt`` of release-10 (SHA-1 4082e0b6742d), file,
bytes and SHA-1. The cells keep the names gldpc_slice and gldpc_core; the
folder, this manifest and the LEF's SIZE keep them apart from release 1.4's
(*GLDPC slice: integration notes*, section *Release 1.5, the compact
derivative*).

::

  constraints/gldpc_core.func_on.fast.sdc          2425  426741be69bfd2e75f4a0f5389dbf33376f0f17a
  constraints/gldpc_core.func_on.slow.sdc          2449  714ad8b285c785f4bfc5aef1b3941f8d4d3232b4
  constraints/gldpc_core.func_on.typ.sdc           2408  d1f5b3e96210eb2e9202aff1ef0b3e0fae6a549a
  constraints/gldpc_core.shift.fast.sdc            1450  cf53ed95c667508829d69463b3783f3fb6597668
  constraints/gldpc_core.shift.slow.sdc            1462  d41aaf12846b199db00aa7d767d1d76b7dc6134c
  constraints/gldpc_core.shift.typ.sdc             1441  5208fe446451b69065a31ce64d4d6c837080d69c
  constraints/gldpc_slice.func_off.fast.sdc        5286  19335d0811b611dd008f1467cf7a5c70d5b9945e
  constraints/gldpc_slice.func_off.slow.sdc        5262  038286482322ed2a13c466318eeff9dd475b946b
  constraints/gldpc_slice.func_off.typ.sdc         5285  a8932a72f38072b84f102873a4054d289bc94f89
  constraints/gldpc_slice.func_on.fast.sdc         5000  486c2b369fff698734feb4220f9e1fe727c0f466
  constraints/gldpc_slice.func_on.slow.sdc         4976  442fb55076b2ac3747c9ad3d6df15f2e926ed9e8
  constraints/gldpc_slice.func_on.typ.sdc          4999  d77d9f5eaba7f7d66d6a95fa31aabaac76b42b2c
  constraints/gldpc_slice.shift.fast.sdc           3125  d8c84d3c06aa8f7f5c65d7792714971aa275affb
  constraints/gldpc_slice.shift.slow.sdc           3113  a0e66509cfea248428d799a359fef5d24752fea9
  constraints/gldpc_slice.shift.typ.sdc            3124  8ec38e5cb9910637d31fc1c2c3f4584d7c90b380
  gldpc_core.lef                                  96129  176a354de217091b1785b95675498962fd73cf63
  gldpc_core.pg.v                              19360787  97155c61fcc1a4d9cbc396b9e85c5a1d878a7fd4
  gldpc_core.v                                 15112755  578c6c63e8b9c82e8c4b1e38a8b2bcceddcac07c
  gldpc_core_fast.lib                            597771  8cad5a6792020f2f40fd692472093fafa548bd70
  gldpc_core_fast.spef                         84250099  06c0f2edacb3ef0a73129e8a36200780b6ccf82a
  gldpc_core_slow.lib                            592757  c2a73d10e35502a5ccd2cdbb77c8c31dff1f370f
  gldpc_core_slow.spef                         84250099  d938d9956a924dc90fc34f33c9396d8e38cea9c3
  gldpc_core_spares.csv                           17358  0abf80d6c8df3efcbfd54bdfebfc38cbd398ab7c
  gldpc_core_typ.lib                             602519  b5b8aea1c01b67463031459735771fe156c9b1e3
  gldpc_core_typ.spef                          84250096  14d762974b2053e516301a0a30fb76729a52c0ee
  gldpc_slice.gds                             101554832  ecf4cc0f2288c16777893f90c38f7ead7ff4f81d
  gldpc_slice.lef                                129252  4e2ddfa0acf15ab7f97a5130590eb4b28600ae80
  gldpc_slice.pg.v                              1388182  be8ef91856993eec88af462840fdfad81eb56020
  gldpc_slice.upf                                  2020  3ba6fe926da4475e82f7ff957be9884d64984e11
  gldpc_slice.v                                 1030215  ce36bb1213a0ca54006181dab3d9edf863153d3f
  gldpc_slice_fast.lib                           819653  e978734cfca4956fd372bf6e4c3029ba5bb94699
  gldpc_slice_fast.spef                         5577893  9b0c6649195ff4d9bb64f4865f2eee97819289c6
  gldpc_slice_slow.lib                           810847  8fac2b1d14726d28d1f9530fe018f24d8b49c8e9
  gldpc_slice_slow.spef                         5577893  9b33e71ea81809d29f41aa034df942f5e436d401
  gldpc_slice_spares.csv                           1998  cd682692857f864339056c2821bcd72d33284267
  gldpc_slice_typ.lib                            819873  124edd77a70fa8aeaab4ca72644e05439f605cbb
  gldpc_slice_typ.spef                          5577890  693b98cbaab828acd12cef04d8199431e88a1211
  pin_order.csv                                   14440  50dde5a5f1aaf812394119eca665611d7d4d8c56
  pin_order.rst                                    2802  bb7ff7edfcfcaaa9e1ee834c9b1675886f6395e7

Release 1.4
===========

At the head of release 1.5 (commit 06fe9f2), run r14-head-1 ran release
1.4's ``make THREADS=8 signoff`` from a clean clone on an empty build
folder, uninterrupted, exit 0 in 96 min 23 s, with release-9's verdicts
(gldpc_core_150 and gldpc_slice_flat_150-workload ``SIGNOFF PASS`` at
``--release``, gldpc_slice_150 ``SIGNOFF OPEN`` on its drop/VDD_DEC tool row
at 2.5094%), then ``make handoff check-handoff-faults`` (exit 0 in 6 min 33
s, drop-in check passing and its faults failing) and ``make
check-release-layout``. Its hand-off manifest equals release-9's below but
for the six SPEF files, of release-9's sizes, whose date lines differ.

Release 1.4 of the slice is commit 1ffdb44, the 150 MHz grade on release
1.3's die, pins, pin order and taps, with release 1.3's change folded into
the RTL. Run release-9 is ``make signoff`` from a clean checkout of that
commit on an empty build folder at 8 threads. It passed every sign-off run
(below) and the own checks up to ``make check-mutant-tests``, where it
stopped with exit 2 after 97 min 20 s: the build's disk had filled, and the
datapath unit bench could not build its mutant 12. Run release-9b then ran
the rest of the recipe in the same build with the recipe's own commands,
from that unit bench on (12 min 28 s, exit 0), then ``make handoff`` and
``make check-handoff-faults`` (6 min 2 s, exit 0) and the layout pictures.
Every step of ``make signoff`` has so passed on the release commit, but not
in one uninterrupted run. ``make density-slice
density-slice-fault`` ran in release-8's build, whose slice GDS is
byte-equal to release-9's (19 min 51 s, exit 0; the kit's density rules are
measured, not met: Metal2 14.26% overall and 6.66% in the lowest window, and fill must bring up Activ, Metal1 to Metal5 and TopMetal1 and TopMetal2). The final DEF and GDS of both levels are byte
for byte those of the record runs' working build (core-rec-3, slice-rec-4,
flat-rec-4). ``make check-drc-slice check-drc-fault`` ran on that working
build's slice GDS, byte-equal to release-9's, at 6 threads (run drc-2):
0 markers, no filler shapes, 16 off-grid markers inside the kit's cell
RM_IHPSG13_1P_BLDRV listed and not counted, in 40 min 12 s; the fault case
fails.

Release-8 (commit 30b01c2), the release run before it, gave gldpc_core_150
``SIGNOFF PASS`` at ``--release`` (30 passed), gldpc_slice_150 ``SIGNOFF
OPEN`` on the drop row alone (30 passed) and gldpc_slice_flat_150-workload
``SIGNOFF PASS`` at ``--release`` (30 passed), and was stopped during the
streaming run: the same own checks, run meanwhile on the record runs' build,
had failed in ``make check-reset4`` and ``make check-clamp``. The assertion
a_held_open, new in that commit, compared with ``==`` and failed in these
four-state simulations while the reset was still unknown. Commit 1ffdb44
compares with ``===``; assertions are not synthesized, and the layouts are
byte-equal. Its ``make handoff`` and ``make density-slice`` went on in its
build. Release-7 (commit
e50aac6) was the release run before that: the partition and
the flat slice passed at ``--release``, the slice ended open on two tool
rows (drop/VDD_DEC and gatesim), and ``make signoff`` ended with exit 2 in
the slice's floorplan check (50.09% against at most 50%, counting the
partition's placed cells). Release-8 and 9 follow the reset-opened clock gates
(commit 17aae19), the floorplan check's count of the partition at its
floorplan (4fb3cbf) and the fixes that their first runs called for
(``runs/grade_150.rst``, *Clock gates open under reset*).

Verdicts
--------

::

  SIGNOFF PASS gldpc_core_150: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF OPEN gldpc_slice_150 (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults
          fail drop/VDD_DEC: 2.5094 % (at most 0.4), 30.1 mV at u_core (1421.67, 916.65) [open: tool: ...]
  SIGNOFF PASS gldpc_slice_flat_150-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF PARTIAL gldpc_slice_flat_150-streaming (not signed off): 5 passed (bench, placement, power, ir, goals), 99.717 mW

.. list-table:: Main figures against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-4, 133 MHz)
     - Release 1.4 (release-9, 150 MHz)
   * - Flat setup at slow, hold at fast
     - +1.160, +0.0148 ns
     - +0.586, +0.0167 ns (goals +0.334 and +0.015)
   * - Partition setup, hold
     - +1.160, +0.074 ns
     - +0.586, +0.0514 ns
   * - Slice setup, hold with the partition's views
     - +1.183, +0.047 ns
     - +0.666, +0.061 ns
   * - Flat power, decoder's peak (goal 171.9 mW)
     - 138.67 mW
     - 158.71 mW; 140.73 mW at 133 MHz from the same window
   * - Flat power, strip's peak (goal 125.6 mW)
     - 86.78 mW
     - 99.72 mW
   * - Energy per frame (goals 1.53 and 1.30 uJ)
     - 1.233 uJ
     - 1.252 uJ
   * - Frame, eight iterations (bounds 1,400 and 1,212 cycles)
     - 1,183 cycles
     - 1,183 cycles
   * - Flat drop VDD_DEC, VSS, VDD_AON
     - 0.689%, 0.607%, 0.250%
     - 0.809%, 0.724%, 0.283%
   * - Partition drop VDD_DEC, VSS
     - 0.689%
     - 0.809%, 0.876%
   * - Slice drop VDD_DEC (tool row)
     - 2.19%
     - 2.5094%
   * - Logic cells flat, partition, strip
     - 49,258 flat
     - 48,894, 45,040, 3,854
   * - Mutants, partition at --release
     - 26 of 30 and 20 of 20
     - 28 of 30 and 19 of 20
   * - Mutants, flat at --release
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Coverage, flat lines and branches
     - 99.41%, 98.64%
     - 99.41%, 98.64%

Own checks
----------

Every own check of make signoff passed, and each fault case failed as it
should: the flattened XOR of the flat GDS against the merged hand-off GDS
(29 layers and labels equal), the strip's drop (VSS 0.284%, VDD_AON 0.323%,
limit 0.4%), the strip's LVS (68,662 devices and 5,506 nets matched), the
UPF, the mutant proofs (3 of 3) and mutant tests (10 of 10, and in
release-9b the datapath unit bench's 17 of 17), every shape inside its die,
the spare maps (306 spares in the partition, 34 in the strip), the
project's flat timing (9 of 9; setup +0.586 ns, hold +0.051 ns with the
top's own reference pins) and its comparison with the sign-off runs, the
power at 133 MHz (140.73 mW from the same window, 158.71 mW at 150 MHz),
scan shift and memory BIST on the final netlists of both levels, the
four-state reset check, the clamp simulation (11,740 checks, 708 with
isolation on) and the floorplan checks: partition 49.69% at the floorplan
and 51.29% at placement, slice 48.60% at the floorplan (the partition
counted at its floorplan) and 50.30% at placement. Release-9 ran them up to
the mutant tests, release-9b the rest.

``make handoff check-handoff-faults`` (release-9b) passed with every fault
case: the standalone SDC (15 of 15 runs equal the sign-off within 2 ps),
the views against flat timing (34 port checks each, worst single port 4.6
ps without and 4.5 ps with the SDC's driving cell on the clock pins, limit
10 ps), the LEF, Liberty, netlist, SPEF, UPF and spare-map checks, and the
drop-in check (281 signal pins with their shapes, the pin order and 3
supply pins at 14 taps equal to release 1.3's footprint; a moved pin, a
swapped pair, a missing tap shape and a grown die each fail).

Hand-off manifest
-----------------

``build/handoff/MANIFEST.txt`` of release-9 (SHA-1 434f1464cdab), file,
bytes and SHA-1. Every view is the grade's; the drop-in check holds the
slice's LEF to release 1.3's footprint.

::

  constraints/gldpc_core.func_on.fast.sdc            2425  2f4dcbb074b565a2fc99aaefe86ac63ae41a6eb6
  constraints/gldpc_core.func_on.slow.sdc            2449  ac420095c4decb8855602b8a099b7ec75566011b
  constraints/gldpc_core.func_on.typ.sdc             2344  1e3d3ccb67d6b83ef59838b7dadf2bee6d92fc0e
  constraints/gldpc_core.shift.fast.sdc              1450  58f7fd73b452548e15beabba4cc55cb5af318238
  constraints/gldpc_core.shift.slow.sdc              1462  65e5f9bad0541960cda4912186348c4708afa7a2
  constraints/gldpc_core.shift.typ.sdc               1409  5adcbb0c4db6f359a6f7526d50b6b8589c81120b
  constraints/gldpc_slice.func_off.fast.sdc          5262  c85831f85f777b4b2c183fe91bf9209646a3ff8a
  constraints/gldpc_slice.func_off.slow.sdc          5286  711d1deea34b81f48e21a4434870465046412fcb
  constraints/gldpc_slice.func_off.typ.sdc           5213  8470e3631554450bc146a6725d67c344eddcfe8c
  constraints/gldpc_slice.func_on.fast.sdc           4976  aeadb819d9e391124fedaba9a01c21883b2557b0
  constraints/gldpc_slice.func_on.slow.sdc           5000  59b6da5f37bd74bf8b28422be8afc7883cb5c309
  constraints/gldpc_slice.func_on.typ.sdc            4927  6fb08074a161ec86d1092baa4bdee4755926f8af
  constraints/gldpc_slice.shift.fast.sdc             3113  ece7841111a15adf386897f57b0907ac4f17586d
  constraints/gldpc_slice.shift.slow.sdc             3125  069360d76852ff43f5935ac5bdd20b6ecceb6ec0
  constraints/gldpc_slice.shift.typ.sdc              3088  0f501ca13c73845bf8e807572a42cfa41dc1f8d4
  gldpc_core.lef                                    95660  de2c611a94bdb1f6c6c473111cbe61f7245f1113
  gldpc_core.pg.v                                24972498  ca908c209fabc303951b4068d77e504f26668cbc
  gldpc_core.v                                   18094738  40729e3ce163eb45817491a737c0a99ffb23737a
  gldpc_core_fast.lib                              584700  9a9febefbac7df0466e416095e33c88e55d5a7d0
  gldpc_core_fast.spef                           80425474  46bef947e68b3c9bd1407370b5000ac723c2f1b1
  gldpc_core_slow.lib                              584909  866423649868d48fa6c09e614c9128e97c19e638
  gldpc_core_slow.spef                           80425474  23f26b01fc46b94c13a5740de43da8836dbd9bdb
  gldpc_core_spares.csv                             17443  9f1c918f673076e883336b8d56f08a19f6ca4dc3
  gldpc_core_typ.lib                               587138  e60fa9a0f24dc65500a95ccd93f212bde27575d6
  gldpc_core_typ.spef                            80425471  ef0300e5adb2483cd9f0ac5e52b5b030b65272b0
  gldpc_slice.gds                               103952982  fdece5e4ea09c5db12f5eaa896b1a67a47b54cd2
  gldpc_slice.lef                                  131703  1022440dca5f0022259b3b1db1afd7417452376a
  gldpc_slice.pg.v                                1508468  b151ac7773f0f774ceffebc2304cb296b0b83d5f
  gldpc_slice.upf                                    2020  3ba6fe926da4475e82f7ff957be9884d64984e11
  gldpc_slice.v                                   1093913  344ea8b0c106bc42c61c8b10dc0635d09282f885
  gldpc_slice_fast.lib                             816100  f3326873621f09420554a4af2737dfb496d22823
  gldpc_slice_fast.spef                           5515184  4416628ac1ed0831502b9fb84de891c9c0ee2e11
  gldpc_slice_slow.lib                             802672  88f56921daaa8ae6fe18c3e0ce48af16634e7806
  gldpc_slice_slow.spef                           5515184  0b066cb2693b88aca5875b270b0af730f6546531
  gldpc_slice_spares.csv                             1994  d90027332e4ae6b653e6b74517f97fc99703bd7b
  gldpc_slice_typ.lib                              817617  847d7578aed64968d53af6bab3c5f12479376272
  gldpc_slice_typ.spef                            5515181  728ae7ba7880b2edceb8e25e475ae4b780c7b855
  pin_order.csv                                     14474  d84d8b02c6623ad10702564b3bdbfd93f7647b8c
  pin_order.rst                                      2296  a8d3ee9e074cf8f6b9d75fb201e8933a651a4475

Release 1.3
===========

Release 1.3 of the slice is commit 8876c7e, a metal-only change of release
1.2 (*Metal-only change of the slice (release 1.3)*). Run release-4 is
``make signoff`` from a clean checkout of that commit on an empty build
folder at 8 threads (105 min 53 s, exit 0), then ``make handoff`` and
``make check-handoff-faults`` (6 min 0 s, exit 0), the layout pictures
and ``make density-slice density-slice-fault`` (16 min 38 s, exit 0; Metal2 lowest at 7.28% in an 800 um window, as in release-3) in the same
build. The bench is locked; the change's bench is a patch on a copy. Release
1.2's final DEFs of both levels, rebuilt in the same run as the change's
start, are byte for byte those of release-3, and the change's final slice
DEF is that of the record runs' eco-3 layout.

Verdicts
--------

::

  SIGNOFF PASS gldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
  SIGNOFF OPEN gldpc_slice-eco (not signed off): 31 passed; open: ir; not applicable: rebuilt, faults
          fail drop/VDD_DEC: 2.1909 % (at most 0.4), 26.3 mV at u_core (1421.67, 916.65) [open: tool: ...]
  SIGNOFF PASS gldpc_slice_flat-eco: 31 passed; not applicable: rebuilt, levels, faults   (--release)
  SIGNOFF PARTIAL gldpc_slice_flat-eco-streaming (not signed off): 5 passed (bench, placement, power, ir, goals)

.. list-table:: Main figures against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-3)
     - Release 1.3 (release-4)
   * - Flat setup at slow, hold at fast
     - +1.160, +0.0147 ns
     - +1.160, +0.0148 ns
   * - Slice setup, hold with the partition's views
     - +1.191, +0.045 ns
     - +1.183, +0.047 ns
   * - Flat power, decoder's peak (goals 171.9 and 139.35 mW)
     - 138.66 mW
     - 138.67 mW
   * - Flat power, strip's peak (goals 125.6 and 87.21 mW)
     - 86.78 mW
     - 86.78 mW
   * - Energy per frame (goal 1.53 uJ)
     - 1.233 uJ
     - 1.233 uJ
   * - Flat drop VDD_DEC, VSS, VDD_AON
     - 0.689%, 0.607%, 0.250%
     - 0.689%, 0.607%, 0.250%
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 25
   * - Mutants, partition at --release
     - 25 of 30 and 20 of 20 (26 with the extra bench)
     - 26 of 30 and 20 of 20
   * - Mutants, flat
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Masks changed
     -
     - Metal1 to Metal5, Via1 to Via4

Own checks
----------

Every own check of make signoff passed and each fault case failed as it
should: the mask XOR (9 masks changed, every base, top and marker layer
equal; the fault cases fail on a cell moved by one site, on TopMetal
squares, an empty layout, a missing top cell and a missing file, and pass a
Metal3 square as the only mask), the partition's equality (6 files byte for
byte release-3's, its GDS equal by XOR), the bench run bist_start on the
patched RTL (12 runs), on the change's slice netlist and on its flat
netlist, and failing on release 1.2's netlist, the ECO stage's own fault
cases and the spare maps, and the checks of release 1.2 on the changed
layout (flat XOR, strip drop and LVS, UPF, scan, BIST, reset, clamp, flat
timing, every shape inside its die, floorplan).
The hand-off's own checks passed with their faults: the standalone SDC (15
of 15 equal to the sign-off), the views against flat timing (34 port checks
each, worst 3.7 ps without and 2.8 ps with the SDC's driving cell on the
clock pins), the UPF, the spare maps with the used spares marked, and the
partition's hand-off files, which the partition's equality check holds to
release-3's SHA-1. The project's flat timing reads setup +1.160 ns and hold
+0.047 ns (9 of 9).

Hand-off manifest
-----------------

``build/handoff/MANIFEST.txt`` of release-4 (SHA-1 dab29e93f26c), file, bytes and
SHA-1. The mask list and the change's record are new; every file of the
partition equals release-3's, and the slice's files are the change's.

::

  constraints/gldpc_core.func_on.fast.sdc         2465  e6d8a55f755ae40aa253690da718b2fa182caf71
  constraints/gldpc_core.func_on.slow.sdc         2441  12d94d40fade1a48d2cea494d423503ea1ab4852
  constraints/gldpc_core.func_on.typ.sdc          2400  c925e770688d44a83ac82db8156e4b3d3691318a
  constraints/gldpc_core.shift.fast.sdc           1482  3880286f7d2264a6f36b455f63cc91acff99220b
  constraints/gldpc_core.shift.slow.sdc           1470  57c55d6f8d5cf96f1eb29940bda81d34d35f159c
  constraints/gldpc_core.shift.typ.sdc            1449  746aac0a948623b452fa05f930edcee5d0bdbaef
  constraints/gldpc_slice.func_off.fast.sdc       5294  476799a6301e7d023ed4f151a0b84c380b7de9d9
  constraints/gldpc_slice.func_off.slow.sdc       5254  3495441bd912d7aeb7716d7045b37c7fad4641fd
  constraints/gldpc_slice.func_off.typ.sdc        5245  ff1705b578abe6c51b12a594489936bd85a38271
  constraints/gldpc_slice.func_on.fast.sdc        5008  d7dbcee08c9506f78928a211e0a0b7b9666b1bfc
  constraints/gldpc_slice.func_on.slow.sdc        4968  eec5a96b48213579001024a4f8f0da8decbab01f
  constraints/gldpc_slice.func_on.typ.sdc         4959  7939e524e2b943efafb115773c4a1f6a0fe2a37e
  constraints/gldpc_slice.shift.fast.sdc          3129  e8b434b6043075dfbbb144aaa61c2785c0a5dade
  constraints/gldpc_slice.shift.slow.sdc          3109  5d1555ff0c87b340636d867805787deeb71a2750
  constraints/gldpc_slice.shift.typ.sdc           3104  543fd31a05d6e5f8ba826ffb1cce61860d65ec7c
  eco_slice.rst                                   9289  a147db15c3d5e8e4174d23b84660b6755e84c81b
  gldpc_core.lef                                 96534  72d2724c67d564d17fb5de6f94cf36315eda71bc
  gldpc_core.pg.v                             25077153  516c35de0e6f2ecb801cae2fa1e62c3ffe4b6e4a
  gldpc_core.v                                18146903  b0bc46902851ae9b186417ddd5aade2735e26211
  gldpc_core_fast.lib                           591368  ce2a4cea8012d7857a37cc92b26bbf76823908ec
  gldpc_core_fast.spef                        79422997  befc74efdebf1c74ac088260087fd4f6d5486b9d
  gldpc_core_slow.lib                           594926  6711faa67c9233b0e5f47c19a8983095bfd149b0
  gldpc_core_slow.spef                        79422997  4e8039f7aadbcc8f1d0c7125625e0fd3f2f55f3b
  gldpc_core_spares.csv                          17443  9f1c918f673076e883336b8d56f08a19f6ca4dc3
  gldpc_core_typ.lib                            591008  7ec82d72bca117ec4ec362ebb09b00b30beef07c
  gldpc_core_typ.spef                         79422994  4c1af3c809d383be2203a33f290f46d9f418980f
  gldpc_slice.gds                            102021314  9681f2eb43e5e1b6520c54d040b03bbfb021e1f6
  gldpc_slice.lef                               131579  11b22d2b50a74bc8d4c5c4a5c690630c2661850d
  gldpc_slice.pg.v                             1519844  848dde4a4f2c53491f28fea2ebf5ea82d017e8ef
  gldpc_slice.upf                                 2020  3ba6fe926da4475e82f7ff957be9884d64984e11
  gldpc_slice.v                                1098119  496d0d0ae36cb505ea1ae83444cb0a36a7383339
  gldpc_slice_fast.lib                          811697  a45de9c413a373f85905aed437351d9ce1ac65e3
  gldpc_slice_fast.spef                        5551801  df12b11dbd3ee67fbf63c29e4e95badd3c3a06b1
  gldpc_slice_slow.lib                          805846  f3bfa4988980ce8d4be03b6182dd4580b35b25c5
  gldpc_slice_slow.spef                        5551801  63a3773c31c973c14d2701e29dbde75556e48d14
  gldpc_slice_spares.csv                          2161  5b8122b8863e23de716fafc767afa271bd8800d4
  gldpc_slice_typ.lib                           817768  d029d3c5c2f6065ad43343d735f99ae3dcedcbdc
  gldpc_slice_typ.spef                         5551798  9194a7462c22b97beabaca86ccb874a5ba7427fa
  mask_list.rst                                   5872  4a6ff215cba30ea8ffec95895d81adb16dc3aa84
  pin_order.csv                                  14474  d84d8b02c6623ad10702564b3bdbfd93f7647b8c
  pin_order.rst                                   2296  a8d3ee9e074cf8f6b9d75fb201e8933a651a4475


Release 1.2
===========

Release 1.2 of the slice is commit 497c6f3. Run release-3 is ``make
signoff`` from a clean checkout of that commit on an empty build folder at 8
threads (81 min 17 s, exit 0), then ``make handoff`` and ``make
check-handoff-faults`` (6 min 3 s, exit 0), ``make density-slice
density-slice-fault`` (15 min 47 s; Metal2 lowest at 7.28% in an 800 um window) and the layout pictures in the same
build. The bench is locked. The final DEFs of both levels are byte for byte
those of the record runs core-12, slice-12 and flat-12, and every sign-off
figure equals theirs, so the record check passes at all three levels.

Verdicts
--------

::

  SIGNOFF PASS gldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gldpc_slice (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults
          fail drop/VDD_DEC: 2.1909 % (at most 0.4), 26.3 mV at u_core (1421.67, 916.65) [open: tool: ...]
  SIGNOFF PASS gldpc_slice_flat-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL gldpc_slice_flat-streaming (not signed off): 5 passed (bench, placement, power, ir, goals)

.. list-table:: Main figures against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-2)
     - Release 1.2 (release-3)
   * - Flat power, decoder's peak (goal 171.9 mW)
     - 190.97 mW
     - 138.66 mW
   * - Flat power, strip's peak (goal 125.6 mW)
     - 139.56 mW
     - 86.78 mW
   * - Energy per frame (goal 1.53 uJ)
     - 1.70 uJ
     - 1.233 uJ
   * - Partition's power over its window
     - 182.85 mW
     - 130.46 mW
   * - Worst setup, slow, gldpc_core and flat
     - +1.010 ns
     - +1.160 ns
   * - Worst hold, fast, gldpc_core / flat
     - +0.073 / +0.056 ns
     - +0.074 / +0.015 ns
   * - Frame, message loop
     - 1,183 / 14 cycles
     - 1,183 / 14 cycles
   * - Flat drop VDD_DEC, VSS, VDD_AON
     - 1.040%, 0.812%, 0.256%
     - 0.689%, 0.607%, 0.250%
   * - Slice VDD_DEC (tool item)
     - 3.07%
     - 2.19%
   * - Mutants, gldpc_core / flat
     - 28 of 30 / 29 of 30
     - 26 of 30 (with the extra bench run) / 26 of 30

Every own check of ``make signoff`` and of the hand-off passed with its fault
case: the flat assembly, the XOR (29 layers equal), the strip's drop and LVS,
the UPF, the mutant proofs (3 of 3) and tests (8 of 8, with the datapath unit
bench's 15 mutants), every shape inside its die, the spare maps against the
final DEFs, the project's flat timing (9 of 9), scan, memory BIST, the
four-state reset check, the clamp simulation, the floorplan checks, the
standalone SDC (15 of 15 equal to the sign-off) and the views against flat
timing with and without the SDC's driving cell on the clock pins (34 port
checks each within 10 ps).

Release 1.1 was built again from a clean clone of aa642b1 at the start of
the work (power-breakdown-1): its layouts and both flat power figures
(190.97 and 139.56 mW) came out as in release-2.

Hand-off manifest
-----------------

``build/handoff/MANIFEST.txt`` of release-3 (SHA-1 09a072e706f8), file, bytes and
SHA-1. The spare maps of both levels are new in this release.

::

  constraints/gldpc_core.func_on.fast.sdc            2465  e6d8a55f755ae40aa253690da718b2fa182caf71
  constraints/gldpc_core.func_on.slow.sdc            2441  12d94d40fade1a48d2cea494d423503ea1ab4852
  constraints/gldpc_core.func_on.typ.sdc             2400  c925e770688d44a83ac82db8156e4b3d3691318a
  constraints/gldpc_core.shift.fast.sdc              1482  3880286f7d2264a6f36b455f63cc91acff99220b
  constraints/gldpc_core.shift.slow.sdc              1470  57c55d6f8d5cf96f1eb29940bda81d34d35f159c
  constraints/gldpc_core.shift.typ.sdc               1449  746aac0a948623b452fa05f930edcee5d0bdbaef
  constraints/gldpc_slice.func_off.fast.sdc          5286  cda510e5b441fbd8ee2ec3510dcab263d0168100
  constraints/gldpc_slice.func_off.slow.sdc          5286  00549945469b91d445be4031d920497afc94c93e
  constraints/gldpc_slice.func_off.typ.sdc           5293  869cdddebe5ba3e21f7ff12e0d6add01517932a0
  constraints/gldpc_slice.func_on.fast.sdc           5000  0e25abb40713ede4b182f61bb3b4b2c452fbb355
  constraints/gldpc_slice.func_on.slow.sdc           5000  4c4f69661e10132300edccf1857eac05ff90741c
  constraints/gldpc_slice.func_on.typ.sdc            5007  026e8dbac1ad249e123e12c06135579a84aba2b4
  constraints/gldpc_slice.shift.fast.sdc             3125  ee66fc54affe3b582ba0b97304d55c07f0465bbf
  constraints/gldpc_slice.shift.slow.sdc             3125  616f26546c72a42013700e9a430a463294749360
  constraints/gldpc_slice.shift.typ.sdc              3128  24a24842b9d805fdb94fd0eca8a04ce7faa2aa51
  gldpc_core.lef                                    96534  72d2724c67d564d17fb5de6f94cf36315eda71bc
  gldpc_core.pg.v                                25077153  516c35de0e6f2ecb801cae2fa1e62c3ffe4b6e4a
  gldpc_core.v                                   18146903  b0bc46902851ae9b186417ddd5aade2735e26211
  gldpc_core_fast.lib                              591368  ce2a4cea8012d7857a37cc92b26bbf76823908ec
  gldpc_core_fast.spef                           79422997  e60357de3f56114309303ddb948afb6cb7674f4a
  gldpc_core_slow.lib                              594926  6711faa67c9233b0e5f47c19a8983095bfd149b0
  gldpc_core_slow.spef                           79422997  cd93b9d7f47b67edbab24f37c6350184f5f3a385
  gldpc_core_spares.csv                             17443  9f1c918f673076e883336b8d56f08a19f6ca4dc3
  gldpc_core_typ.lib                               591008  7ec82d72bca117ec4ec362ebb09b00b30beef07c
  gldpc_core_typ.spef                            79422994  728ef1f2e7050efeaaba9fc72f99da38b55001e0
  gldpc_slice.gds                               102004454  0e7bd9612a11d6d38308d19fdaa4a5afc4a2e376
  gldpc_slice.lef                                  131579  11b22d2b50a74bc8d4c5c4a5c690630c2661850d
  gldpc_slice.pg.v                                1519494  9d75fbcdd5fe8ceb4fa954d8f07d61a3d35f90fc
  gldpc_slice.upf                                    2020  3ba6fe926da4475e82f7ff957be9884d64984e11
  gldpc_slice.v                                   1097769  2d092230948883affb6761df50f43e53428acb07
  gldpc_slice_fast.lib                             811803  45f31014816da25259dbfd0cf2d4c08547e229c1
  gldpc_slice_fast.spef                           5536663  c3e555c521d80f1e99fb6d2028998ea8b40d35a8
  gldpc_slice_slow.lib                             805835  30201404b599f858b2bb3179c4f964f6068ffe41
  gldpc_slice_slow.spef                           5536663  1a5e1b6c7e561f9939af72ce9d7266ceccaa5125
  gldpc_slice_spares.csv                             1994  d90027332e4ae6b653e6b74517f97fc99703bd7b
  gldpc_slice_typ.lib                              818120  7179477cc1f45a0496bdb3265397448730c9a64d
  gldpc_slice_typ.spef                            5536660  1fbaf20d1d448e949886c94c479f66b547150a83
  pin_order.csv                                     14474  d84d8b02c6623ad10702564b3bdbfd93f7647b8c
  pin_order.rst                                      2296  a8d3ee9e074cf8f6b9d75fb201e8933a651a4475

Release 1.1
===========

Release 1.1 of the slice is commit aa642b1. Run release-2 is ``make
signoff`` from a clean checkout of that commit on an empty build folder at 8
threads (71 min 36 s, exit 0), then ``make handoff`` and ``make
check-handoff-faults`` (6 min 17 s, exit 0) and ``make density-slice`` in
the same build. The layout equals release-1's: every final DEF is byte for
byte the same.

Verdicts
--------

::

  SIGNOFF PASS gldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN gldpc_slice (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults
          fail drop/VDD_DEC: 3.0707 % (at most 0.4), 36.8 mV at u_core (1421.67, 916.65) [open: tool: ...]
  SIGNOFF PASS gldpc_slice_flat-workload: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL gldpc_slice_flat-streaming (not signed off): 2 passed (power, ir)

Every own check of ``make signoff`` and of the hand-off passed with its fault
case: the flat assembly, the XOR (29 layers equal), the strip's drop and LVS,
the UPF, the mutant proofs and tests, every shape inside its die, the
project's flat timing (9 of 9), scan, memory BIST, the four-state reset
check, the clamp simulation, the floorplan checks, the standalone SDC (15 of
15 equal to the sign-off) and the views against flat timing (34 port checks
within 10 ps). The flat runs' figures equal flat-1's and flat-streaming-1's,
and ``make compare-flat`` gives the tables of *Flat sign-off of
gldpc_slice*. The slice's power and drop rose with the partition's windowed
power (191.83 mW, VSS 0.329%, VDD_DEC 3.07% against 184.05 mW, 0.318% and
2.94% in release-1). Each figure of the README's targets table and status
was compared with these reports.

Hand-off manifest
-----------------

``build/handoff/MANIFEST.txt`` of release-2 (SHA-1 4f8db0e4c2a6), file,
bytes and SHA-1. Each SDC now stands alone, one file a mode and corner, and
the Liberty views are written from the sign-off parasitics.

::

  constraints/gldpc_core.func_on.fast.sdc         2433  f54dff6f8983b74140584c9baab1d08338319d70
  constraints/gldpc_core.func_on.slow.sdc         2297  4964ff666a0f54dfcd60975236e1c0b7e97215e9
  constraints/gldpc_core.func_on.typ.sdc          2320  fa0224f2d4f338721978ba38cf490c16c6a5da86
  constraints/gldpc_core.shift.fast.sdc           1466  d91d238bb807af029eb173ce2f8ee05e31bc1089
  constraints/gldpc_core.shift.slow.sdc           1398  54596198cec20f1a3ce2e64066692aeabd8814ed
  constraints/gldpc_core.shift.typ.sdc            1409  f1572c8476103fac08f9c722cc894aa733993c9a
  constraints/gldpc_slice.func_off.fast.sdc       5294  a855890e89318591f0f12feeed24661ce9c1a729
  constraints/gldpc_slice.func_off.slow.sdc       5270  1b89caf2136ebc123c23ab9ff85b652a9edd4ee3
  constraints/gldpc_slice.func_off.typ.sdc        5293  8f4c062dd9214d016c1eaeaa18253e1387571145
  constraints/gldpc_slice.func_on.fast.sdc        5008  c14bc591de52a986ccf6aa8b7ae76ae2c5bd3194
  constraints/gldpc_slice.func_on.slow.sdc        4984  7018cb54f42d4f367deca31bf3bc70fad3706948
  constraints/gldpc_slice.func_on.typ.sdc         5007  9b862006096dd5b147a829fd5cd2a6ac32e26909
  constraints/gldpc_slice.shift.fast.sdc          3129  b0f7c94ffa4a7618e8f3849fc97d3fd954f32feb
  constraints/gldpc_slice.shift.slow.sdc          3117  591839138bf7bfaf5bfa295697a60eb44affaf15
  constraints/gldpc_slice.shift.typ.sdc           3128  697dd59fb1c35dbe56974bb15184428ebcaf4d88
  gldpc_core.lef                                 95455  6b30a6f940eab85a42f09615830f4778f05db411
  gldpc_core.pg.v                             24526358  f1e3cb7f1e3c6f71137c6288aab77f22710ad454
  gldpc_core.v                                17590616  bc4368d6bbd186d7600057d92569c3fa423727fc
  gldpc_core_fast.lib                           586541  b899ff2d3a7a5f53eb2eea7bc2d1951e75b12cbe
  gldpc_core_fast.spef                        76676250  f807b0ab03dadd7c1826134978ecfbb5a44bdc40
  gldpc_core_slow.lib                           588850  1bf7743ecc3b06c0e333899d64dbfebfede59d53
  gldpc_core_slow.spef                        76676250  59488929a60734636a6b640a2c06d848a72677b2
  gldpc_core_typ.lib                            587303  1223a08a9d02f0a539485c89b927b12b1743f5f7
  gldpc_core_typ.spef                         76676247  5ed522255a3912dd666470c29efde180ffda1fbf
  gldpc_slice.gds                             96856948  b2e1ff73b772f6315f2af3f133c3e736022588f9
  gldpc_slice.lef                               133100  62bd95ccc40feed539b1bd3e1ad9099fb03fa1f2
  gldpc_slice.pg.v                             1490178  96c26b6b6be65b196ecfbe71798008c78e8cc51c
  gldpc_slice.upf                                 2020  3ba6fe926da4475e82f7ff957be9884d64984e11
  gldpc_slice.v                                1072659  c08f29fc73ff3750a57041fe4b04af1d72504ecb
  gldpc_slice_fast.lib                          806363  317ef4fb2e91fcbe72331254d329c681eb3f04af
  gldpc_slice_fast.spef                        5431289  ca64b8d01d9a7dee7c0cae9c8526a578ca36e234
  gldpc_slice_slow.lib                          779598  3c906fd2c07dfd2510f3b783d22b9f1b210b17d0
  gldpc_slice_slow.spef                        5431289  7719c4c8aa121b1fd34e0965f578fb664145b46f
  gldpc_slice_typ.lib                           809418  3d1b4683277aca28a506db4063d3abefa1f34391
  gldpc_slice_typ.spef                         5431286  d125292af7b8f2d54bc8caf9a66d681efe19e5a3
  pin_order.csv                                  14474  d84d8b02c6623ad10702564b3bdbfd93f7647b8c
  pin_order.rst                                   2296  a8d3ee9e074cf8f6b9d75fb201e8933a651a4475

Release 1.0
===========


Release 1.0 of the slice is commit 114dfe8. Run release-1 is ``make signoff``
from a clean checkout of that commit on an empty build folder at 8 threads
(30 minutes, exit 0), then ``make handoff`` and ``make check-handoff-faults``
in the same build (both exit 0).

Verdicts
--------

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
-----------------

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
