==========================================
dargaville sign-off, runs 1 and 2
==========================================

Both runs are whole runs of ``make top-signoff PIPE_STAGE=routed`` on the
routed partition's abstract, views and GDS, with 6 cores. Run 1 read the top
of route run 5, and run 2 (recorded in the run table) that of route run 10. A
first start of run 2 without ``--record`` was stopped after five minutes.

1 Results
=========

The table gives each check that did not pass in one of the runs. Checks not
listed passed in both, apart from rows of the open list that had become
stale.

===========  ==================================  ==================================
Check        Run 1                               Run 2
===========  ==================================  ==================================
structure    19 unread inputs                    pass
crossings    shift-mode reset entry unmatched    pass
routing      104 markers, 1 short                22 markers, 1 short
ir           VDD 2.12%, VSS 2.25%                VDD 2.15%, VSS below 2.0%
drc          M5.S.2 (4), V4.S.1-2-3 (1)          pass
lvs          26 shorts, 1,220 wells              1 short, 1,112 wells
levels       no partition run on this GDS        no partition run on this GDS
===========  ==================================  ==================================

Run 2 ended with SIGNOFF FAIL: 24 checks passed, and routing, ir, lvs and
levels stay open.

.. code-block:: text

   setup_slack_ns=0.067052 hold_slack_ns=0.004272 power_mw=19.788
   cell_area_um2=4309 die_area_um2=76508 wire_length_um=3.488e+05
   fail drop/VDD: 2.1456 % (at most 2), 15 mV at u_shard1.score_memory.macro (145.79, 287.28)
   fail wells: 1112 n-wells reach no tap (fill every row): 68.904,433.35 um ...

2 Diagnosis
===========

Unread inputs. APB transfers are word-aligned and the time is kept as
``timestamp[24:10]``, so 19 input bits are never read. They are listed under
``[[allow]]`` with that reason.

Routing and LVS. Run 1's markers came from top wires inside the partitions'
outline and from vias onto the partitions' pins. Blocking the partitions
below M7 (route runs 6 to 10) removed those. The 22 markers left sit where
the new abstract's obstructions cover its own pins, and one M7 short between
two top nets at the east pins of ``u_pipe3`` goes with them.

Wells. The 1,112 n-wells all lie inside the partitions. The partition's
layout merges unchanged: its shapes on GDS layers 1/0 (n-well), 2/0 and 11/0
have the same merged regions in the top's GDS as in its own, and its own run
passes wells on the same GDS. The top's check does not see the partition's taps, which looks
like a fault of the check and is listed as such.

IR drop. Widening the M8 and M9 straps from 1.6 to 2.0 um (the widest the
rules allow) brought VSS under the limit and left VDD at 2.15%. The worst
point is the score SRAM of ``u_shard1``, which lies halfway between two VDD
bumps of the east column. The partitions draw only what their Liberty views
state, so the drop is an estimate.

3 Timing at the B0 period
=========================

Sign-off times the A0 period. The routed top read with sign-off's slow-corner
parasitics at 888.9 ps has no failing endpoint, so no top cell needs to
change for B0 as far as this layout goes:

===============================  ==========  ==========
Figure                           925.9 ps    888.9 ps
===============================  ==========  ==========
Worst setup slack, SS            +62.8 ps    +25.8 ps
Failing endpoints                0           0
Cells on failing paths           0           0
===============================  ==========  ==========

The worst endpoint at 888.9 ps is ``u_pipe3/record_in_path[1]`` from the
crossbar's round-robin select.
