.. ==========================================================================
.. dargaville_c0-trials.rst
.. C0 top outline trials
.. ==========================================================================

=================================
dargaville_c0, trials 1 to 6
=================================

Both trials build the C0 top at 888.9 ps on the routed C0 partition of
``telemetry_pipe_c0-trials`` (die 111.24 by 114.48 um), with the column and
channels of A0. Trials 1 and 2 differ in the width of the top's own region east of the
partitions. Trial 1 ran on the work tree between commits f26d4c7 and
a23781e, trial 2 on the work tree that commit a23781e holds. Trials 3 to 6
close the scan ports of ``u_pipe0`` (section 4). All ran to GDS.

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

4 Trials 3 to 6: the scan ports of u_pipe0
==========================================

Trial 2's own sign-off passed setup, but flat timing across both levels
missed ``scan_out[1]`` by 8.7 ps. The chains of ``u_pipe0`` leave the
partition 372 um north of the scan pins, which stood on the south edge
under the top's region, and that run took 296 ps of repeaters besides the
250 ps outside. The partition's 40% share had left the top 356 ps.

==========  =========================================  ==============  ==============  ==============
Trial       Change                                     Sign-off setup  Flat setup      Flat hold
==========  =========================================  ==============  ==============  ==============
2           region 28.0 um (section 2)                 pass            -8.7 ps         +5.3 ps
3           partition trial 3: 547 ps, scan share 65%  -3.2 ps         not run         not run
4           scan pins under the partitions' own        pass            -10.9 ps        -0.9 ps
5           partition clock pins evened out            not reached     +25.9 ps        +5.4 ps
6           as 5, sizes taken back unless the flow's   pass            +19.4 ps        -0.3 ps
            estimate credits them
==========  =========================================  ==============  ==============  ==============

Trial 3 took the partition of ``telemetry_pipe_c0`` trial 3, whose scan
ports give the top 65% of the cycle. The partition's side got faster, but
the top's sign-off now missed ``scan_in[2]`` into ``u_pipe0`` by 3.2 ps
(the flow read +11.8 ps): 338 ps of wire and eight buffers from the south
edge.

.. code-block:: text

   fail setup/func/SS: -0.00318 ns (at least 0), scan_in[2] to u_pipe0/scan_in[2];
        1 of 15917 endpoints miss, by 0.00318 ns in all

Trial 4 places the 44 scan pins on the south edge under the partitions' own
scan pins (x = 34.2 to 43.5 um), so that the chains run straight up the
column. Sign-off setup passed and global route's worst setup went from
-114.5 to -11.1 ps. Flat timing still missed ``scan_out[3]`` by 10.9 ps and
pipe-input hold in ``u_pipe0`` by 0.9 ps. Both are paths of ``u_pipe0``,
whose clock pin the tree reached 16 to 28 ps after the other partitions'
(slow corner, sign-off's parasitics):

.. code-block:: text

   u_pipe0/clk 296.7 ps   u_pipe1/clk 280.8 ps   u_pipe2/clk 268.4 ps   u_pipe3/clk 275.0 ps

   hold: pipe0_data[219] -> u_pipe0/u_extractor.beat0_data[219]$_DFF_P_/D
         arrival 306.6 ps, required 307.5 ps (capture clock 293.4 ps, top mean 255.1 ps), -0.9 ps

Trial 5 sizes up, after the tree, the leaf buffer and the leaf's driver of
every partition clock pin more than 5 ps later than the earliest, to the
largest tree buffer (``TOP_BALANCE_PARTITIONS``). It sized the two buffers
before ``u_pipe0/clk`` and the leaf of ``u_pipe3/clk``. Sign-off's
parasitics then put ``u_pipe0/clk`` at 279.2 ps, and ``u_pipe3/clk``, whose
leaf sizing the flow's estimate had read 5 ps later, at 286.2 ps. Flat
timing passed, with +25.9 ps setup and +5.4 ps hold.

The flow's placement estimate reads these pins poorly: it put the four at
247.8 to 259.6 ps and credited the sizing with 3 ps at ``u_pipe0``, where
sign-off's parasitics gave 17.5 ps. Trial 6 took back every size that the
estimate did not credit. It kept only the driver before ``u_pipe0/clk``,
which sign-off's parasitics then put at 290.7 ps, and flat hold missed by
0.3 ps. Trial 5's rule is kept (commit ce78884), and release run 3 rebuilds
it.

5 Not checked here
==================

Trial 1 was not signed off. The sign-off runs of trials 2, 3, 4 and 6 were
stopped once their slack check had reported, and trial 5's after its
extraction, before its slack check. Flat timing ran on the parasitics that
each had extracted. Release run 3 signs off trial 5's settings in full
(``release-3``).
