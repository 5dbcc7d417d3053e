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

6 Pipe-input hold cells of the released top
===========================================

Release run 3 (commit ce78884) puts 558 hold cells on the pipe input paths
of the C0 top, each between a pipe port's input buffer and a partition's
``pipe_*`` pin. The figures of this section come from that run: the C0 top's
final database (``build/dargaville_c0/final.odb``) with its extracted
``dargaville.spef``, the C0 constraints and the C0 partition's views, and for
A0 the A0 top and partition of the same run, which equal release run 2's.
Timing is at the fast corner, one corner a session, unless the slow corner
is named. The replays of the flow's stages load both corners, as the flow
does. The pipe ports' minimum input delay refers to the register nearest
the top's mean clock arrival on the extracted wires.

The table counts the cells by partition instance and pin group. Every pin
carries one cell, except ``u_pipe3/pipe_data[215]`` and ``[219]``, which
carry two.

==============  =====  ====  ====  ======  ====  ======  ====  ====  ====  =====
Instance        valid  last  data  offset  hops  bitmap  dest  path  time  Total
==============  =====  ====  ====  ======  ====  ======  ====  ====  ====  =====
``u_pipe0``     0      0     42    0       0     5       1     0     1     49
``u_pipe1``     0      0     0     0       0     0       0     0     0     0
``u_pipe2``     0      0     0     0       0     0       0     0     0     0
``u_pipe3``     1      0     474   6       3     14      6     0     5     509
Pins per group  1      1     512   6       4     16      9     3     32
==============  =====  ====  ====  ======  ====  ======  ====  ====  ====  =====

Two cells (``hold22789`` and ``hold22790``, on those two pins) went in after
the clock tree and 556 (``hold26219`` to ``hold26926``) at global route. No
pipe pin missed the flow's hold margin of 3 ps at either stage. A replay of
the global-route stage from the released tree database, which adds the same
740 hold cells and the same 558 on the pipe pins, reads the worst pipe pin
at +4.9 ps in ``u_pipe3``, +9.0 ps in ``u_pipe0``, +14.3 ps in ``u_pipe2``
and +23.3 ps in ``u_pipe1`` before hold repair. Beyond the margin, the
router's hold repair pads endpoints that it judges to meet hold too
narrowly. The padded pipe pins read +4.9 to +14.1 ps, and no pin above
+14.1 ps was padded. With a hold margin below 0, as the ECO stage uses, the
same repair adds no cell. The same stage of A0 read +17.6 ps at worst, and
no pipe pin was padded.

Both levels count the pipe inputs' minimum input delay of 0 from their own
mean clock arrival (specification, section 12.2). The top's hold slack at a
pipe pin is therefore the partition's own hold slack at that pin, plus the
port buffer, plus the time by which the partition's registers are clocked
before the top's register mean, less the derates on both levels' clock paths
(17 to 18 ps in both revisions). The minimum input delay and the 8 ps hold
uncertainty are the same in A0 and C0. What moved is that offset. The table
gives it at the fast corner, with the partition's mean latency counted as
its views count it, and splits the change from A0 to C0.

===============================================  ===========  ===========  ===========  ===========
Figure (ps)                                      ``u_pipe0``  ``u_pipe1``  ``u_pipe2``  ``u_pipe3``
===============================================  ===========  ===========  ===========  ===========
A0, partition registers before the top's mean    16.9         21.2         21.3         11.8
Partition's own tree, C0 against A0              -6.6         -6.6         -6.6         -6.6
Top tree, clock pin against the top's registers  -4.7         -1.0         -5.6         -2.7
Pin sizing of ``TOP_BALANCE_PARTITIONS``         -4.1         +0.6         -2.1         -6.4
C0, partition registers before the top's mean    1.5          14.3         7.0          -3.8
Clock pin, late arrival, A0 and C0               156.1 170.1  151.4 156.5  151.4 164.2  161.4 175.7
Worst pipe pin at global route, A0 and C0        19.4  9.0    24.2 23.3    24.5 14.3    17.6  4.9
Worst pipe pin, final, without hold cells        20.8  9.5    26.1 20.5    25.6 15.7    15.5  1.0
Hold cells at the top, C0                        49           0            0            509
===============================================  ===========  ===========  ===========  ===========

The C0 partition clocks its 1,082 pipe input registers 6.8 ps later than
A0's at the fast corner (late mean 110.8 against 103.9 ps) and 11.6 ps later
at the slow corner. Inside the partition this costs nothing, because its
minimum input delay moves with its mean. Its views' hold constraints on
``pipe_*`` rise with it. Their median goes from 63.0 to 70.5 ps, and 322 of
the 567 timed pins now need 70 ps or more, against one in A0. The
views give the top's tree builder the longer latency (the maximum clock tree
path rose by 7.7 ps at the slow corner), but the built tree placed every C0
partition pin later against its registers than A0's, not earlier.

The pin sizing then took most of what ``u_pipe3`` and ``u_pipe0`` had left.
The tree builder had made the leaf of ``u_pipe3/clk`` a ``BUFx6f``, the leaf
of ``u_pipe0/clk`` a ``BUFx6f`` and its driver ``clkbuf_2_1__f_clk`` a
``BUFx8``. The sizing rule made all three ``BUFx12``. It sized the leaf of
``u_pipe3/clk``, which stood 0.3 ps outside its 5 ps window, and its own
estimate then put that pin 5.3 ps later (253.1 to 258.4 ps at the slow
corner). With the three sizes the top's register mean also came 2.0 ps
earlier at the fast corner (6.3 ps at the slow corner). The rule
evens the partition pins out against each other, while the pipe pins need
each partition pin against the top's registers. With the three sizes taken
back on the final wires, the worst pipe pin of ``u_pipe3`` reads +7.7 ps
and that of ``u_pipe0`` +13.8 ps.

The lines below give the worst pipe pin of C0 against the same pin of A0.
The C0 view asks 76.9 ps of hold at this pin, A0's 62.9 ps. Without its two
cells the C0 path would meet hold by 1.0 ps.

.. code-block:: text

   C0, u_pipe3/pipe_data[219]
     1.7  248.2 ^ u_crossbar.g_destination[0].g_source[1].queue.g_entry[1].storage[18]$_DFF_P_/CLK
     0.0  248.2 v input external delay
    12.8  261.5 v input17881/Y (BUFx2_ASAP7_75t_R)
    16.6  278.0 v hold22789/Y (BUFx4_ASAP7_75t_R)
    12.0  290.1 v hold26661/Y (BUFx2_ASAP7_75t_R)
     1.3  175.7 ^ u_pipe3/clk (telemetry_pipe)
     8.0  183.7   clock uncertainty
    76.9  260.6   library hold time
          29.5   slack (MET)

   A0, u_pipe3/pipe_data[219]
     0.7  244.6 ^ u_crossbar.g_destination[2].g_source[1].queue.g_entry[1].storage[8]$_DFF_P_/CLK
     0.0  244.6 v input external delay
    13.0  258.2 v input16960/Y (BUFx2_ASAP7_75t_R)
     1.3  161.4 ^ u_pipe3/clk (telemetry_pipe)
     8.0  169.4   clock uncertainty
    62.9  232.3   library hold time
          26.1   slack (MET)

Without their cells, the padded pins would meet hold on the flow's
extraction: ``u_pipe3/pipe_data[219]`` by 1.0 ps, ``[215]`` by 1.5 ps, the
other 505 pins of ``u_pipe3`` by 5.9 ps or more and those of ``u_pipe0`` by
9.5 ps or more. On sign-off's fast-corner parasitics of the same run, the
two pins of the tree stage would miss by 2.1 and 1.6 ps, and the other 554
padded pins would meet hold by 2.7 ps or more. The cell delays (12.1 to
13.6 ps for a ``BUFx2``, 16.6 ps for the ``BUFx4``) are taken out of the
path reports, and their wires are kept. The count moves with the tree
because the C0 pipe pins stand within a few ps of the padding, and
``u_pipe2`` read +14.3 ps and took no cell.

A later C0 layout would move each partition's registers back before the
top's register mean. The table gives the pipe hold cells that the
global-route replay adds for each change, the two of the tree stage
included.

====================================================  ===============
Change at global route (replay of release run 3)      Pipe hold cells
====================================================  ===============
None, as released                                     558
Pin sizing taken back (the three buffers above)       121
Minimum input delay of 5 ps on the pipe ports         297
Minimum input delay of 10 ps on the pipe ports        2
Hold repair with a margin below 0                     2
====================================================  ===============

* Tree insertion delay. A partition clock pin that arrives *d* ps earlier
  adds *d* ps to the hold slack of each of its pipe pins, as a minimum input
  delay of *d* ps does. ``u_pipe3/clk`` 10 ps earlier and ``u_pipe0/clk``
  6 ps earlier at the fast corner, about 16 and 10 ps at the slow corner
  where the tree is built, would leave none of the 556. On the flow's
  extraction in ``func`` mode, the top paths into ``u_pipe0`` and
  ``u_pipe3`` keep 39.6 and 49.8 ps of setup at the slow corner, and the
  paths out of them 30.8 and 42.1 ps of hold at the fast corner, so both
  moves fit. The two partitions' registers would then stand 28 and 32 ps
  before the top's mean at the slow corner, within the 37 ps that the pipe
  budget allows (specification, section 12.2).
* Skew budget. The pin sizing rule would judge each partition pin against
  the top's register mean, not against the earliest partition pin, and keep
  a size only where the pin comes earlier. A bound of about 7 ps at the fast
  corner between the partition's registers and the top's mean, which
  ``u_pipe2`` met with no cell, asks 10.8 ps of ``u_pipe3`` and 5.5 ps of
  ``u_pipe0``. Taking the three sizes back alone leaves 121 cells.
* Minimum input delay. 10 ps on ``pipe*_*`` leaves none of the 556, and
  5 ps leaves 295. The requirements give only the maximum of 440 ps, so a
  minimum needs the parser's own hold figure in section 12.2, and a C0
  setting in the top's constraints whose default keeps A0's 0.

A hold margin below 0 at global route also leaves none, but the padded pins
would then meet hold by 2.7 ps at worst on sign-off's parasitics, which is
under the flow's own margin.

The replays start from the released tree database and change only the
global-route stage, in memory. The tree stage, with its two cells, was not
run again, and the pin moves were not built: their figures rest on the
minimum input delay trials. The ``shift`` mode, flat timing and sign-off
were not run on any of these changes. The databases of trials 2 to 6 are
not on disk, so their counts (none at trials 2 and 6, 390 at trial 3) were
not measured again.
