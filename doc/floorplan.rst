=========
Floorplan
=========

The slice is a rectangle of 2800.32 x 1750.14 um, 1.6:1 with its long side
south. An always-on strip 83.16 um tall (22 rows) runs along the whole south
edge and holds the port flops, clamps, sequencer and AXI4-Lite registers. The
decoder partition ``gldpc_core`` is the rectangle north of it, 2800.32 x
1666.98 um, and is hardened on its own. Every signal pin of both levels lies on
the south edge.

Outline
=======

The outline is sized for 48% starting utilization of the slice: standard cells
with scan flops, plus macros, over the core area at the floorplan. The figures
come from the synthesis of both levels at the slow corner that set the outline
(the units are listed in *Cell count of both levels*). Every
register is a flop with reset and becomes ``sg13g2_sdfrbpq_1`` (63.50 um2) in
place of ``sg13g2_dfrbpq_1`` (48.99 um2), so each adds 14.52 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Partition cells as synthesized
     - 46,415
     - 893,998
   * - Partition scan swap
     - 11,797 flops
     - 171,234
   * - Strip cells with scan flops
     - 4,027 (1,123 flops)
     - 96,966
   * - Message banks, 702.83 x 136.97 um
     - 8
     - 770,133
   * - LLR banks, 784.48 x 64.36 um
     - 8
     - 403,913
   * - Total
     -
     - 2,336,246

At 48% this needs 4,867,179 um2 of core. The core spans the full width W and
the height H less the 11.34 um below the strip's first row, so with W = 1.6 H

    1.6 H (H - 11.34) = 4,867,179, H = 1749.81 um.

H is rounded up to 463 rows of 3.78 um (1750.14 um) and W = 1.6 H to 5,834
sites of 0.48 um (2800.32 um). The slice then sits at 48.0%.

The outline follows the corrected size of about 46,000 partition cells at 64
lanes (*GLDPC decoder slice: specification*, section Sizing).

Partition utilization
---------------------

The 48% setting (``target_utilization`` in the flow settings of both levels)
is the slice's figure. The die is fixed by the outline above, so the setting
sizes nothing and is only held to the target. The floorplan check of the
partition counts the partition's own cells and macros over its own core,
which is 2777.28 x 1644.30 um (4,566,682 um2) because the partition keeps
margins of 11.52 um (east and west) and 11.34 um (north and south) inside its
outline. Both figures count the scan flops as swapped at the floorplan and the
tie cells (43 cells, 312 um2). Neither subtracts the macros' keep-outs or
counts rows, so these add nothing to the difference.

On the partition's floorplan of release-1 the check reads 49.56% (1,089,095
um2 of cells and 1,174,046 um2 of macros over 4,566,682 um2). The 1.56 points
above the setting are made up as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Utilization (%)
     - Change (points)
   * - Setting
     - 48.00
     -
   * - Slice at the outline's synthesis (table above), on the outline rounded
       to whole rows and sites (4,869,196 um2 of core)
     - 47.98
     - -0.02
   * - Slice with the synthesis of release-1: 49,071 partition cells of
       917,860 um2 before the scan swap (23,863 um2 more), strip 97,056 um2
     - 48.47
     - +0.49
   * - The partition's margin ring (101,396 um2, no cells) left out of the
       core
     - 49.50
     - +1.03
   * - The strip's band (201,119 um2, filled to 48.26%) and its cells left out
     - 49.56
     - +0.06

The margin ring is fixed by the outline and keeps the partition about 1.1
points above the slice for any synthesis. The rest follows the synthesis.
The slice's own check counts the partition's placed layout, with its repair
buffers, and reads 49.90% on the slice's floorplan of release-1.

The check allows the partition 47% to 50% at the floorplan, one point below
the setting and two above it. The upper two points hold the 1.1 points of the
margin ring and about one point of growth in synthesis. The partition sat at
49.04% with the outline's synthesis, and release-1 leaves 0.44 points below
the upper end (20,200 um2, 1.9% of the partition's cell area). A synthesis
that takes the partition out of the band gets a new outline, derived as above.

Release 1.2's clock-gated synthesis reads 49.39% on the partition's
floorplan (1,081,312 um2 of cells, 7,783 um2 less than release-1): the 131
clock gates add 4,041 um2, and the enable multiplexers that their gated
registers no longer need go. The slice's own check reads 49.77% (was
49.90%). The spare islands are placed after global placement, so they count
from the placement check on (partition 50.94% at placement).
After placement the check allows up to 54%, because placement adds buffers
(51.08% in release-1).

From release 1.4 on, the slice's floorplan check counts the partition's cells
as they stand at the partition's floorplan (synthesized, scan flops swapped),
which is the starting utilization that the outline is sized for, and the
slice's placement check counts the partition's placed layout with its repair
buffers. Before, both counted the placed layout, so the slice's floorplan
figure carried the partition's placement buffers. On the build of run
release-7 (the 150 MHz grade, release 1.3's die) the slice then read 50.09%
at the floorplan and failed; counted at the partition's floorplan the same
build reads 48.59% (1,191,876 um2 of cells and 1,174,046 um2 of macros over
4,869,196 um2), and 50.28% at placement. On the layout of the reset-opened
gates (run release-9) the partition reads 49.69% at its floorplan and the
slice 48.60% at the floorplan and 50.30% at placement.

Partition
=========

Macro columns
-------------

Above a macro only Metal5 is left for signals, and it runs east-west. The
sixteen banks therefore form two columns at the west and east edges, and each
bank's lanes leave along a horizontal channel under its pin edge towards the
datapath spine in the middle. The pins of both macros lie on one long edge
(south in R0). Banks are placed as facing pairs: the lower bank mirrored (MX)
and the upper one in R0, so that both pin rows face one shared channel that
also holds the bank registers and the BIST comparators.

.. list-table::
   :header-rows: 1

   * - Pair, north to south
     - West column
     - East column
     - Lower edge of the pair (um)
   * - 1
     - message banks 0 (MX), 1 (R0)
     - message banks 4 (MX), 5 (R0)
     - 1256.96
   * - 2
     - message banks 2 (MX), 3 (R0)
     - message banks 6 (MX), 7 (R0)
     - 854.50
   * - 3
     - LLR banks 0 (MX), 4 (R0)
     - LLR banks 2 (MX), 6 (R0)
     - 597.26
   * - 4
     - LLR banks 1 (MX), 5 (R0)
     - LLR banks 3 (MX), 7 (R0)
     - 340.02

The west column carries lanes 0 to 31 (message banks 0 to 3, LLR banks 0, 1,
4 and 5), the east column the rest. Each LLR pair holds the same columns of the
two frame buffers, so the frame select sits in the pair's channel. The LLR
pairs are the southern ones because the loader, which writes them, sits at the
south end of the spine.

The columns start 18.90 um below the north edge, the pairs are 11.34 um apart
(non-pin edges facing), and each column stands about 15.4 um in from its side
after the macro pins are aligned to the routing tracks. Every macro has a
3.78 um keep-out in which no row is left. Macros are found by their master and
the bank number in their instance name.

Channel height
--------------

A message pair brings 2 x 123 functional nets to the spine (32-bit read data of
both ports, 32-bit write data, three 8-bit addresses and three enables) plus
the BIST broadcast and the two fail flags, about 275 nets in all. They run
east-west on Metal3 and Metal5, each with a track pitch of 0.42 um, which gives
4.76 tracks per um of channel height. Half of them are kept for the wiring of
the registers and comparators in the channel and for the Metal5 supply straps,
so the channel needs 275 / 2.38 = 115.5 um, rounded up to 31 rows (117.18 um).
LLR pairs use the same height.

A trial global route after placement, with 30% of every layer's tracks held
back, finds no gcell edge short of tracks. 47 edges exceed the reduced
capacity by one track each, all of them in the channels at the spine ends,
most where the southern west channel (LLR banks 1 and 5) opens into
the spine and the west LLR lanes meet the loader's write data. That corner is
the first to watch when the routes are real.

Spine
-----

Between the columns the spine is 1200 um wide at the LLR pairs and 1364 um at
the message pairs. The datapath, processors and crossbars are placed there by
the placer, and they follow the lanes: Hamming processor 0 and SPC processors
0 and 1 land west of the centre line, Hamming processor 1 and SPC processors 2
and 3 east of it. Below the southern pairs a band of 328 um across the whole
width takes the loader, next to the strip and the input pins.

No unit is held in place. The output unit lands north of the spine's centre,
beside the datapath's decision stage and the scheduler, and the BIST
controller near the west message banks. Holding the loader, the output unit or
the BIST controller in the south band, alone or together, raised the
congested gcell edges of the trial route tenfold at the mouths of the second
message pair's channels, so the output unit's dec_data bus runs south to the
pins instead.

Always-on strip
===============

The strip has 18 rows between the slice's south margin (11.34 um) and a
3.78 um keep-out below the partition. Its cells (113,400 um2 since release
1.6, whose five-entry input buffer added about 16,300 um2) fill 60% of its
190,300 um2 of rows, so the port flops can sit right under the pins. With
them the slice reads 48.93% at the floorplan (release-11), against 48.60%
in release 1.4, and the derivative 65.30% (release-12), against 64.85%. The slice
places ``u_core`` at (0, 83.16) in R0.

The core area of the slice spans the whole die width, because the partition
does, but the strip's rows end three sites (1.44 um) inside the die's west and
east sides, and their Metal1 rails end with them. The kit's cells draw their
NWell 0.24 um beyond their outline, so the wells of the end cells stay 1.20 um
inside the die. Two abutting slices then keep their wells 2.40 um apart, more
than the 1.80 um that the kit's layout rules ask between wells on different
nets (NW.b1). Rows that reached the die's sides would put the end cells' NWell
and pSD 0.24 um and 0.07 um beyond it, where abutting slices would join the
wells. The partition's rows lie 11.52 um inside its own sides.

Pins
====

All 281 signal pins of the slice and the 197 of the partition lie on the south
edge on Metal2, 4.80 um apart with a 24 um gap between groups, centred on the
die. The order is given in *GLDPC slice: pin order*. The partition's pins
follow the same groups, so the wires between the strip and the partition stay
short.

Power grid
==========

Both levels use Metal1 rails along the rows, Metal5 straps east-west and
TopMetal1 straps north-south. TopMetal2 belongs to the chip. Signals use
Metal2 to Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - 0.44
     - 3.78
     - rails of the cell rows
   * - Metal5
     - 4.40 (2.20 in the strip)
     - 52.92
     - east-west straps, one supply and one ground strap per pitch
   * - Metal5 over macros
     - 1.80
     - 15.12
     - across the macros' Metal4 supply pins
   * - TopMetal1
     - 4.50 (3.60 in the strip, 9.00 under its ground taps)
     - 37.80 (75.60 in the strip)
     - north-south straps, the level's supply pins

The rails are joined to TopMetal1 by via stacks. Because the Metal5 straps run
parallel to the rails, each strap is centred on a rail of its own net (the
pitch is a multiple of two rows and the two nets' straps are seven rows
apart), so no via stack to TopMetal1 passes through a strap of the other net.
Where a Metal5 strap crosses a TopMetal1 strap of its net, the rail's via
stack already lands on it, so the strap's own via to TopMetal1 has a single
row of cuts in line with the stack's. A second row would abut the stack's
cuts.

The macros' supply pins (VDD!, VDDARRAY! and VSS!) are vertical Metal4 stripes,
and VDDARRAY! covers only 18.9 um of an LLR bank's height. The macro straps are
therefore 15.12 um apart, so that at least one strap of each net crosses each
pin region in either orientation. The Metal5 straps are the grid's only
signal-layer use over the macros and leave most of Metal5 for lanes.

The macro straps stop 1 um outside each macro, inside the 3.78 um keep-out of
the rows, so the first rail beside a macro still has its vias to TopMetal1.

In the partition all of this is on VDD_DEC and VSS. Its TopMetal1 straps run
from the south to the north edge and are the partition's supply pins, VSS
centred at x = 41.97 + 37.80 k um and VDD_DEC 18.90 um east of each. The first
grid had straps of 2.20 um on Metal5 and half as many TopMetal1 straps, the
second 3.30 um Metal5 and 3.60 um TopMetal1 straps. Fed at the supply taps
alone, both exceeded the partition's share of the static drop budget (1.2%),
the second by less than 0.05% (see *Sign-off of gldpc_core*). Wider straps
on both layers lower the drop where it is worst, at the south edge below the
spine; 5.40 um TopMetal1 straps lowered it further, but their via stacks
took so many Metal2 to Metal4 tracks that four times as many routing edges
were over the trial route's reduced capacity, so 4.50 um stands.

In the slice the strip's grid is on VDD_AON and VSS. Its ground straps lie at
every second x of the partition's ground straps (41.52 + 75.60 k um) and run
up to the partition's south edge, where they abut, so the two grounds are
joined in metal. Its VDD_AON straps lie 18.90 um east of each ground strap and
end 3.28 um below the partition. No slice metal runs over the partition but
a landing pad at each tap over it: VDD_DEC reaches the partition's TopMetal1
straps only from the chip's TopMetal2 taps, because TopMetal2 belongs to the
chip. Each pad is the width of the partition's strap under the tap and
10.08 um tall, on the same net, so the slice's own analysis is fed there
(the flow writes the taps and pads to ``reports/taps.rpt``).

Because the grounds are joined, part of the partition's ground current returns
through the strip's ground straps to the strip's VSS taps. The strip's drop
check therefore adds the partition's power from the partition's own sign-off
run, in equal shares at the 37 places where a strip strap ends on a partition
ground pin, to the strip's own cells. The grid analysis joins all pin shapes of
an instance at one node, so in that check the partition's pins also lead part
of the current to the landing pads over the partition without resistance. With
the partition's pins and pads left out, all of it would return through the
strip, which overstates the strip's VSS drop.

The returning current enters the strip at the partition's edge and runs almost
entirely down the three ground straps under the strip's VSS taps. Every other
path is far weaker. A 2.20 um Metal5 strap has about 3.5 ohm over one strap
pitch, so the Metal5 strap and the straps away from the taps carry less than
1 mA each. The partition's edge, and with it the ground of the whole strip,
therefore sits at the current of a tap strap times the resistance of its stub
from the edge down to the tap. A 3.60 um stub of 41.58 um has
0.021 x 41.58 / 3.60 = 0.243 ohm and carried about 20 mA, so the edge sat at
5.0 mV and the worst cell at 5.5 mV (0.46%), against 4.8 mV for the slice's
share. The pads over the partition take the rest of the current, so the edge
voltage is the partition's current over the sum of the stubs' and the pads'
conductance. The three tap straps are therefore 9.00 um wide up to 3.15 um
below the partition, which more than doubles the stubs' conductance
(0.021 x 38.43 / 9.00 + 0.021 x 3.15 / 3.60 = 0.108 ohm). The join above keeps
the strap's 3.60 um, because the router reports a short where a wider box
touches the partition's obstruction outside its pin. Each stub then carries
about 30 mA, the edge sits at 3.3 mV and the worst cell at 3.9 mV (0.325% in
the sign-off analysis, 0.303% in the strip's drop check). The rails' via stacks
keep the 3.60 um width, so the wider straps take no routing tracks, and
12.60 um remain to the VDD_AON strap east of each.

Supply taps
-----------

The chip feeds the slice at fixed TopMetal2 taps, and the static drop of each
level is computed with its supplies fed at these points alone. A tap lies
over TopMetal1, so each is taken on the nearest TopMetal1 strap of its net,
at most 18.9 um from the tap (37.8 um for the strip's straps). W and H are the
slice's die (2800.32 x 1750.14 um). The partition's coordinates are the
slice's less 83.16 um in y, the height of the strip.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps in the slice
     - Feed points, slice (um)
     - Feed points, partition (um)
   * - VDD_DEC
     - x = W/8, 3W/8, 5W/8, 7W/8 at y = 3H/4
     - x = 363.27, 1043.67, 1761.87, 2442.27 at y = 1312.605
     - the same x at y = 1229.445
   * - VSS
     - x = W/6, W/2, 5W/6 at y = H/2
     - x = 457.77, 1402.77, 2347.77 at y = 875.07
     - the same x at y = 791.91
   * - VSS
     - x = W/6, W/2, 5W/6 in the middle of the strip
     - x = 495.12, 1402.32, 2309.52 at y = 41.58
     - outside the partition
   * - VDD_AON
     - x = W/8, 3W/8, 5W/8, 7W/8 in the middle of the strip
     - x = 362.82, 1043.22, 1723.62, 2479.62 at y = 41.58
     - outside the partition

Clock tree
==========

The core clock enters the partition at its south edge, and the sixteen SRAMs
sit at its west and east edges, as far from the pin as any register. Their 48
clock pins (A_CLK, B_CLK and the BIST clocks) have a tree of their own, built
from a root buffer at the clock pin before the register tree exists, so the
tree builder does not balance it against the registers. The register tree is
then built with at most eight loads per buffer (the library's fanout limit)
and a slew target of 0.20 ns at the slow corner.

The SRAMs hold their inputs for up to 1.07 ns after the clock at the slow
corner and 0.42 ns at the fast one. The macro tree alone reaches the SRAMs at
about the time that the register tree reaches the registers, so the register
tree starts behind delay cells (sg13g2_dlygate4sd1_1, about 0.19 ns each at
the slow corner) until the SRAMs lead the registers by at least 0.70 ns at
the slow corner. The delay lies on the path common to every register, so it
adds no skew and moves the port budgets only by the mean arrival that the
constraints follow. At the fast corner the lead is smaller, and hold cells
cover the remainder.

In the slice, the partition's clock pin is a sink whose insertion delay comes
from the partition's timing view, and the strip's registers are balanced to
it. The AXI clock is synchronous to the core clock, and its 64 registers
would otherwise be clocked about 2.3 ns before the strip's core clock
registers at the slow corner. Its tree therefore also starts behind delay
cells, until the flow's estimate of its registers' mean arrival is within
0.10 ns of the core clock's (thirteen cells in the final layout). The sign-off
run's extracted arrivals differ from that estimate by about 0.1 ns (run
slice-nodecks-2: 3.397 ns against 3.510 ns at the slow corner), which the port
budgets absorb.

Routing
=======

After the tree, the constraints are read again with the tree built, and setup
and hold are repaired at the slow and fast corners together, with 0.05 ns
more hold margin at the SRAM inputs. Global routing holds back 50%, 40%, 30%
and 20% of the tracks of Metal2 to Metal5 and must end without overflow.
Antennas are repaired on the global routes, and the rows are filled with
sg13g2_fill cells before detailed routing, without decap cells, which break
rule M1.b.

In the slice every net that crosses the partition's edge gets an
sg13g2_antennanp diode beside the partition's input pin, or beside each gate
that the partition's output drives, because the partition's abstract carries
no antenna values.

Scan
====

After the floorplan every flop is replaced in place by the scan flop, and all
scan enables are joined to ``scan_en``. After the first global placement the
flops are stitched by location, one set of chains per clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops per chain
   * - gldpc_core
     - 0 to 7
     - clk
     - 1,474 or 1,475
   * - gldpc_slice
     - 8
     - clk
     - 1,059
   * - gldpc_slice
     - 9
     - axi_aclk
     - 64

In the slice, chains 0 to 7 pass from ``scan_in`` through the partition and
its clamps to ``scan_out``. Each chain takes a vertical stripe of equal flop
count. It runs north through the stripe's west half and back south through its
east half, in bands of 20 um with alternating direction, so it starts and ends
near the south edge. The first stage of a synchronizer never ends a chain,
because its output may go metastable. The scan enable net gets its buffer tree
during placement repair, with at most eight loads per net.

Placement
=========

Global placement is timing-driven at a target density of 0.60 (0.40 in the
strip). Every output port that switches then gets a buffer, including the
slice's scan outputs behind their scan_mode gate and ports driven straight
from the partition. Design repair and setup repair then run with placement
estimates and ideal clocks, followed by detailed placement. Hold is left to
the clock tree stage. In the slice, the isolation driver and the decoder
clock gate, which the constraints name, are kept as instantiated.

Each of the 103 clamps stands in the strip's top row right below the
partition pin that it isolates. The clamps are fixed there during global
placement and legalized after it. The 113 nets from the partition's outputs
are kept from every repair, because a buffer on VDD_AON between a pin and its
clamp would have a floating input while the decoder is off. Timing-driven
placement had put 23 such buffers in, and without them a clamp placed near
its port flops loaded its partition pin with 313 fF against the 300 fF of the
partition's view (first whole run of the slice, closure-1). After
legalization each clamp lies at most 146 um from its pin (dec_data[51]),
since detailed placement moves the clamps along the row among the other
cells there.

The placed layout and the flow's settings are held to the targets above by the
floorplan check: utilization, macro keep-outs, orientations R0 and MX only,
every signal pin on the south edge, the chains (complete, one clock each,
balanced, no synchronizer at the end, every scan flop in a chain) and the
layers of signals and grid. On the final layout of each level
(``make check-final-core`` and ``make check-final-slice``) it also holds every
layer of the GDS, with all the cells below the top cell, inside the die
outline of the final DEF.

Compact derivative (release 1.5)
================================

Release 1.5 lays the 150 MHz grade out again on a die sized for 65%
starting utilization, for the chip's next floorplan. The RTL, constraints,
UPF, modes, registers, pin names and pin order are release 1.4's. The
outline and the supply taps below are the derivative's own specification
items, beside release 1.4's outline at 48% and its taps
(*GLDPC decoder slice: specification*, section *Compact derivative*). Its
settings are ``flow/settings/c65/``, which read release 1.4's and set what
differs, and ``make layout-c65`` builds both levels into ``build/c65``.

Outline
-------

The outline follows the derivative's own synthesis by the method of
*Outline* above. At the floorplan of ``make layout-c65`` the partition holds
1,095,121 um2 of cells with scan flops and ties, the strip 97,138 um2 and
the macros 1,174,046 um2, 2,366,305 um2 in all. At 65% this needs
3,640,469 um2 of core, so

    1.6 H (H - 11.34) = 3,640,469, H = 1514.08 um.

H is rounded up to 401 rows (1515.78 um) and W = 1.6 H to 5,053 sites
(2425.44 um). The die is 3,676,422 um2, 25.0% less than release 1.4's, and
the slice then reads 64.85% at the floorplan. The partition is the die less
the strip's band of 83.16 um, 2425.44 x 1432.62 um.

The partition keeps release 1.4's margins of 11.52 um and 11.34 um inside
its outline, so its own core is 2402.40 x 1409.94 um (3,387,240 um2) and it
reads 66.99% at the floorplan. Its margin ring raises it 2.1 points above
the slice's figure, against 1.1 points on release 1.4's larger die. The
partition's check therefore allows 64% to 68% at the floorplan (one point
below the target, the ring and one point of growth above it) and up to 72%
at placement, and the slice's check holds the specification's 64% to 66%
(``scripts/check_floorplan.py --targets derivative``).

Height budget
-------------

The macro columns keep release 1.4's stack, widths and orientations, so the
spine narrows to 825.76 um at the LLR pairs and 989.06 um at the message
pairs, and the loader's band falls from 328 um to 94.32 um below the
southern pair.

.. list-table::
   :header-rows: 1

   * - Item, south to north
     - Height (um)
     - Lower edge (um)
   * - South margin
     - 11.34
     - 0
   * - Loader band, 23 rows and the pair's keep-out
     - 94.32
     - 11.34
   * - LLR pair 4 (banks 1 and 5, 3 and 7), 117.18 um channel
     - 245.90
     - 105.66
   * - Gap
     - 11.34
     - 351.56
   * - LLR pair 3 (banks 0 and 4, 2 and 6)
     - 245.90
     - 362.90
   * - Gap
     - 11.34
     - 608.80
   * - Message pair 2 (banks 2 and 3, 6 and 7)
     - 391.12
     - 620.14
   * - Gap
     - 11.34
     - 1011.26
   * - Message pair 1 (banks 0 and 1, 4 and 5)
     - 391.12
     - 1022.60
   * - North margin
     - 18.90
     - 1413.72

The rows give about 1.19 mm2 of spine, 0.66 mm2 of channels and 0.21 mm2
of band, against 1.17 mm2 of placed cells.

Placement
---------

The channels end at the die's sides, and a macro leaves only east-west
Metal5 above it, so the one way from one channel to the next other than
through the spine runs along the 15 um between the columns and the die's
edge. At release 1.4's placement density the placer spreads the cells
over nearly all the rows, and datapath registers (the row-pass delay line,
rotated_llr) land in the channels' far ends and the band's corners. The
first trial at 0.65 had 11,147 gcell edges over the held-back capacity at
placement, its routing stage's route had 12 edges with more wires than free
tracks along the west side, and the detours and their hold cells left setup
at -0.726 ns. At 0.85 the cells take about the spine, the band and the
channels' mouths (1.4 mm2), the excess falls to 5,328 edges at placement
and the routing stage's route ends without overflow (8,099 edges over the
held-back capacity, every one with free tracks; release 1.4 had 541). The
trials are recorded in *Compact derivative of the 150 MHz slice (release
1.5)*. Stacking the LLR pairs
north, partial blockages over the channels and fences that keep the
channels' far ends for the banks' own logic were each tried and left out.

Pins and taps
-------------

The 281 pins keep release 1.4's shapes, pitch, gaps and order, centred on
the south edge: the row starts at x = 492.96 um (680.16 um in release 1.4)
and spans 1440.00 um. The partition's 197 pins follow them. The taps keep
their fractions of the die, but the VDD_DEC row moves from 3H/4 to 5H/8
(design review C2), so that the runs from the taps to the columns' ends are
about 760 um south and 550 um north.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps in the slice
     - Feed points, slice (um)
     - Feed points, partition (um)
   * - VDD_DEC
     - x = W/8, 3W/8, 5W/8, 7W/8 at y = 5H/8
     - x = 287.67, 892.47, 1497.27, 2139.87 at y = 947.363
     - the same x at y = 864.203
   * - VSS
     - x = W/6, W/2, 5W/6 at y = H/2
     - x = 419.97, 1213.77, 2007.57 at y = 757.89
     - the same x at y = 674.73
   * - VSS
     - x = W/6, W/2, 5W/6 in the middle of the strip
     - x = 419.52, 1175.52, 2007.12 at y = 41.58
     - outside the partition
   * - VDD_AON
     - x = W/8, 3W/8, 5W/8, 7W/8 in the middle of the strip
     - x = 287.22, 892.02, 1496.82, 2101.62 at y = 41.58
     - outside the partition

Power grid
----------

The grid was derived again for the same shares of the static drop: 1.2% in
the partition, 0.4% in the slice and 1.6% flat at the workload's peak, each
fed at the derivative's taps alone. The partition's current is release
1.4's, and on the smaller die each tap feeds shorter runs: with the VDD_DEC
row at 5H/8 the partition's southmost row lies about 850 um south of the tap
row, where release 1.4's lay about 1,220 um south of its row at 3H/4. The first trial, with release 1.4's
straps, dropped 0.88% (10.6 mV) in the partition, inside its share with
0.32 points to spare, so every strap keeps release 1.4's width and pitch:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Strap
     - Width (um)
     - Pitch (um)
     - Reason in the derivative
   * - Metal1 rails
     - 0.44
     - 3.78
     - The rows' own rails, fixed by the cell library's height.
   * - Metal5, east-west
     - 4.40 (2.20 in the strip)
     - 52.92
     - Carries the current across to the TopMetal1 straps. Wider straps
       would come out of the lanes' Metal5 in a spine that runs near 75%,
       and the drop has room without them.
   * - Metal5 over the macros
     - 1.80
     - 15.12
     - At least one strap of each net must cross each macro supply pin in
       either orientation; VDDARRAY! covers only 18.9 um of an LLR bank.
       The macros keep their size, so the pitch stands.
   * - TopMetal1, north-south
     - 4.50
     - 37.80
     - The partition's supply pins and the main path from the taps. The
       pitch puts a strap of each net within 18.9 um of every tap on the new
       die too. 5.40 um straps took so many Metal2 to Metal4 tracks at
       their via stacks that release 1.4 kept 4.50 um, and the spine is
       narrower here.
   * - TopMetal1 in the strip
     - 3.60 (9.00 under the VSS taps)
     - 75.60
     - The strip's cells and band keep release 1.4's height, and the ground
       stubs under the VSS taps carry the partition's returning current as
       there.

The drop figures of the derivative's layout, from the sign-off runs of each
level, are in *Compact derivative of the 150 MHz slice (release 1.5)*,
section *Static drop*.

Scan enable and constants
-------------------------

In the derivative, scan_en gets a buffer tree of its own before design
repair (``flow/scan_tree.tcl``): at most eight loads a buffer, the groups
cut at a macro that a net would otherwise route round, sized from the
leaves up. Placement's design repair then works to the slew limits
themselves, where release 1.4 keeps 10% in hand. Every constant input gets
a tie cell of its own, because design repair otherwise merges the tie
cells and buffers their nets, which are never timed for slew.
