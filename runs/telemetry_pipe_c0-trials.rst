.. ==========================================================================
.. telemetry_pipe_c0-trials.rst
.. C0 partition outline trials
.. ==========================================================================

========================================
telemetry_pipe_c0, trials 1 to 3
========================================

Both trials lay out the frozen RTL, synthesized at 888.9 ps (20,859 cells
against A0's 20,843), on a core 112.32 um tall with the shrink taken in
width (specification, section 17.2). Trial 1 ran at commit f26d4c7 and
stopped at global route. Trial 2 ran on the work tree ahead of commit
a23781e, with the early clock of trial 1 switched off (that commit removes
the switch), and was routed, finished and signed off.

1 Trial 1: early clock on the pipe input registers
==================================================

The plan was to clock the 1,077 registers behind ``pipe_*`` early instead of
padding their inputs with delay cells, and to size the core on the area
that this saves. Both of their clock gates, ``u_extractor.capture_gate`` and
``u_extractor.second_gate``, hang on the root buffer's net. After the tree
the flow moved both gates' clock pins onto the clock port's net, one root
buffer earlier:

.. code-block:: text

   clock gate u_extractor.capture_gate.gate_cell (565 pipe input registers) moved from clknet_0_clk to clk
   clock gate u_extractor.second_gate.gate_cell (512 pipe input registers) moved from clknet_0_clk to clk

The port registers then stood up to 32.6 ps before the mean clock arrival at
the slow corner and 22.0 ps at the fast corner, inside sign-off's 44.4 ps.
Hold repair after the tree still put 1,098 delay cells on the pipe inputs
(A0 1,160 at the same stage), and put 459 new ones in front of
``u_extractor.flagged_word``, the byte aligner's first registers:

=========================================  ==============  ==============
Hold cells after the tree, by the          A0 (release     Trial 1
registers that they feed                   run 2)
=========================================  ==============  ==============
Behind ``pipe_*``                          1,160           1,098
Into ``u_extractor.flagged_word``          0               459
All others                                 308             436
Worst hold slack before repair, fast       -27.4 ps        -37.2 ps
Hold TNS before repair, fast               -20.1 ns        -7.0 ns
=========================================  ==============  ==============

The cause is twofold. Repair keeps a 10 ps hold margin, so a pipe input
goes without a delay cell only if its register is clocked about 28 ps
before the mean at the fast corner, about 48 ps at the slow corner at this
tree's ratio, which is over the 44.4 ps limit. Short of that, repair still
adds the one cell it cannot split, so the early clock saved picoseconds and
not cells. And the beat registers reach the aligner's registers through a
few gates, so clocking them early moves the same hold need onto those
paths. The early clock was dropped. The minimum input delay of 0 at the
mean arrival stays, and the delay cells stay with it.

The core of 106.92 um had been sized on the area that the early clock was
to save. Without that saving its utilization after global route, 55.54%,
would be 1.5 points over the target.

2 Trial 2: core sized on the measured area
==========================================

Trial 2 sizes the core on A0's measured area after routing, less the
4.3 um2 that synthesis at 888.9 ps saves: 6,628.0 um2, which gives
109.28 um at 54% and 109.08 um in whole tens of sites. The clock tree is
built as at A0.

==============================  ==============  ==============  ==============
Figure                          A0 (release     Trial 1         Trial 2
                                run 2)
==============================  ==============  ==============  ==============
Core                            112.32 x        106.92 x        109.08 x
                                112.32 um       112.32 um       112.32 um
Stage reached                   sign-off        global route    sign-off
Cells                           25,118          25,766          25,383
Utilization                     52.57%          55.54%          54.37%
Setup slack, slow corner        +28.3 ps at     +29.5 ps at     +23.1 ps at
(global route, flow)            925.9 ps        888.9 ps        888.9 ps
Hold slack, fast corner         +11.4 ps        +10.2 ps        +10.9 ps
(global route, flow)
Global-route overflow, first    1,326 tracks    3,929 tracks    2,075 tracks
route / final                   / 0             / 0             / 0
Port registers from the mean,   9.7 ps          32.6 ps         10.1 ps
slow corner
==============================  ==============  ==============  ==============

The table gives global-route usage against capacity by region, from
``make report-congestion`` (the router's stored routes against a capacity
model rebuilt from the track grids, which reads 2 to 4% high on M3 to M6).
The west field is the 10 um strip under the pipe pins, the aligner band the
next 10 um, and the east gap the pin field between the SRAM pairs.

================  ==============  ==============  ==============
Region            A0              Trial 1         Trial 2
================  ==============  ==============  ==============
West field        19.0%, 0        19.5%, 4        19.4%, 0
Aligner band      35.1%, 396      38.3%, 772      35.3%, 548
East gap          35.6%, 14       37.0%, 54       38.2%, 47
Core              21.4%, 496      23.3%, 856      22.8%, 647
================  ==============  ==============  ==============

Each cell gives the usage and the count of gcell edges over 90%; no region
of any run has a gcell over 100%. The west field stays quiet because the
height, and with it the pin pitch, is unchanged. The east gap is 50.72 by
28.28 um in all three layouts and rises by 2.6 points. Trial 2 was routed
with no router violation and no antenna violation.

The routed partition of trial 2 has 1,445 delay cells behind the pipe
inputs, against 1,611 at A0, with the tree built afresh (``make
report-census CHECKS_REVISION=c0``). Its utilization of 54.37% is within
the check's band of 53.0% to 57.5%, and fixes the C0 outline: a core of
109.08 by 112.32 um and a die of 111.24 by 114.48 um (12,735 um2, A0
13,106 um2).

3 Trial 3: budgets from the C0 top
==================================

Trial 2's sign-off passed every check but its two goals: the die-area goal
had been set to the core width times the die height (design review, C0
finding 5) and the run was not yet recorded (setup +32.4 ps, hold +10.8 ps).
The C0 top built on it then gave the partition's port budgets their C0
figures (specification, section 12.2). Timed flat in context, ``u_pipe0``
sees 544.9 ps on ``pipe_*`` (``make report-pipe-budget``), so the pipe input
delay becomes 547 ps. The top's run from ``u_pipe0`` to its scan ports took
296 ps besides the 250 ps outside, so the top's share of the scan ports
becomes 65%, where flat timing had missed ``scan_out[1]`` by 8.7 ps.

Trial 3 is trial 2 with those budgets, from synthesis on, at commit
df39bcd. It routes with no violation at 54.23% (25,233 cells), setup
+30.7 ps and hold +11.0 ps in the flow, and its sign-off passed with setup
+40.1 ps, hold +10.0 ps, static IR drop 0.50% and 23.9 mW. Release run 3
rebuilds it (``release-3``).

4 Not checked here
==================

Trial 1 was not routed in detail or signed off. Trial 2's sign-off is
superseded by trial 3's.
