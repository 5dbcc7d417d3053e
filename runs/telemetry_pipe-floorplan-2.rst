==========================================
telemetry_pipe floorplan, run 2
==========================================

Run 2 rebuilds the partition from its synthesized netlist with a larger core
and with the kit's delay cells allowed in hold repair. It is the run that
fixes the partition outline.

1 Cause
=======

The first full pass sized the core for 54% from the synthesized area, and
the routed partition ended at 58.5%, above the specification's 54%. The
cell area grew 16% from synthesis to routing. Most of that growth was about
3,900 hold buffers on the 1,026 registers behind the pipe inputs. Their
minimum input delay is 0 at the mean clock arrival, so each needs about
30 ps of hold (clock derate, skew, hold time and the 8 ps uncertainty), and
plain buffers give it in three or four cells a bit. The kit's delay cells
(``HB1xp67`` to ``HB4xp67``) were barred with the other small cells.

The SRAM shift onto the M4 tracks also ran at the clock tree stage, after
placement, so placement had seen the macros 0.024 um off their final places.

2 Fix
=====

- The core is planned at 50% (``PIPE_UTILIZATION``), which gives a core of
  112.32 um and a die of 114.48 um square.
- Hold repair after the clock tree and on global routes may use the four
  RVT delay cells.
- The floorplan snaps each SRAM onto the M4 tracks before the grid is built.

3 Results
=========

The table gives the routed partition of both runs, slow corner for setup and
fast corner for hold, from the flow's own reports (``final_metrics.txt``).

==================================  ==============  ==============
Figure                              Run 1           Run 2
==================================  ==============  ==============
Die                                 110.16 um       114.48 um
Cells (no fill or taps)             27,383          26,743
Cell area                           3,985 um2       3,925 um2
Utilization                         58.5%           53.4%
Global-route overflow               0               0
Router violations                   0               0
Setup slack at 925.9 ps             +38.9 ps        +36.8 ps
Hold slack, fast corner             +6.1 ps         +6.4 ps
Setup slack at 888.9 ps             +1.9 ps         -0.2 ps
Endpoints failing at 888.9 ps       0               1
SLVT share                          4.3%            4.3%
==================================  ==============  ==============

The routed netlist holds 3,982 delay cells. One endpoint, behind 32 cells,
fails at the B0 period by 0.2 ps, which is well inside the B0 allowance of 3%
of cells (about 800). The A0 repair margin of 20 ps over the period is kept.

4 Not checked here
==================

Sign-off of this layout, and the top built on its new abstract, are
recorded separately.

5 Runs 3 to 5: slew at the scan enable tree
===========================================

Sign-off of run 2, and of run 2b (run 2 rebuilt with a 15% slew margin in
every ``repair_design``), failed only the electrical check, in both modes:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst rebuffer3813/A 0.3268 ns (at most 0.32),
        u_bank.forward_entry[49]$_DFF_P_/SE 0.3267 ns (at most 0.32)

All 11 pins hang on one net of the scan enable tree, driven by an INVx1.
Both modes hold ``scan_en`` by case analysis, and the timer then gives the
tree's nets no slew, so ``repair_design`` never saw the net, and the margin
of run 2b changed nothing there. The flow now lifts the case analysis for slew
repair alone, with a margin, after the clock tree and again after hold repair
on global routes (``flow/pipe/repair_slew.tcl``).

Run 3, with that repair, ended global routing with one overflow between the
two SRAM pairs, where the 268 east pins enter (capacity 14 against 15 on a
horizontal edge). Run 4 lowered the adjustment of the horizontal layers
inside that gap only, and global routing then overflowed on 36 edges along
the gap's border, so that change was taken back. Run 5 keeps 80% of M4 and M6
everywhere (adjustment 0.20, against 0.25 on the other layers), routes with
no overflow and no router marker, and passes every sign-off check.

==================================  ==============  ==============
Figure                              Run 2b          Run 5
==================================  ==============  ==============
Setup slack at 925.9 ps (sign-off)  +51.8 ps        +49.7 ps
Hold slack (sign-off)               +6.4 ps         +8.3 ps
Pins over the slew limit            11              0
Global-route overflow               0               0
Setup slack at 888.9 ps (flow)      +6.2 ps         +3.6 ps
Cells                               26,723          26,741
Utilization                         53.4%           53.4%
IR drop, worst rail (sign-off)      0.24%           0.24%
Verdict                             FAIL            PASS
==================================  ==============  ==============
