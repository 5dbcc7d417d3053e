.. ==========================================================================
.. telemetry_pipe_d0-trials.rst
.. D0 partition trials: spare insertion and routing
.. ==========================================================================

========================================
telemetry_pipe_d0, trials 1 to 11
========================================

Every trial lays out the C1 function (the patched RTL of ``make
c1-source``) at 888.9 ps on the C0 outline with C0's settings, and inserts
the spares after legal placement (specification, section 19). The trials
ran on the work trees between commits 2714c6b and e63bbf5. Trial 10 is
commit 9b71004, which release run 5 built and whose sign-off failed, and
trial 11 is commit e63bbf5, which release run 5 rebuilt and signed off
(``release-5``). Slack is the
flow's at 888.9 ps, setup at the slow corner and hold at the fast corner,
unless marked (s) for the sign-off command's own extraction.

1 Results by trial
==================

The table gives each trial's change and the stage that decided it.

=====  ===============================================  =============  =========  ========  ========  ===========  ==========
Trial  Change                                           Stage reached  Setup      Hold      Overflow  Spare cells  Util.
=====  ===============================================  =============  =========  ========  ========  ===========  ==========
1      grid points from the farthest row sample         placement      n/a        n/a       n/a       37 modules   n/a
2      grid by ``spare_grid.py``, tie nets held         placement      n/a        n/a       n/a       629          n/a
3      spare flops on the chains at insertion           global route   n/a        n/a       1         629          54.72% (t)
4      cluster spread over 24.6 by 8.2 um               global route   n/a        n/a       4         629          n/a
5      cluster beside the counters, 6 um east, 4 south  sign-off FAIL  +24.1      +10.6     0         629          55.19%
6      cluster 7 um east, 9 south, reach 16.0 um        global route   n/a        n/a       3         595          n/a
7      as 6, 80% of M2 and M3 to global routing         global route   n/a        n/a       2         595          n/a
8      as 6, placement driven by routability            global route   +27.9      n/a       3         595          n/a
9      as 6, soft blockages at the SRAM channel mouths  sign-off       +25.6 (s)  +9.9 (s)  0         595          55.10%
10     as 9, every row site counted for the reach       sign-off FAIL  +23.7      -0.2 (s)  0         595          55.04%
11     as 10, hold repaired on the routed wires         sign-off PASS  +36.5 (s)  +9.8 (s)  0         595          55.24%
=====  ===============================================  =============  =========  ========  ========  ===========  ==========

(t) after the clock tree.

2 Trials 1 to 3: the grid and the insertion
===========================================

Trial 1 placed grid points on the pitch and then a point at each row sample
still out of reach, farthest first. On a 21 um pitch with a 15.5 um reach
that made 37 modules, most of them in the corners that the first points left
just out of reach. Trial 2 takes the points from ``flow/d0/spare_grid.py``:
grid points that fall on a row, then points that cover the most samples
still out of reach. With a 22 um pitch and a reach of 15.7 um that gave 21
grid points and 5 filled in, 26 modules.

The first insertions stopped in two places. The tie nets were held before
their inputs were joined to them, and the database then refused the joins.
Held from the start, the tie net also kept the scan restitch after the tree
from taking a spare flop's scan input off it:

.. code-block:: text

   Attempt to connect iterm to dont_touch net spare_grid00_tiehi
   Attempt to disconnect iterm spare_grid12_flop/SI of dont_touch net spare_grid12_tielo

With the scan input left open, the placement checks found 26 unconstrained
endpoints, one at each spare flop's ``SI``. Trial 3 holds each tie net once
every input is on it, and puts each spare flop on a scan chain at insertion.
Its tree met the C0 tree's figures: setup +30.7 ps (C0 +29.4 ps), hold
+10.1 ps (+10.0 ps), mean port register latency 106.7 ps at the fast corner
(114.2 ps).

3 Trials 3 to 9: the channel mouth
==================================

Trial 3 ended global routing with one edge over on M3, at x 80.9, y 73.5 um.
The cluster stood as one block at the centre of ``u_config`` (93.6, 66.3
um), and took the rows there to 87 to 93% where C0 had 65 to 76%. Trial 4
spread the cluster evenly, at a tenth of the rows' density, over 24.6 by
8.2 um, and four edges ran over, three of them at x 80.9, y 70.7 to 72.4 um.
That is the mouth of the channel between the two north SRAMs, which stand at
x 60.52 and 93.44 um from y 71.38 um up, with a 16.2 um channel between
them. The bank's nets to the outer SRAM's pins rise through it on M3.

.. code-block:: text

   violation type: Vertical congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (80.9400, 70.6800) - (81.5100, 71.2500) on Layer -

Trial 5 centred the cluster on the counters, moved 6 um east and 4 um south,
and routed with no overflow. Trial 6, with the cluster 7 um east and 9 um
south and the reach raised to 16.0 um, again ran three edges over at the
mouth, with the cluster well away from it. The cells at the mouth tell why.
In a 10 by 10 um window at x 74 to 84, y 64 to 74 um, D0's placement holds
43 cells of ``u_config`` and C0's none, and the rows at x 76 to 80, y 66 to
70 um are 78% full, against 60% in C0. The C1 counter logic, which C1 added
beside the counters in C0's fixed placement, pushes the configuration block
west into the mouth when it is placed afresh. Trial 5 had routed by a narrow
margin.

Trial 7 kept 80% of M2 and M3 for global routing, as every revision does of
M4 and M6: two edges stayed over, on M3 and M5. Trial 8 drove global
placement by routability: three edges over, though the share of the die
above the router's fill limit fell from 1.0 to 0.3%. Both were taken back.
Trial 9 puts a soft blockage across each end of an SRAM channel that opens
onto the core, 3 um either side of the SRAMs' edge (``flow/d0/place_pipe.tcl``),
so that placement keeps logic out of the mouth and repair may still put
buffers there. Global routing then left no overflow, and detailed routing
no marker.

==================================  ==============  ==============  ==============
Figure                              Trial 6         Trial 9         C0
==================================  ==============  ==============  ==============
Global-route overflow, final        3               0               0
Tightest area at global route       108%            105%            106%
Share of die above 100%             1.0%            0.5%            0.2%
Setup, routed                       n/a             +24.6 ps        +30.7 ps
Hold, routed                        n/a             +10.6 ps        +11.0 ps
Utilization                         n/a             55.10%          54.23%
==================================  ==============  ==============  ==============

4 Trials 5 and 9: sign-off
==========================

The whole sign-off of trial 5 could not read the final netlist: each tie
net was named after its tie cell, and sign-off's netlist reader refuses a
cell and a net of one name. Every check that reads the netlist failed to
run.

.. code-block:: text

   ERROR: Cannot add cell `\spare_cluster_tiehi00' because a signal with the same name was already created

The tie nets now end in ``_out``. Trial 9's whole sign-off passed every
check but ``record``, which a run without ``--record`` fails: setup +25.6
ps and hold +9.9 ps at sign-off, static IR drop 0.50%, power 24.0 mW.

5 Trial 10
==========

The spare check measured trial 9's reach on the routed layout at 16.42 um,
at a corner of the core, since the insertion had left the two rows along
each core edge out of its samples. Trial 10 counts every row site for the
reach, and keeps only the module centres off the edges and the blockages.
It also puts each spare flop on the shortest chain of its clock, since the
floorplan check, which wants the placed chains within one flop of each
other, had read lengths of 1,141 to 1,148. Trial 10 placed the same 24
modules, and its chains read 1,144 to 1,145.

Trial 10's routed hold at the fast corner is +3.1 ps, against trial 9's
+10.6 ps, on one path: ``scan_in[3]`` through its port buffer to the first
flop of chain 3 (``u_extractor.flagged_word[467]``). Hold repair on global
routes reached +10.0 ps there, and the routed wire came out shorter. The
next worst endpoint reads +8.3 ps. The top drives that pin through its own
buffers, so flat timing sees more delay on the path than the partition's
own check.

6 Trial 11: hold on the routed wires
====================================

Release run 5 signed off trial 10, which missed hold by 0.18 ps at the fast
corner, in both modes, on that one path:

.. code-block:: text

   fail hold/func/FF: -0.000178 ns (at least 0), scan_in[3] to u_extractor.flagged_word[467]$_DFF_P_/SI;
        1 of 9450 endpoints miss, by 0.000178 ns in all

Trial 11 adds a scripted stage on the routed database (``flow/pipe/eco.tcl``,
``PIPE_ECO_HOLD_MARGIN`` = 10 ps for D0, unset for A0 to C1). It reads the
routed wires' extraction, repairs hold to the 10 ps margin of the earlier
stages with delay cells, legalizes, routes the touched nets again and
extracts once more. Twelve endpoints stood under the margin, among them
those of the slow corner at +4.2 ps. The stage adds 420 delay cells and
routes 796 nets again, with no router marker.

==================================  ==============  ==============
Figure                              Trial 10        Trial 11
==================================  ==============  ==============
Hold, fast corner, flow             +3.1 ps         +12.5 ps
Hold, slow corner, flow             +4.2 ps         +33.3 ps
Setup, flow                         +23.7 ps        +23.7 ps
Hold at sign-off                    -0.2 ps         +9.8 ps
Setup at sign-off                   n/a             +36.5 ps
Placed cells                        26,300          26,720
Utilization                         55.04%          55.24%
Verdict                             FAIL            PASS
==================================  ==============  ==============

7 Not checked here
==================

Trials 1 to 4 and 6 to 8 were not signed off, and their setup and hold at
global route were not kept, except where the table gives them. Trial 10's
sign-off stopped at the one hold miss above; trial 11 is signed off in
release run 5.
