======================================================
Loader, output unit and BIST at the south of the spine
======================================================

The plan puts the loader, the output unit and the BIST controller at the south
end of the spine, next to the strip and the pins. Without any constraint the
placer puts the loader there (median at y = 91 um) but the output unit north
of the spine's centre (y = 1285 um, beside the datapath's decision stage and
the scheduler) and the BIST controller near the west message banks
(y = 1168 um). The processors fall on the sides that the plan gives them:
Hamming processor 0 and SPC processors 0 and 1 west of the centre line
(x = 1400 um), Hamming processor 1 and SPC processors 2 and 3 east of it.

Trial
=====

The units were held in a box of 1140 x 319 um between the LLR columns and
below their southern pairs (an inclusive placement region, which other cells
may share), one combination at a time. The partition's netlist (49,071
cells) and outline were the same in every run. The trial global route holds
back 30% of every layer's tracks, and the count is of gcell edges over that
reduced capacity. No run had an edge short of real tracks.

.. list-table::
   :header-rows: 1

   * - Units held south
     - Placement seed
     - Edges over the reduced capacity
     - Worst slack (ns)
   * - none
     - default
     - 47
     - +1.274
   * - none
     - 7
     - 126
     - -0.832
   * - none
     - 13
     - 50
     - +1.023
   * - loader, output unit, BIST
     - default
     - 616
     - +0.850
   * - loader, output unit
     - default
     - 1,478
     - +0.994
   * - loader, BIST
     - default
     - 1,092
     - +1.209
   * - loader
     - default
     - 1,369
     - +1.217
   * - BIST
     - default
     - 1,327
     - +1.209

Every held combination raised the congested edges tenfold or more, at the
spine ends of the second message pair's channels (x = 700 and 2100 um,
y = 1000 to 1100 um). The flow therefore holds no unit in place, and the
loader still lands at the south end by itself. The output unit sits north of
the centre, so its 64-bit dec_data bus, rather than the 64 decisions, runs
south to the pins.

Placement seed 7 found a path that the default seed met: from
u_scheduler.state[0] to u_scheduler.msg_rd_a_addr[0], 18 cells deep, missing
by 0.832 ns (one endpoint). The scheduler's address logic is deep enough to
miss once its registers are pulled towards their banks.

Not checked: one seed for each held combination. The figures rest on ideal
clocks and a trial route, not on routed wires.
