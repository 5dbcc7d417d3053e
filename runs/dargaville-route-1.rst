==========================================
dargaville detailed route, runs 1 to 3
==========================================

The first three detailed routes of the top stopped or did not converge
because pins lay off the top's routing tracks. Global routing had passed each
time with no overflow that lacked free tracks.

1 Cause and fix
===============

Run 1 stopped before routing, with no access point for any pin of the four
score SRAMs:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_shard0.score_memory.macro/rd_out[0]
   (fakeram7_128x64). 552 pins have none ... 552 pins of blocks lie on no
   track of their layer

The SRAMs' M4 pins lie on multiples of the M4 pitch above the macro's origin,
and the origins had been snapped to the row height alone (44.28 um and so
on). The origins now take the partitions' 2.16 um grid, which is common to
the rows and the M4 pitch.

Run 2, the first on the routed partition's views, stopped the same way on 504
partition pins (126 a copy), all on M6 at the east edge. The partition's pins
sit on its own M6 tracks, which are 48 nm off the top's at the partitions'
origins (10.8 um is not a multiple of the 64 nm M6 pitch). The top's M6 track
grid now starts from the partitions' origin.

Run 3 routed, but the violations moved between 99 and 441 over eight
iterations and never fell. From the first iteration on, 142 M3 and 84 M4
markers stayed in place. A one-iteration route with a marker file placed all
247 ``RightWayOnGridOnly`` markers at the top's own pins:

===========  =======
Edge         Markers
===========  =======
East (M4)    86
North (M3)   117
South (M3)   44
Elsewhere    0
===========  =======

The report pins started 1 um above each SRAM, off the M4 grid, and the north
and south pins stood 96 and 192 nm apart, which the 36 nm M3 pitch does not
divide. Every top pin is now placed on a track of its layer, with 108 nm
between north pins and 216 nm between south pins. The run was stopped at
iteration 8.

2 Not checked
=============

Runs 1 and 2 routed nothing, and run 3 was stopped, so none has timing or
DRC figures after routing.
