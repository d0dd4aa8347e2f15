=========================
Routing of gldpc_core
=========================

The partition was routed from the clock tree stage with the slow and fast
corners loaded together. Global routing holds back 50%, 40%, 30% and 20% of
the tracks of Metal2 to Metal5 and must end without overflow. Every run below
did: the congested gcell edges exceed only the reduced capacity, and none is
short of real tracks.

Global route
============

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Edges over the reduced capacity
     - Tracks over
     - Real overflow
   * - core-route-2
     - Metal5 2.20 um, TopMetal1 every 75.6 um
     - 246
     - 396
     - 0
   * - core-route-3
     - Metal5 3.30 um, TopMetal1 every 37.8 um
     - 412
     - 727
     - 0

The picture ``runs/core_route_congestion.png`` (core-route-3) shows the
macro outlines and the edges over the reduced capacity, yellow for one track,
orange for two or three and red for more. The edges gather at the spine ends
of the channels, most where the southern west LLR pair's channel opens into
the spine (x = 790 um, y = 340 to 460 um), at the spine end of the second
east message pair's channel, and at the die edges in the channel of the
third LLR pairs. The channel height of 117.18 um derived from the pin count
therefore routes, and these mouths are where it would fail first.

Supply vias
===========

The first detailed route (core-route-1) ended clean in its own iterations,
but its final check reported 9,768 abutting cuts between Metal5 and
TopMetal1, six at each place where a Metal5 strap lies over a rail of its own
net under a TopMetal1 strap of that net. There the rail's via stack and the
strap's own via (two rows of cuts) were both drawn, with cut edges touching.
The strap vias now have one row of cuts, in line with the stack's, and the
route is clean (core-route-2, and the sign-off routing, drc and lvs checks of
core-signoff-1).

Static drop
===========

core-signoff-1 fed VDD_DEC at its four taps and VSS at its three taps in the
partition, as the plan fixes them, and found both over the partition's share
of the drop budget (1.2%):

::

  FAIL  ir           0 of 2 items passed, 916 s
        fail drop/VDD_DEC: 1.6717 % (at most 1.2), 20.1 mV at clkbuf_leaf_255_clk (1407.34, 98.726)
        fail drop/VSS: 1.4584 % (at most 1.2), 17.5 mV at clkbuf_5_26_0_clk (1823.76, 1289.37)

The worst VDD_DEC point lies at the south edge, 1.13 mm below the row of
taps, so most of the drop is along the TopMetal1 straps and in spreading from
the four tapped straps. Grid variants were compared with the router's own
static analysis on the placed partition, with the same feed points and the
library's default activity, so only the ratios between rows count:

.. list-table::
   :header-rows: 1

   * - Metal5 width (um)
     - TopMetal1 width and pitch (um)
     - VDD_DEC drop (%)
     - VSS drop (%)
     - Edges over the reduced capacity at placement
     - Supply vias clean
   * - 2.20
     - 3.60 every 75.6
     - 2.77
     - 3.51
     - 48
     - yes
   * - 2.20
     - 12.00 every 75.6
     - 1.81
     - 2.32
     - 53
     - not routed
   * - 2.20
     - 20.00 every 75.6
     - 1.33
     - 1.94
     - 67
     - no (862 cut faults near the macros)
   * - 4.40
     - 20.00 every 75.6
     - 1.05
     - 1.33
     - 256
     - not routed
   * - 2.20
     - 10.80 every 75.6
     - 1.53
     - 1.97
     - 342
     - no (220 cut faults)
   * - 2.20
     - 3.60 every 37.8
     - 1.98
     - 2.35
     - 136
     - yes
   * - 3.30
     - 3.60 every 37.8
     - 1.72
     - 2.00
     - 151
     - yes
   * - 4.40
     - 3.60 every 37.8
     - 1.61
     - 1.78
     - 280
     - yes

TopMetal1 straps wider than 3.6 um left cut faults where the rails' via
stacks end beside the macros, so the straps were doubled instead, and the
Metal5 straps widened to 3.30 um. Scaled by the first row against
core-signoff-1, this grid should give about 1.04% on VDD_DEC and 0.83% on
VSS.

Not checked
===========

The drop figures in the table are the router's estimate with default
activity. The sign-off figures of the new grid are in *Sign-off of
gldpc_core*.
