.. ==========================================================================
.. dargaville_c0-trials.rst
.. C0 top outline trials
.. ==========================================================================

=================================
dargaville_c0, trials 1 and 2
=================================

Both trials build the C0 top at 888.9 ps on the routed C0 partition of
``telemetry_pipe_c0-trials`` (die 111.24 by 114.48 um), with the column and
channels of A0. They differ in the width of the top's own region east of the
partitions. Trial 1 ran on the work tree between commits f26d4c7 and
a23781e, trial 2 on the work tree that commit a23781e holds. Both ran to
GDS.

1 Cause
=======

The plan first sized the region from the density of its fences: 25.2 um,
with the control region grown from 36 to 39 um, since the control region and
destination 0 hold 1,736.4 um2 in 127.98 um of height. Trial 1 built that
outline (die 148.122 um). Its global route left 100 congested gcells, most in
the rows of the score SRAMs, against 10 in A0's final table:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net23972 net:net23989 ... net:u_crossbar._06202_ ... net:u_shard1._0169_ ...
       comment: capacity:10 usage:12 congestion:2
       bbox = (130.5300, 287.2800) - (131.1000, 287.8500) on Layer -

Each score SRAM blocks M1 to M4 over 16.72 um of the region, so in its rows
the vertical wiring below M5 has only the strip between the partitions and
the SRAM: 11.29 um at A0, where A0 already used 216 of the 219 M3 tracks
that the router's adjustment leaves, and 8.48 um in trial 1. The router
detoured around the SRAMs, and the longest functional paths, the scan ports
at the south edge to ``u_pipe0`` at the north, lost the most:

.. code-block:: text

   Endpoint families failing at 888.9 ps (trial 1, global route)
   u_pipe0     -138.7     10  scan_in[3] -> u_pipe0/scan_in[3]
   scan_out     -99.4      8  u_pipe0/clk -> scan_out[1]

The grid generator also left out the top's last M9 VDD strap, centred at
148.0 um, since its east edge would have crossed the die's.

2 Fix
=====

Trial 2 derives the region from the SRAM rows: the SRAM's 16.72 um, 0.02 um
of site rounding and A0's strip of 11.29 um, 28.0 um, with the control region
at A0's 36 um (specification, section 17.4). The die is 150.93 um wide, and
the M9 VDD strap at 148.0 um stands 1.93 um inside it.

3 Results
=========

The table gives both trials against the A0 top of release run 2, from the
flow's reports and ``make report-congestion``. Setup is at the slow corner
and hold at the fast corner.

====================================  ==============  ==============  ==============
Figure                                A0 (release     Trial 1         Trial 2
                                      run 2)
====================================  ==============  ==============  ==============
Top region width                      28.026 um       25.218 um       28.026 um
Die                                   154.17 x        148.122 x       150.93 x
                                      496.26 um       496.26 um       496.26 um
Die area                              76,508 um2      73,507 um2      74,901 um2
Congested gcells, router's final      10              100             18
table
Global-route edges over after repair  19              85              22
East region usage, gcell edges over   29.0%, 52       33.3%, 81       28.6%, 22
100%
Setup slack after global route,       -66.1 ps        -138.7 ps       -208.4 ps
888.9 ps (failing endpoints)          (19)            (8)             (7)
Setup slack after routing and the     -3.8 ps         +5.1 ps         +17.2 ps
post-route repair, 888.9 ps
Hold slack, fast corner               +5.7 ps         +8.3 ps         +6.7 ps
Placed cells                          24,510          24,541          23,951
SLVT share                            9.58%           10.20%          7.25%
Router violations, antennas           0, 0            0, 0            0, 0
====================================  ==============  ==============  ==============

The A0 column is A0's layout timed at 888.9 ps, before its B0 ECO. Trial 2's
worst path after global route was the scan output of ``u_pipe0`` to the
south edge, which the post-route repair brought to +17.2 ps, as it did
trial 1's scan input. Trial 2 routes with fewer repair cells and less SLVT,
and it has the margin that sign-off's extraction needs (A0's top read
7.7 ps worse at sign-off than in the flow). Trial 2 fixes the C0 top
outline: 150.93 by 496.26 um.

4 Not checked here
==================

Trial 1 was not signed off. Sign-off of trial 2 is recorded in
``c0-release``.
