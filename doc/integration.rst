==============================
GLDPC slice: integration notes
==============================

The slice is integrated as one hard block, ``gldpc_slice``, of 2800.32 x
1750.14 um with its long side south. Inside it the decoder partition
``gldpc_core`` (2800.32 x 1666.98 um, placed at (0, 83.16) um) sits on the
switched rail VDD_DEC, and an always-on strip 83.16 um tall along the south
edge sits on VDD_AON. All signal pins lie on the south edge. The chip
provides two synchronous clocks, two resets, the rail-good signal of VDD_DEC
and the three supplies at fixed TopMetal2 taps. All other traffic passes the
LLR input stream, the decoded output stream and the AXI4-Lite port, which
are described in *GLDPC slice: interface*.

The figures below name the run that measured them, as listed in the project's
run table, or the section of *GLDPC decoder slice: specification* that sets
them. The partition is signed off (core-signoff-3, closure-2). The slice's whole
run ends SIGNOFF OPEN with one tool item (`Open items`_).

Release 1.6
===========

Release 1.6 mends the always-on strip and lays out both products again:
the slice at the 48% outline of release 1.4 and the compact derivative of
release 1.5. The partition's RTL, netlist and layout are unchanged. For
the chip it changes the slice's views (Liberty, SPEF and netlists); the
footprints, pin order, supply taps, SDC, UPF, registers, ID (0x474C4402)
and port budgets stay those of releases 1.4 and 1.5. At the ports the
strip now behaves as the documents state in three places:

* With the framer at full rate, llr_ready stays high through a rail loss
  until the synchronized loss takes it low, at the third or fourth edge
  after the fall. The strip's input buffer holds five beats, so up to
  five beats of an offered frame are taken while the partition takes none.
* A frame whose beats were taken at the port but had not reached the
  partition when the decoder was reset is dropped through its llr_last and
  counted in DISCARDED. Release 1.5 and earlier decoded such a frame.
* DISCARDED counts every beat of a malformed frame, also when a decoder
  reset comes before the loader has reported them all.

ID does not tell release 1.6 parts from release 1.4 and 1.5 parts.
Software that needs to know must take it from the part's release.

Release 1.4
===========

Release 1.4 is the 150 MHz grade of the slice, a new layout of both levels
from the same RTL function. Inside the partition, the clock gates of
register groups with a reset also open while the decoder reset is asserted,
so that each clock edge under reset clears those registers; no port,
register map or reset length changes with it. For the chip it changes the SDC (core_clk 6.666
ns and axi_clk 13.332 ns, setup uncertainties 0.200 and 0.400 ns, the
asynchronous bound of rst_n, axi_aresetn and rail_good at 6.666 ns) and the
views written from the new layout (Liberty, SPEF and netlists). It changes
nothing of the footprint: the die, every signal pin's name, layer, shape and
place, the pin order and the supply pins at the taps are release 1.3's, which
``make check-drop-in`` holds to the footprint of release 1.3's hand-off LEF.
The UPF, the registers, ID (0x474C4402) and the framer and AXI port budgets
(3.4 and 8.3 ns) are unchanged. A chip that stays at 133 MHz can use the
grade with release 1.3's SDC. Read flat, the framer inputs' hold budget
counts from a mean clock arrival that takes in the partition's registers,
0.065 ns earlier at the fast corner than the strip's own mean, which the
slice's views count from; the grade's worst flat hold there is +0.0167 ns
(llr_data[57], run release-9), where the slice run with the views reads no hold below +0.061 ns. A
chip's own minimum input delay on these ports should keep that
difference. Figures below that name a run of an earlier
release were measured on that release's layout.

Release 1.5, the compact derivative
===================================

Release 1.5 is a second footprint of the 150 MHz grade for the chip's next
floorplan: the same RTL, SDC, UPF, modes, registers, ID, pin names and pin
order on a die of 2425.44 x 1515.78 um, sized for 65% starting utilization
(release 1.4: 2800.32 x 1750.14 um at 48%). Its outline and supply taps are
the derivative's own specification items (*GLDPC decoder slice:
specification*, section *Compact derivative*). The partition is 2425.44 x
1432.62 um at (0, 83.16) um, and the strip keeps its 83.16 um band.

For the chip it changes the die, the pin and tap coordinates and the views.
Every pin keeps release 1.4's name, direction, Metal2 shape, 4.80 um pitch
and group gaps, and the row stays centred on the south edge, so each pin
lies 187.20 um west of its place in release 1.4 (*GLDPC slice: pin order
of the compact derivative*, with its CSV in the hand-off). The taps keep their
fractions of the die, except that the VDD_DEC row lies at y = 5H/8
(947.363 um) in place of 3H/4 (*GLDPC slice: floorplan*, section *Compact
derivative*). The views (LEF, GDS, Liberty, SPEF, netlists and spare map)
are written from the derivative's own layout by ``make handoff-c65`` into
``build/c65/handoff/``, and ``make check-footprint`` holds its LEF to
release 1.4's footprint moved to the derivative's die and taps. The SDC,
the UPF, the register map, the port budgets and the pin order do not
change. The framer inputs' flat hold offset is measured on the derivative's
own trees (``flow/port_hold_measure.tcl``): 0.0755 ns on the derivative's
layout against release 1.4's 0.065 ns, so a chip's minimum input delay on
those ports should follow the derivative's figure.

Both footprints keep the cell names gldpc_slice and gldpc_core in every
view, because they are one design with one netlist and a chip instantiates
one of them. A chip library that holds both keeps them apart by folder and
manifest: each hand-off folder has its own MANIFEST.txt with the checksum of
every view, and the LEF's SIZE (2425.44 x 1515.78 against 2800.32 x
1750.14) differs, so a view of the wrong footprint fails the chip's
placement and DRC. A chip that needs both at once renames one set of views.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/`` from
their final layouts, and ``build/handoff/MANIFEST.txt`` lists every file with
its checksum and the database it was written from. None of these files is
committed. The pin order is also kept in the repository as
``doc/pin_order.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - gldpc_slice
     - gldpc_core
   * - GDS
     - top cell gldpc_slice, with the cell gldpc_core and the kit's SRAM
       cells merged in
     - top cell gldpc_core, with the SRAM cells
   * - LEF abstract
     - signal pins on the south edge, VDD_DEC, VDD_AON and VSS on TopMetal1
       at the taps, obstructions
     - signal pins on its south edge, VDD_DEC and VSS on its TopMetal1 straps
   * - Liberty, slow, typical and fast
     - pg_pin VDD_DEC, VDD_AON and VSS, and the related supply of each
       signal pin
     - pg_pin VDD_DEC and VSS
   * - Netlist
     - final netlist with and without supply pins, u_core as an instance of
       gldpc_core
     - final netlist with and without supply pins
   * - SPEF
     - slow, typical and fast
     - slow, typical and fast
   * - SDC
     - func_on, func_off and shift, one standalone file a corner
     - func_on and shift, one standalone file a corner
   * - UPF
     - both power domains, the supplies and the isolation
     -

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction
     - Used for
   * - slow_1p08V_125C
     - 1.08 V, 125 C
     - maximum RC
     - setup
   * - typ_1p20V_25C
     - 1.20 V, 25 C
     - nominal RC
     - power and static drop
   * - fast_1p32V_m40C
     - 1.32 V, -40 C (SRAM macros at 1.32 V, -55 C, the kit's only fast view)
     - minimum RC
     - hold

Integration as a hard block
---------------------------

A chip that places the slice as a macro uses the LEF and Liberty of
gldpc_slice, merges the slice's GDS at stream-out and loads the UPF at the
slice's instance. The netlist with supply pins serves the chip's LVS. The
views of gldpc_core are not needed. The slice's GDS already holds the cell
gldpc_core, so merging the partition's GDS as well would define that cell
twice.

The Liberty views are written from the func_on constraints. The func_off and
shift modes were timed at the slice itself, where slack passes in all three
modes at the three corners (66 of 66 items, slice-nodecks-2), and flat across
both levels (flat-3).

Constraints
-----------

Each hand-off SDC (``constraints/LEVEL.MODE.CORNER.sdc``) is written by
``scripts/handoff_sdc.py`` from the committed constraints of the mode, with the
project's sourced files inlined. The port budgets count from the port register
nearest the mean clock arrival, and this register differs between corners, so
each file names the register of its corner as the ``-reference_pin`` of every
port delay. Drivers, loads, uncertainties and derates are those of the
committed constraints, and every clock is propagated.

``make check-handoff-sdc`` reads each file in OpenSTA with the hand-off netlist
and SPEF of its level, the kit's libraries of the corner and, for gldpc_slice,
the Liberty views of gldpc_core that the slice's sign-off read, so that only
the constraints can differ. The constraints that the timer then holds must
equal those of the sign-off session line for line, and the worst setup and
hold slack must lie within 2 ps of the sign-off figures. All 15 files (9 of
gldpc_slice, 6 of gldpc_core) met both with no difference, for example
gldpc_slice func_on slow at +1.071 ns setup and +0.267 ns hold, measured on
the build of commit 2347866 from the release-1 layout and sign-off runs.
``make check-handoff-sdc-fault`` shows the check failing on a file that
sources a missing helper.

Liberty views against flat timing
---------------------------------

The Liberty views of both levels are written by ``flow/handoff_views.tcl``, one
session a corner, from the sign-off's SPEF of that corner and from the
constraints without their set_driving_cell lines. The partition's sessions
read a copy of its sign-off parasitics in
``build/flow/gldpc_core/signoff_parasitics/``, because every sign-off run
empties its folder. The copy is taken after the partition's sign-off run, and
only while the DEF of that run equals the final DEF (``make
core-signoff-parasitics``). The slice's sessions read these views of
gldpc_core, and so does the slice's own sign-off (`Partition views at the
slice`_).

``make check-views-flat`` times the slice's slow and fast views under a
wrapper, and both levels' netlists and SPEF flat, with the same func_on
constraints. Every port budget counts from the clock pin, moved by the late
clock arrival at the sign-off's reference register. Data inputs and the clock
pins are driven by sg13g2_buf_4 and outputs loaded with 10 fF. A port at which
a view gives more than 10 ps more slack than flat timing fails the check, and
``make check-views-flat-fault`` shows it failing on the fast view read at the
slow corner. ``make check-views-flat`` also runs the comparison with the slew
of flat timing at each clock pin in place of its driving cell, and ``make
handoff`` runs both.

A Liberty pin is one lumped capacitance, and a driver's delay into it differs
from its delay into the wire behind the pin. Each clock port therefore drives
one buffer at its pin (`Clock ports`_), so the capacitance of the clk pin in
the view is the buffer's input, 0.018 pF at the slow corner. In release 1.1
the pin carried its whole net (0.118 pF), and the view was up to 19.8 ps
(slow) and 14.5 ps (fast) more optimistic than flat at the core_clk ports.

Two kinds of path are compared in a form that a view can express, and the
check prints each of them with its reason.

- rst_n, axi_aresetn and rail_good are bounded to one core period (6.666 ns) by set_max_delay
  with the clock latency ignored. A view folds the clock's insertion delay into
  its arc to the register, so both sessions time these bounds with the
  latency counted. The chip must hold the bound itself, since the view cannot
  show it.
- In flat timing, the same bound also ends on the A1 pins of three reset
  multiplexers (_540_, _541_ and _542_), which case analysis shuts in func_on.
  No arc of a view reaches such a pin, so these ends are left out. Their flat
  slack is +6.21 ns (slow) and +7.00 ns (fast).

Measured with the partition of release 1.1 and the slice laid out again with
its clock port buffers, with the views written by make handoff and the clock
pins driven by sg13g2_buf_4 (worst slack of the group in ns, and the
difference view minus flat in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Slow, view / flat
     - Slow, difference
     - Fast, view / flat
     - Fast, difference
   * - ``llr_*`` inputs
     - setup / hold
     - 1.651 / 1.649, 0.349 / 0.352
     - +2, -3
     - 2.962 / 2.961, 0.117 / 0.119
     - +1, -1
   * - llr_ready
     - setup / hold
     - 2.285 / 2.291, 1.054 / 1.052
     - -6, +2
     - 3.296 / 3.298, 0.346 / 0.346
     - -2, 0
   * - dec_ready
     - setup / hold
     - 1.480 / 1.478, 0.646 / 0.648
     - +2, -2
     - 2.902 / 2.901, 0.229 / 0.230
     - +1, -1
   * - ``dec_*`` outputs
     - setup / hold
     - 1.681 / 1.689, 0.306 / 0.305
     - -8, +1
     - 3.095 / 3.096, 0.093 / 0.092
     - -1, +1
   * - ``s_axi_*`` inputs
     - setup / hold
     - 2.708 / 2.713, 0.413 / 0.415
     - -4, -2
     - 4.954 / 4.956, 0.137 / 0.138
     - -3, -1
   * - ``s_axi_*`` outputs
     - setup / hold
     - 4.561 / 4.563, 0.222 / 0.221
     - -2, 0
     - 5.662 / 5.663, 0.065 / 0.065
     - -2, +1
   * - scan_in
     - setup / hold
     - 1.254 / 1.255, 0.518 / 0.519
     - -1, -2
     - 2.999 / 2.999, 0.145 / 0.146
     - 0, -1
   * - scan_out
     - setup / hold
     - 2.542 / 2.545, 0.776 / 0.773
     - -3, +2
     - 3.407 / 3.408, 0.227 / 0.226
     - -1, +1
   * - rst_n, axi_aresetn, rail_good
     - setup
     - 8.502 / 8.503
     - -1
     - 7.722 / 7.722
     - 0

At a single port the view is at most 3.0 ps (slow, dec_status[6] hold) and
1.5 ps (fast, s_axi_rdata[31] hold) more optimistic than flat timing. With the
flat slew at the clock pins (0.053 ns rise and 0.043 ns fall on clk at the
slow corner, 0.023 ns and 0.019 ns at the fast corner) it is at most 2.8 ps
(slow, s_axi_araddr[2] hold) and 1.5 ps (fast, scan_in[0] hold).

Partition views at the slice
----------------------------

The slice is placed and routed with the partition's views of the layout flow,
which ``flow/views.tcl`` writes from the router's own extraction. Views
written that way gave up to 242 ps more slack than flat timing (dec_data[48],
setup, slow). The slice's sign-off and the hand-off's timing of the partition
at the slice (``make check-handoff-sdc``) therefore read the partition's
hand-off views, written from its sign-off parasitics. ``make signoff`` runs the partition's
sign-off, copies its parasitics out, writes these views and only then runs the
slice's sign-off. On the same layout as the table above, the slice's sign-off
timing gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's views of gldpc_core
     - Hand-off views of gldpc_core
   * - setup slack, func_on, slow
     - +1.135 ns
     - +1.091 ns
   * - setup slack, func_on, typical
     - +2.215 ns
     - +2.282 ns
   * - every hold figure
     - +0.049 ns (fast)
     - unchanged

Both were measured by the sign-off's timing group alone, on configurations
of the slice that differ only in the partition's views.

Flat integration
----------------

For timing or power analysis across the slice boundary, the chip links the
final netlists of both levels, reads the partition's SPEF under the instance
path of u_core and the slice's SPEF under the slice's instance, and applies
the SDC of the mode. Run flat-3 timed the slice in this way in all three modes
at the three corners, with setup slack +0.893 ns (func_on, slow) and hold slack
+0.011 ns (fast, inside the strip). The partition's LEF and Liberty are the
views with which the slice was signed off. They time the slice's netlist with
the partition as a block.

Layout
------

The slice uses Metal1 to TopMetal1. TopMetal2 is left to the chip, which
routes nothing below TopMetal2 over the slice. The layout has no metal fill,
and no shape lies on any of the kit's filler layers (drc-slice-1). The chip's
fill must cover the slice.

``make density-slice`` runs the kit's density deck (``run_drc.py
--density_only``) on the merged GDS and writes each layer's density over the
die and the number of 800 x 800 um windows, stepped 400 um, that break the
deck's window rules (AFil.g2 and AFil.g3 for Activ, MnFil.h and MnFil.k for
Metal1 to Metal5). The same windows are also measured directly on the GDS.
The deck took 634 s on 4 threads and counts the die as the layout's
extent, 2800.32 x 1750.14 um. Measured on the release-3 GDS (release 1.2),
in the build of that run:

.. list-table::
   :header-rows: 1

   * - Layer
     - Die (%)
     - Die limits (%)
     - Windows (%)
     - Window limits (%)
     - Windows below the limit
   * - Activ
     - 33.48
     - 35 to 55
     - 30.6 to 36.2
     - 25 to 65
     - 0
   * - GatPoly
     - 24.02
     - 15 or more
     -
     -
     -
   * - Metal1
     - 25.58
     - 35 to 60
     - 21.0 to 30.1
     - 25 to 75
     - 7
   * - Metal2
     - 14.18
     - 35 to 60
     - 7.3 to 25.4
     - 25 to 75
     - 25
   * - Metal3
     - 18.69
     - 35 to 60
     - 12.3 to 31.0
     - 25 to 75
     - 19
   * - Metal4
     - 16.88
     - 35 to 60
     - 10.1 to 29.0
     - 25 to 75
     - 22
   * - Metal5
     - 25.50
     - 35 to 60
     - 21.7 to 33.3
     - 25 to 75
     - 7
   * - TopMetal1
     - 22.75
     - 25 to 70
     -
     -
     -
   * - TopMetal2
     - 0.00
     - 25 to 70
     -
     -
     -

The chip's fill must bring up Activ, Metal1 to Metal5 and TopMetal1 over the
slice, and Metal2 to Metal4 most, since they lie furthest below both the
die's 35% and the windows' 25%. TopMetal2 is the chip's own layer above the
slice. No layer exceeds an upper limit, and GatPoly meets its minimum. This is
a measurement for the chip's fill and not an item of the sign-off.
The kit's SRAM layouts contain empty edge and corner cells
(``RM_IHPSG13_?P_BITKIT_16x2_*``), which a GDS merge may report.

Pins
====

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Count
     - Place
   * - signal pins
     - Metal2
     - 281
     - south edge, 4.80 um apart with a further 24 um between groups, centres
       from x = 680.16 to 2120.16 um
   * - VDD_DEC
     - TopMetal1
     - 4
     - over the partition, at the taps
   * - VSS
     - TopMetal1
     - 6
     - three over the partition, three in the strip, at the taps
   * - VDD_AON
     - TopMetal1
     - 4
     - in the strip, at the taps

The order of the signal pins and the x of each group are given in *GLDPC
slice: pin order*, and ``doc/pin_order.csv`` lists each pin. The taps are
given in `Supplies and static drop`_.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period (ns)
     - Modes
     - Relation
   * - core_clk
     - clk
     - 6.666
     - func_on, func_off
     -
   * - axi_clk
     - axi_aclk
     - 13.332
     - func_on, func_off
     - clk divided by two, rising edges aligned
   * - shift
     - clk
     - 40.0
     - shift
     - tester clock, 25 MHz
   * - shift_axi
     - axi_aclk
     - 40.0
     - shift
     - the same tester clock

The slice has no clock divider. The chip must deliver axi_aclk at the
boundary as clk divided by two from the same source, with each rising edge of
axi_aclk on a rising edge of clk at the slice's pins. In the chip's
constraints axi_aclk is therefore a clock generated from the chip's core clock
and divided by two. The slice's constraints declare both clocks at their ports
with rising edges at time zero, and they add an uncertainty of 0.400 ns for
setup and 0.05 ns for hold between them. Both clocks are expected to run
whenever VDD_AON is up. Stopping either is not covered by the specification.

The paths between the two clocks (configuration registers into the sequencer
and the partition, status and counters into the AXI read data) are timed as
synchronous. An offset between clk and axi_aclk at the pins is taken directly
from their slack. The offset that the slice tolerates has not been measured. In
the endpoint report of slice-nodecks-2 the worst crossing endpoints have a hold
slack of 0.199 ns (axi_clk to core_clk) and 0.233 ns (core_clk to axi_clk) at
the fast corner, and a setup slack of 1.648 ns (axi_clk to core_clk) at the
slow corner. That report keeps only the worst path of each endpoint, so a
crossing path behind a worse path of its endpoint is not counted.

Clock ports
-----------

Each clock port drives exactly one sg13g2_buf_16 (clk_port_buffer and
axi_aclk_port_buffer), which ``flow/clock_ports.tcl`` inserts after global
placement and fixes in the free site of the strip's lowest row nearest the
pin. The clocks are still declared at the ports, and the tree is built below
each buffer. The AXI clock's delay cells stand behind its buffer, so no other
cell loads the pin.

The decoder clock gate lies about 1.3 mm east of clk, and the tree builder
puts the core clock's root beside it, so clk_port_buffer drives that trunk
alone. An sg13g2_buf_8 in its place left 0.221 ns of slew at the end of the
trunk at the slow corner, over the tree's aim of 0.20 ns. Slew on the
core clock's trunk with the sg13g2_buf_16 and the SDC's driving cell, from the
sign-off's parasitics (rise, ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow
     - Typical
     - Fast
   * - clk_port_buffer/A (the clk pin)
     - 0.053
     - 0.034
     - 0.024
   * - clk_port_buffer/X
     - 0.088
     - 0.041
     - 0.020
   * - u_decoder_clock_gate.u_cell/CLK and the tree's root
     - 0.162
     - 0.127
     - 0.104

The worst slew at a register's clock pin is 0.093 ns at the typical corner,
against the limit of 0.15 ns.

Insertion delay and skew
------------------------

The core clock reaches the partition through the decoder clock gate, and the
strip's core_clk registers are balanced to the partition's registers, whose
insertion delay the partition's timing view gives. The AXI clock's tree starts
behind delay cells (thirteen in the layout of slice-nodecks-2, twelve behind
the port buffer) to bring its registers close to the core clock's (*Layout of
gldpc_slice*). Mean arrivals at the strip's registers and the skew of the port
registers, measured in slice-nodecks-2 and then with the clock port buffers on
the same partition (ns, slice-nodecks-2 / port buffers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - core_clk, mean arrival
     - 3.510 / 3.283
     - 2.195 / 2.066
     - 1.470 / 1.392
   * - axi_clk, mean arrival
     - 3.397 / 3.150
     - 2.140 / 1.986
     - 1.442 / 1.338
   * - core_clk, port register skew (530 registers)
     - 0.035 / 0.042
     - 0.021 / 0.023
     - 0.014 / 0.022
   * - axi_clk, port register skew (60 registers)
     - 0.008 / 0.007
     - 0.006 / 0.002
     - 0.005 / 0.004

The limit on the port register skew is 0.5 ns. Inside the partition the
port register skew is 0.075 ns at slow, 0.077 ns at typical and 0.069 ns at
fast over 2,532 port registers, and the clock reaches its registers 2.360 ns
(slow) after its clock pin (core-signoff-3).

Port timing
===========

The budgets count from the mean arrival of the port's clock at the slice's
port registers, not from the clock pin. They therefore hold as signed off
when the chip clocks the framer's and the AXI master's registers at the same
time as these registers, with its tree balanced to the insertion delays that
the Liberty views carry.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max (ns)
     - Output delay, min / max (ns)
   * - llr_data, llr_valid, llr_last, dec_ready
     - core_clk
     - 0 / 3.4
     -
   * - llr_ready, dec_data, dec_valid, dec_last, dec_status
     - core_clk
     -
     - 0 / 3.4
   * - s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_wdata, s_axi_wstrb,
       s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arprot, s_axi_arvalid,
       s_axi_rready
     - axi_clk
     - 0 / 8.3
     -
   * - s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
       s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid
     - axi_clk
     -
     - 0 / 8.3
   * - scan_in[8:0], scan_out[8:0] in func_on and func_off
     - core_clk
     - 0 / 3.4
     - 0 / 3.4
   * - scan_in[9], scan_out[9] in func_on and func_off
     - axi_clk
     - 0 / 8.3
     - 0 / 8.3
   * - all data ports in shift
     - shift or shift_axi
     - 0 / 10.0
     - 0 / 10.0
   * - rail_good, rst_n, axi_aresetn
     - asynchronous
     - at most 6.666 ns to the first flop (40 ns in shift), no hold check
     -
   * - scan_en, scan_mode
     - constant
     - 0 in func_on and func_off, 1 in shift, not timed
     -

The framer and AXI budgets are the specification's limits in
``signoff/gldpc_slice.limits.toml``, and the scan and shift budgets are set
in ``signoff/gldpc_slice.toml``. The inputs, clocks included, were timed as
driven by sg13g2_buf_4, and the outputs with a load of 10 fF. A weaker driver
or a heavier load must be timed with the Liberty views.

Slack beyond the budgets in func_on, from the endpoint report of
slice-nodecks-2 (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, slow
     - Hold slack, fast
   * - framer inputs
     - 1.211 (dec_ready)
     - 0.057 (llr_data[15])
   * - framer outputs
     - 1.519 (dec_data[61])
     - 0.157 (dec_data[41])
   * - AXI inputs
     - 2.430 (s_axi_araddr[2])
     - 0.072 (s_axi_wdata[9])
   * - AXI outputs
     - 4.638 (s_axi_rdata[30])
     - 0.156 (s_axi_wready)
   * - scan inputs
     - 1.128 (scan_in[0])
     - 0.043 (scan_in[9])

The partition is budgeted at 2.2 ns each way against its mean arrival in
func_on and 10 ns in shift. It applies only between the strip and the
partition, and flat-3 times that boundary directly (into u_core at the fast
corner, hold +0.062 ns).

Supplies and static drop
========================

The chip feeds the slice at fixed TopMetal2 taps. Each tap is taken on the
nearest TopMetal1 strap of its net, and the slice's pin there is the feed
point below. Coordinates are from the die's south-west corner, with W =
2800.32 um and H = 1750.14 um. The feed points are those of the sign-off
configuration (``signoff/gldpc_slice.toml``, table power).

.. list-table::
   :header-rows: 1

   * - Net
     - Tap
     - Tap point (um)
     - Feed point on TopMetal1 (um)
     - Strap width (um)
   * - VDD_DEC
     - x = W/8, 3W/8, 5W/8, 7W/8 at y = 3H/4
     - x = 350.04, 1050.12, 1750.20, 2450.28 at y = 1312.605
     - x = 363.27, 1043.67, 1761.87, 2442.27 at y = 1312.605
     - 4.50
   * - VSS
     - x = W/6, W/2, 5W/6 at y = H/2
     - x = 466.72, 1400.16, 2333.60 at y = 875.07
     - x = 457.77, 1402.77, 2347.77 at y = 875.07
     - 4.50
   * - VSS
     - x = W/6, W/2, 5W/6 in the middle of the strip
     - x = 466.72, 1400.16, 2333.60 at y = 41.58
     - x = 495.12, 1402.32, 2309.52 at y = 41.58
     - 3.60
   * - VDD_AON
     - x = W/8, 3W/8, 5W/8, 7W/8 in the middle of the strip
     - x = 350.04, 1050.12, 1750.20, 2450.28 at y = 41.58
     - x = 362.82, 1043.22, 1723.62, 2479.62 at y = 41.58
     - 3.60

A feed point lies at most 18.9 um from its tap over the partition and 37.8 um
in the strip (*Floorplan*, Supply taps). Over the partition each feed point
is a landing pad as wide as the strap under it and 10.08 um tall. The
chip's TopMetal2 must reach the pad or strap at each feed point. VDD_DEC
enters the partition only at its four pads, because the slice carries no
other VDD_DEC metal. The grounds of the strip and the partition are joined in
metal at 37 straps along the partition's south edge.

The drop of each level was computed with its supplies fed at these points
alone and held ideal there, and the chip's drop up to the taps comes on top.
Fewer taps raise the drop. With two of the four VDD_AON taps left out, the
strip's check reads 1.31% against its share of 0.4% (closure-2).

Drop budget
-----------

The requirement of at most 2% per rail at 1.25 times peak power is 1.6% at
the workload's peak power, since a static drop scales with the current. The
limits in ``signoff/gldpc_core.limits.toml`` and
``signoff/gldpc_slice.limits.toml`` share it as 1.2% for gldpc_core and 0.4%
for gldpc_slice, because the drops of the two levels add. Figures are in
percent of 1.20 V at the typical corner, the partition at its decode workload
(175.1 mW) and the strip at its streaming workload.

.. list-table::
   :header-rows: 1

   * - Rail
     - gldpc_core (share 1.2%)
     - gldpc_slice (share 0.4%)
     - Sum (of 1.6%)
   * - VDD_DEC
     - 1.006% (12.1 mV), core-signoff-3
     - no VDD_DEC metal but the landing pads, not measured separately
     - 1.006% and the pads
   * - VSS
     - 0.985% (11.8 mV), core-signoff-3
     - 0.318% (3.81 mV) by the sign-off check, closure-2; 0.307% with the
       partition's return current at the joined straps (``make
       check-ir-strip``, closure-2)
     - 1.303%
   * - VDD_AON
     - no load
     - 0.263% (3.16 mV), closure-2
     - 0.263%

The worst points of the partition lie at its south edge below the spine, at
(1449.1, 120.5) um on VDD_DEC and (1172.9, 132.7) um on VSS in the
partition's coordinates (core-signoff-3). The power figures come from
simulations without cell delays and leave out glitch power.

The chip's taps carry the following currents, computed from the powers of
the same runs at 1.20 V. The split between the taps of one net has not been
measured.

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Current (mA)
     - At 1.25 times (mA)
   * - VDD_DEC
     - 175.1 (core-signoff-3)
     - 175.1 / 1.20 = 145.9
     - 182.4
   * - VDD_AON
     - 184.0 - 175.1 = 8.9 (slice-nodecks-2)
     - 8.9 / 1.20 = 7.4
     - 9.3
   * - VSS
     - 184.0 (slice-nodecks-2)
     - 184.0 / 1.20 = 153.3
     - 191.7

Power-down and power-up
=======================

The board switches VDD_DEC, and the die has no power switch. The UPF
(``constraints/gldpc_slice.upf``) places everything but u_core in PD_AON on
VDD_AON and u_core in PD_DEC on VDD_DEC, both with VSS as ground. Its power
state table allows two states, both rails on (func_on) and VDD_DEC off
(func_off), so VDD_AON must come up before VDD_DEC and go down after it. Both
rails are at the same voltage and need no level shifter. The supply states
give the nominal 1.20 V of the typical corner, and the slow (1.08 V) and fast
(1.32 V) corners of the table of corners bound each rail. Nothing in the
partition is retained.

rail_good is high while VDD_DEC is within its limits. The chip's monitor must
lower it before VDD_DEC leaves its limits and raise it only after VDD_DEC is
back within them.

The sequencer in the strip is controlled through these registers (the full
map is in *GLDPC slice: interface*):

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Field
     - Use
   * - CTRL
     - 0x04
     - [8] pd_req
     - 1 requests power-down, 0 withdraws the request
   * - PD_WAIT
     - 0x14
     - [15:0]
     - bound of each wait of the power-down sequence, clk cycles, reset 4,096
   * - STATUS
     - 0x08
     - [2:0] state, [3] decoder on, [4] rail_off_ok, [5] isolation, [6]
       rail_good synchronized
     - states 0 OFF, 1 RESET, 2 WAKE, 3 ON, 4 STOP_IN, 5 DRAIN, 6 DOWN

Power-down
----------

#. Software sets CTRL.pd_req. The request reaches the sequencer at the third
   clk edge after the edge that takes the write (*GLDPC slice: interface*,
   Where requests meet). A memory BIST run that is in progress is finished
   first.
#. In STOP_IN, input stops at once if no input frame is open, else after the
   beat with llr_last. If PD_WAIT cycles pass first, input stops at once. The
   partial frame is abandoned and counted in DISCARDED when DOWN resets the
   decoder, and completes as usual if the request is withdrawn before.
#. In DRAIN, the sequencer waits until the partition is idle, no frame is
   owed and the output port is empty. If PD_WAIT cycles pass first, each
   frame still owed is closed by the strip with one aborted beat.
#. In DOWN, isolation is raised, then the decoder clock stops, then the
   decoder reset is asserted, one cycle apart. STATUS shows state 6 from the
   first of these steps and rail_off_ok after the last. Software waits for
   rail_off_ok before the rail drops.
#. The board may drop VDD_DEC. The fall of rail_good changes nothing in DOWN.

PD_WAIT is counted separately in STOP_IN and DRAIN, so with the default of
4,096 cycles the two waits last at most 2 x 4,096 = 8,192 cycles, 54.6 us at
6.666 ns, and at the largest value 2 x 65,535 = 131,070 cycles, 873.7 us. The
request's synchronizer and the two steps of DOWN add a few cycles, and a BIST
run in progress up to 20,492 cycles (136.6 us). The output wait ends early
only if the framer takes the decoded beats.

Power-up
--------

#. The board brings VDD_DEC up and raises rail_good.
#. Software clears CTRL.pd_req. DOWN waits for the synchronized rail_good
   and then goes through OFF to RESET, which runs the decoder clock with the
   decoder reset held for 8 cycles, and on to WAKE, which releases the reset
   and keeps isolation on for 2 more cycles.
#. In ON, isolation is released and input is accepted. STATUS shows state 3 and
   decoder on.

The order of the first two steps is free, since DOWN waits for both. A
request withdrawn before the rail drops takes STOP_IN or DRAIN straight back
to ON, and DOWN back through OFF. The number of cycles from the write to
STATUS.decoder_on has not been measured.

Rail loss
---------

A fall of rail_good without a request sets the rail-loss flop
asynchronously, which raises isolation at once. llr_ready and dec_valid at
the ports change only on clk edges, and a beat already offered at the output
port stays offered until it is taken. The sequencer goes to OFF and resets
the decoder, even after a dip shorter than one clock period. Each frame that
was owed (at most three) is closed in order by one aborted beat, and a
partial input frame is discarded through the next llr_last. When rail_good
is high again and no request is pending, the sequencer powers the decoder up
as above, without software (*GLDPC decoder slice: specification*, Power
sequencing and Always-on strip).

Clamps
------

The clamps are ordinary gates on VDD_AON in the RTL (``gldpc_clamp``), driven
by the isolation enable ``u_isolation_driver/X``, which is active high. The UPF
names this pin as the isolation signal, located in the parent. A chip flow that
reads the UPF must accept these gates as the isolation and add no isolation
cells. The partition's inputs come from always-on drivers and have no
isolation. Clamp values (*GLDPC decoder slice: specification*, Power
sequencing):

.. list-table::
   :header-rows: 1

   * - Partition output
     - Clamp value
     - UPF strategy
   * - llr_ready, dec_valid, dec_last
     - 0
     - iso_dec_low
   * - dec_data, dec_status[7:0]
     - 0
     - iso_dec_low
   * - sts_discard
     - 0
     - iso_dec_low
   * - bist_busy, bist_done, bist_fail
     - 0
     - iso_dec_low
   * - scan_out
     - 0, isolation held off in scan_mode
     - iso_dec_low
   * - sts_idle
     - 1
     - iso_dec_high

sts_frame_done, sts_converged and dec_status[15:8] have no load in the slice
and therefore no clamp. Sign-off does not judge the UPF. The isolation is
verified by a four-state simulation of the slice with the partition's
outputs unknown (11,740 checks, 708 of them with isolation on, *Own checks on
the routed layouts*).

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Minimum length
     - Clears
   * - core reset
     - rst_n, active low
     - 4 clk cycles
     - core_clk logic of the strip, and the partition through the sequencer
   * - AXI reset
     - axi_aresetn, active low
     - 4 axi_aclk cycles
     - AXI registers and handshake
   * - decoder reset
     - internal, the rst_n pin of u_core
     - held 8 clk cycles by the sequencer
     - the partition

Both external resets assert asynchronously and release through two-flop
synchronizers of their own clock and need no timing relation to the clocks. The
minimum lengths count edges of the running clock. With these lengths all
control outputs of the slice are known for the 400 clk cycles after release, on
the RTL and on the slice's netlist (*Own checks on the routed layouts*).

A reset of one domain alone (*GLDPC decoder slice: specification*, Clocks,
resets and modes):

* rst_n resets the strip's core_clk logic and the counters, and the sequencer
  returns to OFF with the partition reset. After the release the sequencer
  powers the decoder up from OFF as usual, or goes to DOWN if CTRL.pd_req is
  still set. The AXI registers keep their values. An output frame that was
  being sent is dropped without a closing beat, and the receiver must drop its
  partial frame.
* axi_aresetn returns the AXI registers to their reset values, which
  withdraws a power-down request and restores the default configuration for
  the next frame. Decoding and streaming go on. A write in the first cycle
  after the release is taken.
* The decoder reset alone, from a power cycle or a rail loss, restarts the
  partition. The strip discards input only if a frame was open, and closes
  each frame owed with an aborted beat.

No port accepts a transfer while the logic behind it is in reset. After
rst_n the strip discards input beats through the next llr_last, because a
frame may have been cut. The first frame sent is then the second one that
ends. A framer that starts at a frame boundary can end the discard with one
beat that has llr_last set. Discarded beats are counted in DISCARDED.

Scan
====

Scan flops are mux-D flops with reset (sg13g2_sdfrbpq_1). No chain crosses a
power domain or a clock, and no chain ends on the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain (scan_in and scan_out bit)
     - Level
     - Domain
     - Clock port
     - Flops
   * - 0 to 7
     - gldpc_core
     - PD_DEC
     - clk
     - 1,474 or 1,475 (11,797 in all)
   * - 8
     - strip
     - PD_AON
     - clk
     - 1,059
   * - 9
     - strip
     - PD_AON
     - axi_aclk
     - 64

To shift, both rails are on and scan_mode is held high for the whole test.
rst_n and axi_aresetn are pulsed low once and then held high, scan_en is high
while the chains shift, and both clock pins carry one tester clock at 25 MHz
(40 ns). In scan_mode the internal resets follow rst_n, the AXI-side resets
follow axi_aresetn, isolation is held off whatever rail_good does and the
decoder clock gate is transparent. Chains 0 to 7 then pass through the clamps
and a scan_mode gate to scan_out[7:0]. Outside scan_mode these outputs are
low. A load of the longest chain takes 1,475 shift cycles, 59.0 us at 40 ns.

The spare flops (sg13g2_dfrbpq_1, `Spare cells`_) have no scan input and
lie on no chain. The scan checks accept them because the spare maps name
them, and fail on any other flop without a scan input.

The shift simulation passes on the routed netlists of both levels, with all
12,920 scan flops on a chain and the pattern unchanged after 1,731 shift
cycles (*Own checks on the routed layouts*). Capture, with scan_mode high and
scan_en low, is not a timing mode, and scan_en is held constant by case
analysis in each mode. Neither is timed. No test patterns and no fault
coverage figure are delivered.

Memory BIST
===========

The BIST tests all sixteen SRAM macros at once through the macros' BIST ports.
It runs March C-, extended by a read after each write and by a doubled read
at the start of each read element, 20 operations per address in four passes
(*GLDPC decoder slice: specification*, Memory BIST). The added operations are
the write-then-read and read equivalent stress operations of *IDDT-Based
Fault Detection and Localization in 10-T Sub-Threshold SRAM Memory Array*,
sections 2 and 4, and *Stability Fault analysis in Sub-threshold SRAM using
Wavelet transform*, section II.B. Only their operation sequence is applied,
because their stress conditions need circuits that the kit's macros lack.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Field
     - Use
   * - BIST
     - 0x0C
     - [0], write only
     - write 1 to start a run
   * - STATUS
     - 0x08
     - [8] bist_busy, [9] bist_done, [10] bist_pass
     - progress and result
   * - BIST_FAIL
     - 0x10
     - [15:0]
     - fail flag of each macro

A start is taken only while the sequencer is in ON, the decoder is idle, no
power-down request is pending and no run is in progress. Otherwise it is
ignored. On release 1.3 parts (ID 0x474C4402) every write of 1 to BIST[0]
clears STATUS.bist_done, which is set again only at the end of a run, so a
STATUS read two or more axi_aclk edges after the write's response shows
bist_busy = 1 or, for a start that ran nothing, bist_busy = 0 and bist_done
= 0. On release 1.2 parts (ID 0x474C4401) a start that runs nothing leaves
the previous run's result, and software reads STATUS.bist_busy after the
write to see that the run has begun. During the run the partition takes no
beat. The strip's input buffer takes up to five beats of an offered frame,
then llr_ready is low and the frame waits. A run takes 20,492 clk cycles
(136.6 us) from the edge at which the partition takes the start. The
bench run bist of slice-nodecks-2 measured 20,510 clk cycles from the start
of the AXI write to the STATUS read that showed bist_done. The memory
contents are not kept, which does not matter because a run starts only with
the decoder idle.

A macro has passed when bist_done is high and its flag is low. A flag is set at
the first mismatch of its macro and holds until the next start. It names the
macro only, not the address, bit, element or port. The strip holds the flags
from the end of a run until the next accepted start, and bist_done until the
next start request, also across a power-down. bist_pass reads bist_done with
no flag set. A rail loss during a run stops it and leaves bist_done low, and
the run must be started again after power-up.

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bits
     - Instances under u_core.u_memories
     - Macro
   * - 0 to 7
     - u_llr_bank_0 to u_llr_bank_7
     - RM_IHPSG13_1P_64x64_c2_bm_bist
   * - 8 to 15
     - u_msg_bank_0 to u_msg_bank_7
     - RM_IHPSG13_2P_256x32_c2_bm_bist

Where each bank sits is given in *Floorplan*, Macro columns. The BIST passes
on the routed netlists of both levels, and with a faulty message bank 5 and
a faulty LLR bank 2 it reports 0x2000 and 0x0004, the faulty macro alone
(*Own checks on the routed layouts*).

Spare cells
===========

Both levels hold islands of spare cells in the base layers, so that a later
logic change can be made in the metal layers alone. An island is one row of
17 cells, 49.44 um wide and 3.78 um tall, in its level's own rows and power
domain. Every input of a spare cell is tied low by a tie cell of the same
island, and every output is open.

.. list-table:: One island
   :header-rows: 1

   * - Function
     - Kit cell
     - Cells
     - Inputs
   * - inverter
     - sg13g2_inv_1
     - 2
     - A
   * - buffer
     - sg13g2_buf_1
     - 2
     - A
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - A, B
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - A, B
   * - AND-OR, (A1 and A2) or B1
     - sg13g2_a21o_1
     - 1
     - A1, A2, B1
   * - OR-AND-invert, not ((A1 or A2) and B1)
     - sg13g2_o21ai_1
     - 1
     - A1, A2, B1
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - A0, A1, S
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - A, B
   * - flop with reset, without scan
     - sg13g2_dfrbpq_1
     - 1
     - D, CLK, RESET_B
   * - tie low
     - sg13g2_tielo
     - 4
     -

The 26 inputs of an island share its four tie cells, seven or fewer on each,
within the kit's fanout limit of 8. The kit has no OR-AND cell without the
inversion, so sg13g2_o21ai_1 stands for it. The flop's clock and reset are
tied low too, so the flop is held in reset and its output is a known 0 in a
four-state simulation. It is a plain flop, and it lies on no scan chain.

.. list-table:: Islands by level
   :header-rows: 1

   * - Level
     - Domain
     - Islands
     - Grid
     - Spare cells and ties
     - Share of the logic cells
   * - gldpc_core
     - PD_DEC (VDD_DEC)
     - 18
     - 6 x 3 at 462.9 x 548.1 um
     - 234 and 72
     - 0.49% of the 47,887 cells of synthesis, 0.42% of the 55,089 after
       global placement
   * - gldpc_slice (strip)
     - PD_AON (VDD_AON)
     - 2
     - 2 x 1 at 1398.7 um
     - 26 and 8
     - 0.65% of the strip's 4,019 cells of synthesis, 0.57% of the 4,579
       after global placement

The islands are created after global placement (``flow/spares.tcl``). The
grid covers the level's rows, with its pitch and island count set in
``flow/settings/LEVEL.tcl``. Each island is placed at the free row span
nearest its grid point. The rows under the macros and under the partition
were cut at the floorplan, so no island lies over a macro, and at the slice
every island lies in the strip. Ten of the partition's islands lie within
0.2 um of their grid points. Four lie 18.9 um away in a macro channel, and
the four whose grid points fall on a macro lie 45.0 to 60.5 um away, between
or beside the macros. ``build/flow/LEVEL/reports/spares.rpt`` lists each
island's grid point and place.

The spare cells are placed FIRM, so the legaliser moves the logic cells out
of their way and no later stage moves them. The gates and ties are set
dont-touch, so repair neither sizes, buffers nor removes them. The flops are
left free, because any step that rewires a pin of a dont-touch cell stops with
ODB-0370, the clock tree builder among them. The cell counts of placement
(``build/flow/LEVEL/reports/place_cell_count.rpt``) list the spares and their
ties as the unit ``(spares)``, apart from the logic cells.

Spare map
---------

``make spare-maps`` writes ``build/flow/LEVEL/spares.csv`` from each final
DEF, and ``make handoff`` checks it against that DEF and hands it off as
``build/handoff/LEVEL_spares.csv``. Its first line says which DEF it was
generated from.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - instance
     - ``spare_II_KIND_N``, with II the island, numbered row by row from the
       south-west, and the tie nets named ``spare_II_tie_N``
   * - master
     - the kit cell
   * - x_um, y_um
     - lower-left corner of the cell in the level's own coordinates, so a
       spare of the partition lies 83.16 um higher in the slice
   * - orientation
     - DEF orientation of the row (N or FS)
   * - domain
     - PD_DEC or PD_AON, from the supply net on the cell's VDD pin

After a metal-only change the map has a sixth column, use, which names the
function of each spare that the change took and is empty for the others.

``make check-spares`` holds the map written after placement against each
final DEF. Every spare must be there with the same cell, place, orientation
and domain, no instance outside the map may carry the prefix, every spare
input must be on the net of a spare tie with at most 8 loads, and every spare
output must be open, except that a used spare has each input and its output
on a net. ``make check-spares-fault`` moves one spare by one site and takes out
another in copies of the final DEFs, and the check fails on each. The scan
checks accept a flop without a scan input only where a spare map names it.

Metal-only changes
------------------

A change that uses spares keeps every layer up to and including the contacts
(Activ, GatPoly, the wells, the implants and Cont) and redraws Metal1 to Metal5
with Via1 to Via4. TopMetal1 and the grid are not touched, and TopMetal2 is
the chip's. A change is made as follows.

#. Take the island nearest the logic to be changed from the map, since each
   island holds only one flop and one of each complex gate.
#. For each input that the change uses, cut the tie net's wire at the pin
   and route the new net to it. Inputs that the change leaves unused stay tied. A tie cell whose
   loads are all taken stays in place with its output open.
#. Route the cell's output, which is open, to its loads.
#. For the flop, cut the ties of D, CLK and RESET_B. Its clock comes from a
   leaf of the level's clock tree, and its reset from the level's reset net,
   and it must be timed again with its skew to the other registers.
#. Keep the names of the cells taken into use, since the sign-off's frozen
   figures follow instance names and count a renamed cell as removed and
   added. List each pin and its new net in a patch file with the use of each
   spare (``eco/spare_patch.txt``), write the map again from the changed DEF
   with ``scripts/spare_map.py write --patch``, which adds the column use,
   and hold it to that DEF with ``scripts/spare_map.py check``.

A spare of the partition is on VDD_DEC and loses its state when the rail is
off, and a signal from it into the strip must pass a clamp like every other
partition output. A spare flop taken into use has no scan input and lies on no
chain, and it adds a sink to the clock tree, which a change that keeps the
tree cannot do.

Release 1.3 is such a change on release 1.2's slice: eight spares of the
strip's island 01 and one rewired gate, 25 nets rerouted on Metal1 to
Metal5, and nine masks changed (Metal1 to Metal5, Via1 to Via4). The mask
list is ``build/eco_checks/mask_list.rst`` and goes into the hand-off with
the change's record (*Metal-only change of the slice (release 1.3)*). The
partition's files are release 1.2's. Island 01 has left one NAND2, one
inverter, two buffers and its flop; island 00 is untouched.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Figure
     - Run or record
   * - Whole sign-off of the slice
     - SIGNOFF OPEN, 31 checks passed (gldpc_slice-eco), drc and lvs among
       them; only the static drop on VDD_DEC is open, as a tool item
     - release-4 (release 1.2's slice: release-3, 30 checks passed)
   * - Static drop on VDD_DEC at the slice
     - The sign-off check puts the partition's current at the middle of its
       pin straps and reads 2.19% against 0.4%. The partition's own run
       judges that path from the same taps at 0.689%.
     - release-4 and release-3
   * - Rules not run
     - the density rules at both levels, and the kit deck's extra rules in
       the partition (they run at the slice, where the strip has 5,435 cells)
     - release-3
   * - Antennas through the partition's edge
     - The partition's abstract has no antenna values. Each net that
       crosses the partition's edge has a diode, and the stricter antenna
       deck of the sign-off notes finds no marker in the whole slice's GDS.
     - antenna-strict-1
   * - Bench mutants of the partition
     - 26 of 30 and 20 of 20 caught by the design's own bench, whose
       bist_faults run faults every bank, also at ``--release``. RTL
       assertions in the bench's runs catch survivors 7, 16 and 17, and the
       datapath unit bench catches 32.
     - release-4, *Surviving mutants of the sign-off bench*
   * - Rail loss inside a setup window
     - A zero-delay simulation cannot place the clamp edge inside a setup
       window. That only single first-stage flops load a clamped partition
       output is checked on the RTL by make check-clamp-readers. That each
       value such a flop can resolve to leaves the strip consistent (a beat
       or pulse dropped at the line's end, a beat moved or kept by the input
       handshake flop alone) is reasoned only.
     - *Design review*, C2 and H1
   * - Abstract timing
     - The slice's views are at most 3.0 ps more optimistic than flat
       timing at any port, with the clock pins driven by the SDC's cell. The
       reset bounds without clock latency are not expressed by a view.
     - `Liberty views against flat timing`_
