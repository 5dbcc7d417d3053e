==========================================
dargaville routes, runs 11 to 14
==========================================

These runs take the top from its third sign-off run to the layout of the
fourth. All of them use the partition of run 5 of its own flow (114.48 um,
signed off) and rebuild the top from its floorplan with
``make top-final PIPE_STAGE=routed``.

1 Run 11: the partition's pin columns
=====================================

Sign-off run 2 had left 22 router markers and one short where the top's
wires met the partitions' pins. The partition's abstract had been written
with merged, grown shapes, so its obstructions on M4 covered the whole west
pin column and those on M6 the east pins:

.. code-block:: text

   RECT  0 56.544 0.084 114.408 ;     (M4 obstruction over the west pins)

The abstract now keeps the wires' own shapes (``write_abstract_lef
-bloat_factor 0``). Run 11 routed with no marker and no short. The routed
figures first read hold 13.7 ps short at 518 endpoints, because extraction
alone leaves the timer without wires. Timed through a written SPEF, run 11
reads +2.4 ps setup at 925.9 ps and +7.5 ps hold at the fast corner.

Sign-off run 3 on this layout passed DRC, LVS shorts, slack, bench, coverage,
gate-level simulation and power. It failed three items:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst load_slew20416/A 0.3558 ns (at most 0.32)
   fail wells: 1116 n-wells reach no tap (fill every row): 43.524,476.01 um ...
   fail drop/VSS: 2.9154 % (at most 2), 20.4 mV at u_pipe0 (68.904, 427.113)
   fail drop/VDD: 2.4544 % (at most 2), 17.2 mV at u_shard1.score_memory.macro

and its routing check did not finish within its time-out, on the abstract
of 35 MB that the exact shapes give.

2 Diagnosis and fixes
=====================

- Slew. The 40 pins are on the scan enable tree, as in the partition. The
  top now repairs slew with the case analysis lifted, after the tree and
  again after hold repair, with the partition's procedure.
- Wells. All 1,116 n-wells lie inside the partitions, whose taps are the LVT
  tap cell. The top placed the RVT tap cell, and the well check at the top
  knows taps only by the masters that the top itself places. The top now
  places the LVT tap cell too.
- IR drop. The partitions now draw their own 23 mW each, where the earlier
  runs counted only their Liberty views. M8 and M9 carry the bump current
  sideways, so their pitch is halved to 10.8 um.

3 Runs 12 to 14
===============

Run 12 also halved the M7 pitch. M7 is the top's highest signal layer, and
global routing then overflowed on 46 edges and setup missed by 131 ps, so M7
went back to 10.8 um. Run 13 keeps only the M8 and M9 change.

Run 14 tried to place each partition's held configuration address and data
beside that partition, since the worst setup path of run 13 runs from those
flops at the north end to ``u_pipe3/config_addr`` in the 35% of the cycle
that the partition leaves its configuration inputs. Global routing
overflowed on 58 edges and setup missed by 220 ps, with the same paths now
longer, so that change was taken back. The configuration bus needs a
pipeline stage beside each partition, which is an RTL change.

The table gives the flow's own figures of the routed top, from the written
SPEF, slow corner for setup and fast corner for hold.

===============================  ==========  ==========  ==========  ==========
Figure                           Run 11      Run 12      Run 13      Run 14
===============================  ==========  ==========  ==========  ==========
Setup slack at 925.9 ps          +2.4 ps     -131.2 ps   -18.5 ps    -219.9 ps
Endpoints failing at 925.9 ps    0           9           5           91
Setup slack at 888.9 ps          -34.6 ps    -168.2 ps   -55.5 ps    -256.9 ps
Endpoints failing at 888.9 ps    55          341         16          149
Hold slack, fast corner          +7.5 ps     +5.7 ps     +4.9 ps     +3.7 ps
Global-route overflow left       not kept    46          1           58
Router markers                   0           0           0           0
Cells                            32,994      32,716      31,912      28,316
SLVT share                       8.8%        16.7%       10.5%       14.7%
===============================  ==========  ==========  ==========  ==========

Run 13 is the layout that sign-off run 4 judges. Its one overflow after
global routing cleared in detailed routing with no marker.
