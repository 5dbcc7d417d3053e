==========================================
dargaville detailed route, runs 6 to 10
==========================================

These runs follow sign-off run 1, which read the routed top of run 5 and
found far more at the partitions' edges than the router had reported.

1 What sign-off found
=====================

The router left 5 markers; sign-off's own check of the same database found
104, all at the partitions' edges, and LVS found 26 shorts there:

.. code-block:: text

   Short/M5: inst:u_pipe0 and net33272 at 11.724 411.727 um
   Short/M5: inst:u_pipe2 and net25136 at 103.692 234.688 um
   Short/M2: clknet_0_u_crossbar__05283_ and inst:u_pipe2 at 121.581 197.181 um
   Short/M6: clknet_0_u_crossbar__05283_ and inst:u_pipe2 at 120.078 195.072 um

The router had dropped vias onto the partitions' M4 pins from M5 tracks that
lie over the partition's own M5, and had run top wires on M2, M5 and M6
inside the outline where the abstract's obstructions leave gaps.

2 Fixes
=======

Every layer below M7 is now blocked over the partitions before global
routing, with 200 nm left open at the edges that hold pins (M4 and M6 west
and east, M3 south). In those bands each M5 track that would overlap the
partition's own M5 is closed by a strip as wide as its wire. A wide blockage
there made the router keep the open track away too (runs 7 and 8: 72 and 88
markers, all M5 spacing to the blockage).

The routed partition then grew from 110.16 to 114.48 um, and its origins,
125.28 um apart, put two of the four partitions' M6 pins off the top's M6
tracks (DRT-0073 on 154 pins). The partitions now step on an 8.64 um grid,
common to the rows and the M4, M5 and M6 pitches, which gives channels of
8.64, 6.48, 6.48, 6.48 and 10.26 um from south to north.

3 Result
========

The table gives the router's markers after each change.

=====  ==========================================  ===========  ========
Run    Change                                      Partition    Markers
=====  ==========================================  ===========  ========
5      none (sign-off run 1 read this one)         110.16 um    5
6      layers below M7 blocked, M5 too             110.16 um    153
7, 8   M5 blocked 48 or 60 nm inside the edge      110.16 um    72, 88
9      M5 tracks closed one by one                 110.16 um    10
10     partitions on the 8.64 um grid              114.48 um    26
=====  ==========================================  ===========  ========

The 26 markers of run 10 all lie on the partitions' pin edges. The new
abstract's M6 obstruction covers its own east pins (x = 114.373 to 114.48 um
over y = 43.8 to 70.8 um, the pins at x = 114.41), and its M4 obstruction
covers the west pin column, so a wire that reaches such a pin meets the
obstruction. Two M6 shorts between top nets there stop the extraction
(RCX-0577), so the figures of runs 9 and 10 rest on placement estimates.
Clean pin edges need an abstract whose obstructions stop short of the pins.
