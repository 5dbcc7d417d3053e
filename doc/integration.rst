..
   ===========================================================================
   integration.rst
   Integration notes of Dargaville-INT
   ===========================================================================

==================================
Dargaville-INT Integration Notes
==================================

1 Design
========

Dargaville-INT is the in-band telemetry aggregator of the switch. It is
delivered as one hard macro, ``dargaville``, which holds four instances of
the hardened partition ``telemetry_pipe`` and the top's own logic and SRAMs.
It is built in ASAP7 in the revisions below. A0 runs the core clock at
1.08 GHz (925.9 ps). B0 runs it at 1.125 GHz (888.9 ps) and is a timing ECO
of A0, so both revisions have the same ports, pins, outline, clock tree and
power grid. C0 is the same design laid out afresh at 888.9 ps on a smaller
outline (section 9). C1 is a functional ECO of C0 (section 10). D0 has the
function and interface of C1 and is laid out afresh on the C0 outline, with
spare cells for later changes in metal alone (section 13). D1 is D0 with two
fixes made in metal and vias alone (section 14). E0 is the D1 function laid
out afresh with the core clock at 1.2 GHz (833.3 ps) on the same outline,
and replaces D1 at the chip (section 15).

The figures below name the run that gave them. Both revisions of both
levels were built and signed off in release run 1, one ``make signoff`` from
a clean checkout of commit 355dc10. A0 passed sign-off at both levels in that
run, as the project README records in section 2. The top's B0 was completed
in the same build by a second ECO round of commit 5b88298 (Release run 1,
section 3). Release run 2, one ``make signoff`` from a clean checkout of
release 1.0 (commit 353a875), gave SIGNOFF PASS on all four configurations
and the same layouts, so its figures equal those named here. Release run 3
(commit ce78884) rebuilt A0 and B0 again and signed C0 off, whose figures
section 9 names. Function, registers and port timing are specified in the
Dargaville-INT Specification and the Dargaville-INT Interface, which these
notes do not repeat.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at RTL freeze (Dargaville-INT Specification, section
15). The table gives the outline and the layers that the macro uses.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Outline (width by height)           154.17 by 496.26 um
Area                                76,508 um2
Partitions                          four of 114.48 um square, in one column,
                                    ``u_pipe0`` at the north
Signal routing                      M1 to M7
Power mesh                          M7, M8 and M9
Supply pins                         ``VDD`` and ``VSS`` on M9
==================================  ==========================================

The abstract obstructs every layer that the macro uses over the whole
outline, and the chip routes nothing across it. The merged GDS reaches
0.023 um beyond the outline at the north and south edges (A0 hand-off check
of release run 1).

2.2 Pins
--------

Each signal pin is a 0.2 um stub on the die edge. Each pipe's pins lie
beside its own partition, whose pin field they feed straight. The table
lists the pins by side, as the abstract of the A0 hand-off places them, with
the pin counts of the Dargaville-INT Interface, section 1.

=====  =====  ====  ==========================================================
Side   Layer  Pins  Ports
=====  =====  ====  ==========================================================
West   M4     2336  ``pipe0_*`` to ``pipe3_*``, 584 a pipe, ``pipe0`` north
East   M4     84    ``report0_*`` to ``report3_*``, 21 a port, each beside the
                    partition whose destinations it reports
North  M3     117   ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB,
                    ``timestamp``, from x = 140.7 to 153.2 um
South  M3     44    ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
                    from x = 126.2 to 135.4 um
=====  =====  ====  ==========================================================

3 Port groups and budgets
=========================

Every input of the pipe, time and APB groups is registered before any logic,
and every output comes straight from a register (Dargaville-INT Interface,
section 1). The budgets below are the time that the chip takes outside the
macro. They are fixed in ps and do not change with the B0 period
(Dargaville-INT Specification, section 12.2). The minimum delay of every
group is 0. The scan budgets are those of the top's sign-off configuration.

=============================  =====  =====  ============  ============
Group                          Dir    Clock  func budget   shift budget
=============================  =====  =====  ============  ============
``pipeN_*`` (N = 0 to 3)       in     clk    440 ps        440 ps
``timestamp``                  in     clk    360 ps        360 ps
``reportN_*``                  out    clk    340 ps        340 ps
APB inputs                     in     pclk   4 ns          4 ns
APB outputs                    out    pclk   4 ns          4 ns
``scan_in[19:0]``,             both   clk    250 ps        2 ns
``scan_out[19:0]``
``scan_in[20]``,               both   pclk   250 ps        2 ns
``scan_out[20]``
``scan_en``, ``test_mode``     in     clk    250 ps        2 ns
=============================  =====  =====  ============  ============

Each budget counts from the mean arrival of its clock at the macro's own
registers, not from the clock pin. The written constraints name one register
near that mean as the reference pin of every port delay. At the slow corner
``clk`` reaches the port registers 435.5 to 455.5 ps after the ``clk`` pin
(flow report of the A0 top in release run 1), and the timing views carry
this insertion as their clock tree path. A chip register that exchanges data
with the macro is therefore balanced against the macro's registers, not its
clock pin, and its clock should arrive about that much after the macro's
``clk`` pin. A chip register clocked at the pin itself gains that time for
setup but must then meet the hold that the views state. At the slow corner
the A0 views hold ``pipe0_valid`` for 303.5 ps and ``pipe3_data[0]`` for
252.6 ps after the edge (A0 hand-off check of release run 1). The budgets
assume a ``BUFx4`` driver at every input and a load of 3 fF at every output.

Inside the macro the partition's ``pipe_*`` inputs are constrained at
545 ps. This is the top's 440 ps plus the measured port buffer and channel,
the earlier clock arrival at the partition's registers and the derates on
the top's clock path to the partition pin (Dargaville-INT Specification,
section 12.2). The chip still sees 440 ps at the macro's ports.

4 Clocks and resets
===================

4.1 Clocks
----------

The macro has two clock inputs, asynchronous to each other. The table gives
their sign-off periods (Dargaville-INT Specification, section 2.1).

========  ==========  ==========  ==========  ================  ==============
Clock     func, A0    func, B0    shift       Uncertainty       Drives
========  ==========  ==========  ==========  ================  ==============
``clk``   925.9 ps    888.9 ps    10 ns       25 ps setup,      partitions and
                                              8 ps hold         the top's core
``pclk``  10 ns       10 ns       10 ns       25 ps setup,      APB slave and
                                              8 ps hold         bridge half
========  ==========  ==========  ==========  ================  ==============

The register bridge needs at least two ``clk`` edges in every ``pclk``
cycle in ``func`` mode. ``pclk`` may stop while no transfer is open and
neither reset is held. In ``shift`` mode both clocks run at 100 MHz and the
bridge is not used.

4.2 Resets
----------

Both resets are active low and may be asserted at any time, asynchronously
to both clocks. Each is released through a two-flop synchronizer in its own
domain. The table gives the minimum length and the effect of each
(Dargaville-INT Specification, sections 2.3 and 2.4).

===========  ================  ==========================================
Reset        Minimum length    Clears
===========  ================  ==========================================
``rst_n``    8 ``pclk``        partitions, crossbar, shards, registers,
             cycles (80 ns)    counters and the bridge's ``clk`` half
``presetn``  8 ``pclk``        APB slave and the bridge's ``pclk`` half
             cycles (80 ns)
===========  ================  ==========================================

The minimum covers a handshake across both clocks, with ``clk`` at a period
of 925.9 ps or less. Both clocks must
therefore run while either reset is held. The length was derived at the A0
period, the longer one, and holds at B0. The resets need no order. Either
may be asserted alone, and both may be asserted together.

After ``rst_n`` rises the core leaves reset about six ``clk`` cycles later,
through the synchronizer and the reset pipeline. Every bank then clears its
SRAMs for 256 ``clk`` cycles. Stacks that arrive during the clear are
discarded and counted in DISCARDED. The chip should therefore send traffic
only once STATUS bit 0 reads 0 (Dargaville-INT Interface, sections 5.4 and 7).
An APB access whose setup phase begins 4 or more ``pclk`` cycles after
``rst_n`` rises completes normally.

5 Scan and test inputs
======================

The design is full scan with 21 chains. Every flip-flop is on a chain, no
chain mixes ``clk`` and ``pclk``, and the SRAMs are not on chains
(Dargaville-INT Specification, section 10). The table gives the chains.

==============================  =====  =====================================
Chains                          Clock  Flops
==============================  =====  =====================================
``[4p+3:4p]`` of partition *p*  clk    1,138 to 1,139 a chain
``[19:16]``, top                clk    1,557 to 1,558 a chain, the top's
                                       ``clk`` flops in four chains of
                                       equal length
``[20]``, top                   pclk   132, the top's ``pclk`` flops
==============================  =====  =====================================

The lengths are those that the scan check of release run 1 traced on the
final A0 netlists. It found 4 chains of 1,138 to 1,139 flops in the
partition and 21 chains holding 24,575 flops in the top, 132 to 1,558 flops
long. After the clock tree is built the chains of both levels are stitched
again in clock tree order (Dargaville-INT Specification, section 10). The
kit's scan flop has only an inverting output, and a chain inverts where its
count of inversions is odd. The same trace gives each chain's inversion.

The test inputs take the values below in each mode. No capture or at-speed
mode is constrained.

===============  ==========  ===========  =================================
Input            func        shift        Use
===============  ==========  ===========  =================================
``scan_en``      0           1            scan enable and the clock gates'
                                          test enable
``test_mode``    0           1            forces the reset synchronizer
                                          outputs inactive
===============  ==========  ===========  =================================

6 Power
=======

The macro has one supply pair, ``VDD`` and ``VSS``, on its M9 straps. It
assumes that the chip feeds them from bumps, not over every strap. The
table gives the hook-up that the top's sign-off configuration takes and the
drop that it measured.

=====================================  ======================================
Item                                   Value
=====================================  ======================================
M9 straps                              2.0 um wide, upright, 14 a rail,
                                       every 10.8 um for each rail
Strap centre lines                     ``VSS`` at x = 4.0 + 10.8 k um,
                                       ``VDD`` at x = 7.6 + 10.8 k um
Bumps taken by the analysis            checkerboard on a 43.2 um pitch,
                                       rails alternating, one bump a rail
                                       every 86.4 um along a column
Bump pad                               16 um, on the centre line of its
                                       rail's strap
Bump rows                              11, at y = 21.6 + 43.2 k um
Bump columns, odd rows                 ``VDD`` at x = 7.6 and 94.0 um,
                                       ``VSS`` at x = 47.2 and 133.6 um
Bump columns, even rows                ``VDD`` at x = 50.8 and 137.2 um,
                                       ``VSS`` at x = 4.0 and 90.4 um
Static IR-drop budget, 3% per rail     2.0% top, 1.0% partition
Drop, top, release run 1               1.63% ``VDD``, 1.69% ``VSS``
Drop, partition, release run 1         0.24% worst rail
SRAM power for the analysis            1.5 mW a 256x64, 1.0 mW a 128x64,
                                       28 mW for the 20 macros
Power on the workload, TT              112.5 mW for the whole macro, each
                                       partition counted at its own 23.2 mW
=====================================  ======================================

The budget of 3% per rail is shared between the levels because their drops
add (Dargaville-INT Specification, section 11). The analysis takes every
bump as an ideal source, so any drop ahead of the bumps is the chip's. The
drop and power figures are those of the A0 sign-off runs of both levels in
release run 1 (project README, section 2).

7 Timing views and corners
==========================

7.1 Corners
-----------

The views are written for three corners of the kit. Sign-off judges setup
at the slow corner with 5% OCV and hold at the slow and fast corners. The
typical view serves power and the clock slew limit.

=======  =========================  ===============================
Corner   Conditions                 Use
=======  =========================  ===============================
slow     SS, 0.63 V, 100 C          setup and hold
typical  TT, 0.70 V, 25 C           power, clock slew
fast     FF, 0.77 V, 0 C            hold
=======  =========================  ===============================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each is given under its corner's name so that a
chip flow reads one file a corner.

7.2 Timing views
----------------

Each corner's Liberty view is written in a session of its own, because a
session with several corners gives every view the slow clock-to-output and
hides hold misses. The views model ``func`` mode from the routed top with
its extracted wires and the partitions' own views at the same corner. They
are written from constraints without the input drivers, so no arc counts a
driver that the chip supplies itself. Note the following.

* ``scan_en`` and ``test_mode`` are held at 0 and carry no arcs.
* The writer leaves out exceptions that end on inner pins. ``rst_n`` and
  ``presetn`` are therefore checked as synchronous inputs of ``clk`` and
  ``pclk``, which is stricter than the bound that the constraints put on
  them.
* Each clock pin has minimum pulse width and period checks and its clock
  tree path, which is the insertion of section 3.

7.3 Constraints
---------------

One SDC file is written for each mode and revision. It holds the mode's
constraints as the timer reads them on the routed top, with the tree built,
the clocks propagated, the ``clk`` period of the revision and every port
delay referred to the register near the mean clock arrival at all three
corners. It keeps the 5% derates, the 10% derate of the SRAMs with a
typical view only, the drivers and loads, the case analysis of the mode, and
the bounds of the reset inputs and the register bridge, each of one ``clk``
cycle. It also sets the partition's SRAM derate, so that a chip that times
the partition's netlist in place applies it. The ``shift`` file keeps the
A0 period for its crossing bounds in both revisions.

8 Revisions A0 and B0
=====================

B0 raises the core clock by timing ECO on the A0 databases. The table gives
what changes between the revisions.

================================  =====================  =====================
Item                              A0                     B0
================================  =====================  =====================
``clk`` in ``func`` mode          925.9 ps (1.08 GHz)    888.9 ps (1.125 GHz)
Ports, pins, outline              as built               same as A0
Clock tree, power grid, SRAMs     as built               same as A0
Netlist function                  frozen RTL             same, proved
                                                         equivalent
Port budgets                      section 3              same, in ps
Standard cells                    as built               a few resized,
                                                         swapped in Vt or
                                                         added, at most 3%
                                                         of a level
================================  =====================  =====================

The B0 sign-off configurations hold each level to the A0 limits, to the
frozen logic, ports, pins, outline and clock tree of the A0 database, and to
at most 3% of its standard cells changed.

The B0 figures come from release run 1 and the record of the B0 ECO rounds
('B0 timing ECO, rounds of both levels'). The partition was closed in one
round. The top's round 1 met timing, but its sign-off failed on one short
between a top net and an M6 wire of the B0 partition. Round 2 routed that
net again and changed no cell, and the top's B0 sign-off then passed.

The table compares the A0 layouts of release run 1 with the B0 results.
Setup is at 888.9 ps and the slow corner. The A0 setup figures are the
flow's, and all others come from sign-off.

=====================================  ==================  =====================
Figure                                 A0 layout           B0 after ECO
=====================================  ==================  =====================
Setup slack at 888.9 ps, partition     -6.6 ps, 4 ends     +17.7 ps
Setup slack at 888.9 ps, top           -3.8 ps, 2 ends     +31.1 ps
Hold slack, SS and FF, partition       +9.0 ps             +9.0 ps
Hold slack, SS and FF, top             +5.7 ps             +5.7 ps
Cells changed, partition               n/a                 359 (1.43%, or 1.56%
                                                           by sign-off's count)
Cells changed, top                     n/a                 39 (0.16%) in round
                                                           1, none in round 2
SLVT share, partition                  4.17%               4.55%
SLVT share, top                        9.58%               9.69%
Static IR drop, worst rail, partition  0.24%               0.25%
Static IR drop, worst rail, top        1.69%               1.73%
Sign-off verdict, partition            PASS                PASS
Sign-off verdict, top                  PASS                FAIL in round 1 on
                                                           one short, PASS after
                                                           round 2
=====================================  ==================  =====================

9 Revision C0
=============

C0 is a die-shrink derivative: the frozen RTL of A0 and B0, synthesized and
laid out afresh at 888.9 ps on smaller outlines (Dargaville-INT
Specification, section 17). Its function, ports, pin sides, port budgets at
the top, clocks, resets, scan structure and supply scheme are those of A0
and B0. The outline, the pin positions along each edge, the clock trees and
the timing views are its own.

9.1 Outline and pins
--------------------

The table gives the C0 outline beside A0's.

==================================  =====================  =====================
Item                                A0 and B0              C0
==================================  =====================  =====================
Outline (width by height)           154.17 by 496.26 um    150.93 by 496.26 um
Area                                76,508 um2             74,901 um2
Partitions                          114.48 um square       111.24 by 114.48 um
Channels, west and south to north   11.664, 8.64, 6.48,    the same
                                    6.48, 6.48, 10.26 um
Top region east of the partitions   28.026 um              28.026 um
==================================  =====================  =====================

The pins keep their sides, layers, order and counts (section 2.2). West and
east pins keep their heights, since the partitions keep theirs. The north
pins run from x = 137.4 to 149.9 um, 3.24 um west of A0's with the east
edge. The 44 south pins run from x = 34.2 to 43.5 um, under the partitions'
own scan pins, where A0 has them from x = 126.2 to 135.4 um under the top's
region. The scan chains of ``u_pipe0`` then run straight down the column
(specification, section 17.4).

9.2 Power hook-up
-----------------

The supply pins are the M9 straps on the 10.8 um pitch from x = 4.0 um (VSS)
and 7.6 um (VDD), as at A0, and the last VDD strap, centred at 148.0 um, lies
inside the C0 outline. The chip's bumps for C0 are those of A0: 22 for each
rail on a 43.2 um checkerboard, which the sign-off configuration lists
(``signoff/dargaville_c0_bumps.toml``, written by
``flow/top/bump_sources.py`` from the C0 plan).

9.3 Timing views and constraints
--------------------------------

``make handoff-c0`` writes the C0 views in ``build/handoff/c0/`` with the
names and corners of section 12, from the C0 constraints
(``constraints/dargaville_c0_func.sdc`` and ``_shift.sdc``). They differ from
A0's in the period (888.9 ps in ``func`` mode) and in the crossing bound of
``shift`` mode, which follows C0's functional period. The partition inside
C0 takes 547 ps on ``pipe_*`` and gives the top 65% of the scan ports' cycle
(specification, section 12.2), which is internal to the hard macro.

9.4 Figures
-----------

The table gives the C0 sign-off figures of release run 3 beside B0's, which
runs at the same period. Setup is at the slow corner, hold at the slow and
fast corners.

=====================================  ==================  ==================
Figure                                 B0                  C0
=====================================  ==================  ==================
Setup slack at 888.9 ps, partition     +17.7 ps            +40.1 ps
Setup slack at 888.9 ps, top           +31.1 ps            +25.8 ps
Hold slack, partition                  +9.0 ps             +10.0 ps
Hold slack, top                        +5.7 ps             +5.4 ps
Flat timing, setup and hold            +14.5 and +2.1 ps   +25.9 and +5.4 ps
Power on the workload, TT, top         115.7 mW            116.4 mW
Static IR drop, worst rail, partition  0.25%               0.50%
Static IR drop, worst rail, top        1.73%               1.61%
SLVT share, partition and top          4.55% and 9.69%     4.44% and 8.68%
Sign-off verdict, both levels          PASS                PASS
=====================================  ==================  ==================

10 Revision C1
==============

C1 is a functional ECO of C0 (Dargaville-INT Specification, section 18). A
counter write that meets an increment of the same counter loads the written
value plus that increment, modulo 2^32, where A0, B0 and C0 load the written
value and lose the increment. The outline, pins, port budgets, clocks,
resets, scan chains, power hook-up and register map are C0's, and sections
9.1 to 9.3 hold for C1 as they stand.

10.1 What software sees
-----------------------

The table gives the outcome of a counter write that meets an increment in
each revision. Every other access, read value and reset is the same in C0
and C1.

=================================  ==============================  ==============================
Counter                            A0, B0 and C0                   C1
=================================  ==============================  ==============================
STACKS to AGEOUTS, each partition  the written value               the written value plus 1
``DROPS[d]``                       the written value               the written value plus the
                                                                   drops of the cycle, 0 to 4
``REPORTS[s]``                     the written value               the written value plus 1
=================================  ==============================  ==============================

Software that clears a counter by writing 0 at the start of a measuring
interval therefore counts every event of the interval in C1. A ``DROPS`` or
``REPORTS`` write meets the drops or the report of the cycle before its
edge (interface specification, sections 5.3 and 8). Software that must
work on every revision reads the counter after the write, or writes only
while the counter's source is idle.

10.2 Views
----------

``make handoff-c1`` writes the C1 views in ``build/handoff/c1/`` with the
names and corners of section 12, from C0's constraints. The partition's
views come from the C1 partition, whose ``config_*`` and ``record_out_*``
timing differ from C0's by the round's new loads.

10.3 Figures
------------

The table gives the C1 sign-off figures of release run 4 beside C0's of
release run 3. Setup is at the slow corner, hold at the fast corner.

=====================================  ==================  ==================
Figure                                 C0                  C1
=====================================  ==================  ==================
Setup slack at 888.9 ps, partition     +40.1 ps            +19.6 ps
Setup slack at 888.9 ps, top           +25.8 ps            +13.7 ps
Hold slack, partition                  +10.0 ps            +10.0 ps
Hold slack, top                        +5.4 ps             +5.4 ps
Flat timing, setup and hold            +25.9 and +5.4 ps   +15.9 and +5.4 ps
Power on the workload, TT, top         116.4 mW            116.4 mW
Static IR drop, worst rail, partition  0.50%               0.50%
Static IR drop, worst rail, top        1.61%               1.61%
Cells changed against C0, both levels  n/a                 0.84% and 0.51%
Sign-off verdict, both levels          PASS                PASS
=====================================  ==================  ==================

The top's worst setup path in C1 runs from ``u_pipe0``'s
``record_out_valid`` to the crossbar's ``drop_count``. The C1 round reads
the RECORDS event from the output of the same register, and the C1 slow
view gives ``record_out_valid`` a clock-to-output delay 11.4 ps longer than
C0's at the smallest load.

11 Estimates from typical-only SRAM views
=========================================

The kit's SRAM models (``fakeram_256x64`` in the banks and
``fakeram7_128x64`` in the shards) have one timing view, at the typical
corner, which serves every corner. They also have no layout. The table
lists what rests on them.

==================================  ==========================================
Item                                Treatment
==================================  ==========================================
Paths into and out of the 20        timed with the typical view at every
SRAMs, slow and fast corners        corner, with a derate of 10% in place of
                                    5%, and estimates
SRAM power and the IR drop          taken as 1.5 and 1.0 mW a macro
                                    (section 6), and estimates
Merged GDS                          each SRAM is an empty cell, which the
                                    chip must fill with the real macro
DRC and LVS of the SRAMs            checked only by their pins
==================================  ==========================================

No port path passes through an SRAM. The port arcs of the timing views
therefore do not rest on the SRAM views, but the internal paths at the SRAMs
do. The record of the partition's first sign-off runs ('telemetry_pipe
sign-off, runs 1 to 3', section 3) states the same for the partition's SRAM.

12 Hand-off files
=================

``make handoff-a0`` and ``make handoff-b0`` write each revision's files into
``build/handoff/a0/`` and ``build/handoff/b0/``, and ``make handoff`` writes
both. A revision whose routed databases do not exist fails with the names of
the missing files. The table lists the files of one revision.

===================================  ========================================
File                                 Contents
===================================  ========================================
``dargaville.gds``                   merged layout of the top, partitions and
                                     kit cells included
``dargaville.lef``                   abstract of the top
``dargaville_slow.lib``,             timing views of the top, ``func`` mode
``_typical.lib``, ``_fast.lib``
``dargaville.v``,                    final netlists of both levels
``telemetry_pipe.v``
``dargaville_CORNER.spef``,          parasitics of both levels for each
``telemetry_pipe_CORNER.spef``       corner
``dargaville_func.sdc``,             constraints of each mode
``dargaville_shift.sdc``
``MANIFEST.txt``                     the databases read, every file with its
                                     size and SHA-256, and the read-back
                                     checks
===================================  ========================================

The target reads the abstract and each timing view back in a fresh session
and times each view in a wrapper, links both netlists with their SPEF and
each mode's constraints at the slow and fast corners, and reads the GDS
back against the abstract. It fails if any of these does not read back.

13 Revision D0
==============

D0 is the C1 function synthesized and laid out afresh at 888.9 ps on the C0
outline, with spare cells at both levels for later changes in metal and vias
alone (Dargaville-INT Specification, section 19). Its interface is that of
C1: the ports, the register map, the counter outcome of section 10.1, the
port budgets, the clocks, the resets and the supply scheme. The outline,
pins and power hook-up are made by the C0 plan from the same outline, and
sections 9.1 and 9.2 hold for D0 as they stand. The clock trees, the
placement and the scan chains are D0's own.

13.1 Spare cells
----------------

The spares serve a later revision that changes metal and vias alone and
keeps every cell of D0 in place. Until then they have no function. The
chip sees them as follows.

* Every spare is an instance named ``spare_*`` in the final netlists of both
  levels. The partition holds 595, so the four instances hold 2,380, and the
  top holds 732 in its east region (Dargaville-INT Specification, section
  19.5).
* Each spare gate has its inputs on a spare ``TIEHI`` or ``TIELO`` cell of
  its own group, and its output open. Every spare gate and tie cell, and
  every tie net, is ``dont_touch`` in the layout databases.
* Each spare flop has its D input tied low, its clock from the ungated tree
  of its own clock and its place on a scan chain of that clock. ``pclk``
  spares sit on chain 20. The spare flops are ``dont_touch`` from the scan
  restitch after the clock tree on.
* The spares drive nothing that the RTL has. ``make signoff-d0`` proves
  each final netlist equal to the patched RTL with them in place. In
  ``func`` mode they add only their leakage and the clock load of the spare
  flops.

The spare flops lengthen D0's chains against C0's. A chip's scan patterns
for D0 must take the chain lengths and inversions that the scan check traces
on the D0 netlists, not those of section 5.

13.2 Spare maps
---------------

The spare check writes one map a level from the final layout,
``build/telemetry_pipe_d0/spare_map.csv`` and
``build/dargaville_d0/spare_map.csv``, and writes it only when every spare
of the inserted list is in the layout, of its kind, tied and open as above.
Each line gives one spare with the fields below.

============  ================================================================
Field         Contents
============  ================================================================
``instance``  instance name within the level, ``spare_*``
``cell``      kit cell, for example ``AO22x1_ASAP7_75t_L``
``group``     ``gridNN`` for grid module NN, or ``cluster``
``clock``     clock port of a spare flop (``clk`` or ``pclk``), ``-`` for a
              gate or tie cell
``x_um``      lower left corner in the level's own coordinates, um
``y_um``
============  ================================================================

The partition's map is in the partition's own coordinates. The four
instances stand unrotated, so a partition spare lies at its map position
plus the instance's origin: ``u_pipe0`` at (11.664, 371.52) um, ``u_pipe1``
at (11.664, 250.56) um, ``u_pipe2`` at (11.664, 129.60) um and ``u_pipe3``
at (11.664, 8.64) um, as in C0.

13.3 Views
----------

``make handoff-d0`` writes the D0 views in ``build/handoff/d0/`` from C0's
constraints, with the names and corners of section 12, and adds the spare
maps of both levels. The table lists the files.

===================================  ========================================
File                                 Contents
===================================  ========================================
``dargaville.gds``                   merged layout of the top, partitions and
                                     kit cells included
``dargaville.lef``                   abstract of the top
``dargaville_slow.lib``,             timing views of the top, ``func`` mode
``_typical.lib``, ``_fast.lib``
``dargaville.v``,                    final netlists of both levels, spares
``telemetry_pipe.v``                 included
``dargaville_CORNER.spef``,          parasitics of both levels for each
``telemetry_pipe_CORNER.spef``       corner
``dargaville_func.sdc``,             constraints of each mode
``dargaville_shift.sdc``
``telemetry_pipe_spares.csv``,       spare maps of both levels, copied from
``dargaville_spares.csv``            ``build/LEVEL/spare_map.csv``
``MANIFEST.txt``                     the databases read, every file with its
                                     size and SHA-256, and the read-back
                                     checks
===================================  ========================================

The target fails when a level has no spare map.

13.4 Clock at the partition pins
--------------------------------

The D0 top feeds each partition's clock pin so that the partition's
registers are clocked about 12 ps before the top's own registers at the fast
corner, where C0 evened the partition clock pins out against each other
(Dargaville-INT Specification, section 19.8). This is
internal to the macro. The port budgets still count from the mean clock
arrival at the macro's own registers (section 3), and the timing views give
D0's insertion at the port registers.

13.5 Figures
------------

D0's sign-off figures, its chain lengths and the spare counts of its final
layouts are given in the D0 run record.

14 Revision D1
==============

D1 is D0 with two fixes made in metal and vias alone (Dargaville-INT
Specification, section 20). In each partition the error counters MALFORMED
and DISCARDED stop at 0xFFFF_FFFF, and at the top a write to STATUS ends
with ``pslverr`` 1. Every other outcome, the ports, the register map's
addresses, the port budgets at the top, the clocks, the resets, the scan
chains and the supply scheme are D0's. The interface specification gives the
D1 outcomes beside those of earlier revisions in its counters section, its
register map and its table of requests that meet.

14.1 What D1 keeps
------------------

D1 keeps every cell of D0 in its place with its size and threshold, fill
and tie cells included, so the base layers of both levels are D0's. Its
outline, pins, pin order and ports are D0's, and sign-off's frozen table
holds them against D0's routed databases, with the clock trees. The
partition's abstract has D0's outline and pins, and its obstructions differ
only where the partition's round rerouted nets on M4 inside it (its M1 to
M3 obstructions are merged into one shape a layer). The top's abstract in
the hand-off has D0's 2,583 pins with their shapes and D0's obstructions;
only the place of the two supply pins in the file differs. The power grid's special nets of both levels are
byte-equal to D0's (``make checks-d1``).

The partition's own constraints take a pipe-input budget of 551 ps,
measured on D0's layouts, in place of the 547 ps that C0 and D0 used
(Dargaville-INT Specification, section 20.5). The top's budgets and its
constraints are D0's.

14.2 Masks
----------

The table gives the layers whose shapes differ from D0's. Every other mask,
the cell layers and every layer from V4 up among them, is D0's.

==========  ===========================  ======================================
Level       Layers that differ from D0   Change
==========  ===========================  ======================================
Partition   M1, V1, M2, V2, M3, V3, M4   63 spare gates connected, 146 nets
                                         with new wiring, beside the counters
Top         M1, V1, M2, V2, M3           one spare AND2 connected, 4 nets with
                                         new wiring beside ``u_registers``
==========  ===========================  ======================================

A chip that carries D0 can take D1 by the masks of M1 to M4 and V1 to V3
alone. The merged GDS of D1 holds both levels as one layout, as D0's does.

14.3 Spare maps
---------------

The round of each level writes the spares that it used, with their new
function (``build/LEVEL/spares_used.csv``), and the spares still free
(``build/LEVEL/spares_free.csv``). The spare check reads both against D0's
inserted list and writes the level's spare map, ``build/LEVEL/spare_map.csv``,
with the fields of section 13.2 and two more: ``status`` (``used`` or
``free``) and ``function``, the new function of a used spare. The free
spares keep D0's ties and ``dont_touch``, and serve a later metal-only
change as D0's did, 532 in each partition and 731 at the top.

14.4 Views
----------

``make handoff-d1`` writes the D1 views in ``build/handoff/d1/`` with the
names of section 13.3: the merged GDS, the top's LEF, Liberty of the top at
the slow, typical and fast corners, the final netlists of both levels, the
SPEF of both levels at each corner, the SDC of each mode and the spare maps
of both levels with their ``status`` column. The partition's timing views
within the top are written from D1's own partition constraints.

15 Revision E0
==============

E0 is the 1.2 GHz speed grade: the D1 function with the metric bank's
forced idle slots mended, synthesized and laid out afresh with ``clk`` at
833.3 ps on the C0 outline (Dargaville-INT Specification, section 21). It
replaces D1 at the chip. Its function, ports, pins, pin order, outline,
register map, port budgets at the top, resets, scan structure and supply
scheme are those of D0 and D1, and sections 9.1 and 9.2 hold for E0 as they
stand. The mend shows at the chip's ports only as timing of reports: a
record that meets an idle bank after a burst on one bank macro reports within
the bound of 18 cycles, where A0 to D1 can report it in 19, and under load
no record waits two slots in a row at a bank. The core clock is faster, and the clock
trees, placement, scan chains, spares and timing views are E0's own. The
project's pin comparison holds the pins, pin order and die area of both
levels to D0's (``make check-pins``: 864 pins of the partition and 2,583
of the top, with D0's dies, in release runs 7, 9 and 11).

E0 is signed off at both levels in release run 11. Its testbench is the
released one with D1's patch and then E0's own, which judges each counter
read at the ``clk`` edges at which the core may sample it. The released
check compared a read with the model's count at the end of the APB
transfer, about 50 ``clk`` cycles later, so an event counted in between
failed the read, although the interface gives that outcome
(Dargaville-INT Interface, section 8). At 833.3 ps the
rate test's last ``REPORTS[3]`` read meets such an age-out notice. The same
check stands in the testbench with which A0 to D1 were signed off, where no
counted event falls inside a read at 925.9 or 888.9 ps. A chip-level bench
that reads the counters while traffic or age-out runs must accept the same
span (specification, section 21.8).

15.1 What software sees
-----------------------

A chip that carries D1 sees the same function in E0. For a chip that uses D0
the two outcomes below differ, and every other access, read value and reset
is the same in D0, D1 and E0 (Dargaville-INT Interface, sections 5 and 8).

============================================  ======================  ==============================
Case                                          D0                      D1 and E0
============================================  ======================  ==============================
STATUS write                                  ignored, completes      ``pslverr`` 1, ``prdata`` 0,
                                              without error           no effect
MALFORMED at 0xFFFF_FFFF, a malformed stack   reads 0x0000_0000       reads 0xFFFF_FFFF, the
                                                                      increment is lost
DISCARDED at 0xFFFF_FFFF, a discarded stack   reads 0x0000_0000       reads 0xFFFF_FFFF, the
                                                                      increment is lost
============================================  ======================  ==============================

An error counter at 0xFFFF_FFFF also loses an increment while another word
is written. A write to a counter that meets one of its increments loads the
written value plus the increment, modulo 2^32, in all three revisions
(section 10.1). Software that checks STACKS against RECORDS + MALFORMED +
DISCARDED must treat 0xFFFF_FFFF in either error counter as a count that may
have stopped.

15.2 Clocks and port budgets
----------------------------

The table gives E0's clocks. Their uncertainty is that of section 4.1.

========  ======================  ==========  ==================================
Clock     func                    shift       Drives
========  ======================  ==========  ==================================
``clk``   833.3 ps (1.2 GHz)      10 ns       partitions and the top's core
``pclk``  10 ns                   10 ns       APB slave and bridge half
========  ======================  ==========  ==================================

The bridge sees about 12 ``clk`` edges in every ``pclk`` cycle. The minimum
reset of 8 ``pclk`` cycles (80 ns) is unchanged and lasts 96 ``clk`` cycles
in E0. The port budgets of section 3 hold as they stand: 440 ps on the pipe
inputs, 360 ps on ``timestamp``, 340 ps on the reports and 4 ns each way on
APB, with the scan ports at 250 ps in ``func`` mode and 2 ns in ``shift``
mode. They count from the mean clock arrival at the macro's own registers
(section 15.3). The written constraints bound each crossing between the
clocks, and each reset input, by one ``clk`` cycle, 833.3 ps in both modes.

Inside the macro each partition takes its budgets as the specification's
shares of the 833.3 ps cycle, with its pipe input delay measured on E0's
layouts (specification, section 21.2). They are internal to the hard macro.
The table gives them beside D0's, for a chip that times the partition's
netlist in place.

====================  ============  ============
Partition port        E0 (ps)       D0 (ps)
====================  ============  ============
``pipe_*``            550           547
``timestamp``         500           533
``record_out_*``      542           578
``record_in_*``       375           400
``record_in_ready``   417           444
``score_*``           417           444
``config_*``          292           311
``config_rdata``      500           533
``busy``              500           533
``rst_n``             417           444
``scan_in``           550 (66%)     578 (65%)
``scan_out``          550 (66%)     578 (65%)
====================  ============  ============

15.3 Clock insertion at the port registers
------------------------------------------

A chip register that exchanges data with the macro is balanced against the
macro's port registers, not its clock pin (section 3). E0's clock tree is
its own, so its insertion differs from D0's. The table gives the ``clk``
insertion at the top's port registers of E0 in release run 11, which the
timing views carry as their clock tree path, beside D0's.

========  ============================================  ========================================
Corner    E0                                            D0
========  ============================================  ========================================
slow      422.0 to 442.5 ps (flow)                      441.3 to 450.9 ps (flow, release run 6)
fast      248.2 to 259.7 ps (flow)                      266.5 to 272.0 ps (flow, release run 6)
========  ============================================  ========================================

The E0 top feeds each partition's clock pin so that the partition's
registers lead the top's register mean at the fast corner, with a target of
2 ps in its clock tree stage, which gave leads of 0.0 to 12.2 ps in flat
timing in release run 11, each at or above the floor that the top's hold at
that instance's pipe inputs sets, -4.3 to -2.9 ps (specification, section
21.3). This is
internal to the macro, as at D0 (section 13.4).

15.4 Scan chains
----------------

E0 keeps the 21 chains and their port bits (section 5). Its spare flops
change the chain lengths against D0's, so a chip's scan patterns for E0 must
take the lengths and inversions that the scan check traces on the E0
netlists. The table gives the lengths of release run 11 beside those of D0,
which D1 keeps (release runs 5 and 6).

==============================  ======  ======================  ======================
Chains                          Clock   E0                      D0 and D1
==============================  ======  ======================  ======================
``[4p+3:4p]`` of partition *p*  clk     1,145 to 1,146 a chain  1,144 to 1,145 a chain
``[19:16]``, top                clk     1,567 to 1,568 a chain  1,566 to 1,567 a chain
``[20]``, top                   pclk    134                     135
All 21 chains                           24,737 flops            24,709 flops
==============================  ======  ======================  ======================

15.5 Spare cells
----------------

E0 carries spare cells by D0's design basis, on grids laid out for a routed
reach of 15 um (specification, section 21.6). The chip sees them as section
13.1 describes, and every spare is free. The partition holds
697, so the four instances hold 2,788, and the top holds 816 in its east
region (release run 11). The spare check writes one map a
level with the fields of section 13.2, and the partition instances stand at
the origins given there.

15.6 Views
----------

``make handoff-e0`` writes the E0 views in ``build/handoff/e0/`` with the
names and corners of section 13.3, the spare maps of both levels included,
from E0's constraints (``constraints/dargaville_e0_func.sdc`` and
``_shift.sdc``). They differ from D1's in the period (833.3 ps in ``func``
mode), in the crossing bounds of both modes, which follow it, in the
insertion of section 15.3 and in every arc, since the layouts are new. The
partition's timing views within the top are written from the E0 partition's
constraints.

15.7 Figures
------------

The table gives E0's sign-off figures of release run 11 beside D1's of
release run 6. Setup is at each revision's own period and the slow corner,
hold at the slow and fast corners.

=====================================  ====================  ====================================
Figure                                 D1 (888.9 ps)         E0 (833.3 ps)
=====================================  ====================  ====================================
Setup slack, partition                 +36.5 ps              +9.7 ps
Setup slack, top                       +36.8 ps              +13.6 ps
Hold slack, partition                  +9.8 ps               +8.3 ps
Hold slack, top                        +5.6 ps               +6.1 ps
Flat timing, setup and hold            +31.3 and +5.5 ps     +18.8 and +4.3 ps
Power on the workload, TT, top         116.9 mW              123.0 mW
Static IR drop, worst rail, partition  0.50%                 0.53%
Static IR drop, worst rail, top        1.61%                 1.69%
SLVT share, partition and top          5.58% and 7.95%       10.94% and 13.86%
Sign-off verdict, both levels          PASS                  PASS, 28 and 29 passed
=====================================  ====================  ====================================
