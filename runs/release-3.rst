.. ==========================================================================
.. release-3.rst
.. Release run 3: A0 and B0 rebuilt, C0 signed off
.. ==========================================================================

==========================================
Release run 3
==========================================

Release run 3 rebuilds every level of every revision from the RTL at commit
ce78884. Two clean checkouts of that commit, each with ``build/`` a link to a
new, empty folder, ran side by side: ``make signoff-released
SIGNOFF_RECORD=1`` (A0 and B0) and ``make signoff-c0 SIGNOFF_RECORD=1``
(C0). Both began at 14:50:15 on 2026-12-26. The C0 half ended at 15:43:23
and the A0 and B0 half at 16:31:18. Each half recorded its own
configurations, and ``runs/signoff.csv`` holds both halves' rows.

1 Steps of C0
=============

The table lists the steps of ``make signoff-c0`` with their start times and
results.

==========  ====================================  ======================================================================
Start       make target                           Result
==========  ====================================  ======================================================================
14:50:16    pipe-c0 pipe-c0-check-floorplan       partition synthesized at 888.9 ps, placed, routed, views and picture
                                                  written; floorplan check 17 of 17 rules
14:51:37    pipe-c0-signoff                       SIGNOFF PASS telemetry_pipe_c0, recorded
15:04:09    top-c0                                top routed, merged GDS, picture, bump list written again (unchanged)
15:06:51    top-c0-signoff                        SIGNOFF PASS dargaville_c0, recorded
15:40:55    checks-c0                             all pass
15:41:51    equiv-final-pipe-c0, -top-c0          both netlists proved equivalent to the RTL
15:42:08    handoff-c0                            C0 views written and read back
15:43:23    end                                   make signoff-c0 passed
==========  ====================================  ======================================================================

The last two lines of each whole run follow, as the command printed them.

.. code-block:: text

   telemetry_pipe_c0
   figures: bench_records_per_cycle=1 bench_dropped_records=0 bench_cycles=16505
     bench_latency_cycles=17 synth_cells=20855 die_area_um2=12735 core_area_um2=12252
     cell_area_um2=3777.4 wire_length_um=1.8318e+05 power_mw=23.919 period_ns=0.8889
     setup_slack_ns=0.04005 hold_slack_ns=0.010001 timed_endpoints=19124 exceptions=4
   SIGNOFF PASS telemetry_pipe_c0: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

   dargaville_c0
   figures: ... synth_cells=14650 die_area_um2=74901 cell_area_um2=4121.8
     wire_length_um=3.4452e+05 power_mw=116.42 period_ns=0.8889 setup_slack_ns=0.025756
     hold_slack_ns=0.005444 timed_endpoints=32111 exceptions=16 excepted_endpoints=324
     max_delays_ns=0.8889
   SIGNOFF PASS dargaville_c0: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

The C0 top bounds its crossings by 888.9 ps in both modes, so sign-off's
``max_delays_ns`` is 0.8889 ns, where B0 reports 1.8148 ns. The partition's
RTL comparison notes, as at A0 and B0, that 274 of its 14,091 compare points
rest on random cycles; the equivalence checker proves both C0 netlists with
every compare point.

The project's own checks on C0 (``make checks-c0``) gave these lines.

.. code-block:: text

   PASS check-scan: telemetry_pipe 4 chains, 4553 flops, 1138 to 1139 long; dargaville 21
     chains, 24575 flops, 132 to 1558 long, every pattern out after its chain length
   PASS check-targets: SLVT 4.44% and 8.68%, utilization 54.23%, widest channel 11.664 um,
     clock slew not applicable
   PASS check-flat-timing: flat worst setup 25.9 ps, hold 5.4 ps, propagated clocks
   PASS check-netlist-workload final netlists: records_per_cycle 1, dropped_records 0,
     latency_cycles 17

Flat timing ran at 888.9 ps across the C0 hierarchy in both modes at both
corners. Its worst hold path, +5.4 ps at the fast corner, is the APB input
``pwdata[14]`` into ``u_apb_slave.wdata_q[14]``, a port path whose minimum
input delay is 0 at the ``pclk`` registers' mean arrival. The worst ``clk``
hold path is a scan link into ``u_registers.flight_value[11]`` (+7.9 ps),
and the worst setup path the crossbar's ``drop_count[1]`` from ``u_pipe1``
(+25.9 ps). A0's flat hold was +1.9 ps.

2 A0 and B0
===========

The table lists the steps of ``make signoff-released`` with their start
times and results.

==========  ====================================  ======================================================================
Start       make target                           Result
==========  ====================================  ======================================================================
14:50:15    pipe-final pipe-views pipe-picture    partition synthesized, placed, routed, views and picture written
14:51:29    pipe-signoff                          SIGNOFF PASS telemetry_pipe, 28 passed, recorded
15:03:32    top-final top-picture top-b0          top routed, merged GDS, picture; at 888.9 ps 2 endpoints, -3.8 ps
15:06:14    top-signoff                           SIGNOFF PASS dargaville, 29 passed, recorded
15:40:15    pipe-b0                               partition round 1, views and GDS
15:40:52    pipe-b0-signoff                       SIGNOFF PASS telemetry_pipe_b0, 29 passed, recorded
15:53:09    top-b0-eco                            top rounds 1 and 2, merged GDS
15:54:44    top-b0-signoff                        SIGNOFF PASS dargaville_b0, 30 passed, recorded
16:27:01    checks                                all pass but check-targets (partition utilization 52.57%)
16:27:53    checks-b0                             all pass but check-targets (partition utilization 52.66%)
16:28:42    equiv-final-pipe-a0 to -top-b0        all four final netlists proved equivalent to the RTL
16:29:11    handoff                               views of both revisions written and read back
16:31:18    end                                   make signoff-released failed, on checks and checks-b0
==========  ====================================  ======================================================================

The four verdicts and their figures equal those of release run 2, and
``runs/signoff.csv`` came out unchanged for them. Every database, DEF,
netlist, abstract, timing view and SPEF that both runs write for the four
configurations is byte for byte equal, 72 files, and so are the four layout
pictures and every hand-off view but the GDS. The two merged top GDS
files, ``build/dargaville/final.gds`` and ``build/dargaville_b0/final.gds``,
and the hand-off copies of them differ only in the dates of their library
and structure records (262 and 266 records): with those dates cleared they
are equal. The hand-off manifests differ in those dates and hashes too.

Commit ce78884 changes shared scripts against release 1.0: the partition
and top make files and scripts take the build folder, period, mode SDCs and
outline as settings, the partition's common SDC takes the pipe input delay
and the scan ports' share as variables, the top's plan script takes the
region width, control height and scan pin place, and its clock tree script
the partition pin sizing. Every setting defaults to A0's value, which this
run shows. The partition's hand-off views now pass the partition's period
and constraints to the view script, which the release 1.0 hand-off recipe
had not needed.

An earlier, partial rebuild at commit f44e0d8 had given the same A0
partition and top before it was stopped for the later C0 changes.

3 A0 against C0
===============

The table compares the A0 layouts with C0, both from release run 3, at each
level. Slack, power, IR drop, wire length and DRC are sign-off's, at A0's
925.9 ps and C0's 888.9 ps. The congestion figures are the router's final
tables. TNS is 0 wherever the worst slack is positive, at every corner.

====================================  ==================  ==================  ==================  ==================
Figure                                telemetry_pipe A0   telemetry_pipe C0   dargaville A0       dargaville C0
====================================  ==================  ==================  ==================  ==================
Die                                   114.48 x 114.48 um  111.24 x 114.48 um  154.17 x 496.26 um  150.93 x 496.26 um
Die area                              13,106 um2          12,735 um2          76,508 um2          74,901 um2
Core area                             12,616 um2          12,252 um2          76,508 um2          74,901 um2
Utilization (cells, taps, macros)     52.57%              54.23%              n/a                 n/a
Placed standard cells                 25,118              25,233              24,510              24,792
Cell area                             3,765.4 um2         3,777.4 um2         4,061.7 um2         4,121.8 um2
Wire length                           179,204 um          183,178 um          346,641 um          344,517 um
Power on the workload, TT             23.2 mW             23.9 mW             112.5 mW            116.4 mW
Setup slack, SS / FF                  +37.0 / +185.6 ps   +40.1 / +172.8 ps   +25.5 / +243.5 ps   +25.8 / +234.4 ps
Hold slack, SS / FF                   +30.5 / +9.0 ps     +31.8 / +10.0 ps    +27.6 / +5.7 ps     +26.1 / +5.4 ps
TNS, setup and hold                   0                   0                   0                   0
IR drop, VDD / VSS                    0.22% / 0.24%       0.47% / 0.50%       1.63% / 1.69%       1.56% / 1.61%
Global-route congestion, final table  0                   0                   10 gcells           8 gcells
Router and sign-off DRC markers       0                   0                   0                   0
SLVT share                            4.17%               4.44%               9.58%               8.68%
====================================  ==================  ==================  ==================  ==================

The partition's IR drop doubles, to half its 1.0% share, at the bank's
SRAM clock buffers: the narrower core moves the 5.4 um strap grid against
the east-flush SRAMs by 3.24 um. The two levels together drop 2.11% of the
3% per rail.

The cell census (``make report-census``) gives each level's placed cells by
kind. Fill and decap are left out.

==============================================  ========  ========  ========  ========
Class                                           pipe A0   pipe C0   top A0    top C0
==============================================  ========  ========  ========  ========
Synthesized logic                               15,916    15,600    8,046     7,941
Scan flops                                      4,553     4,553     6,363     6,363
Clock gates                                     25        25        91        91
Clock tree buffers                              161       178       744       721
Port buffers                                    80        32        2,558     2,558
Slew, load and fanout repair                    277       159       5,174     5,086
Rebuffering (placement and setup repair)        1,385     1,601     651       661
Logic rebuilt by setup repair                   237       706       371       372
Hold cells on scan links                        13        18        47        64
Hold cells behind the pipe inputs               1,611     1,545     0         558
Other hold cells                                858       814       457       369
Tie cells                                       2         2         8         8
Placed standard cells                           25,118    25,233    24,510    24,792
Tap cells                                       1,986     1,986     8,184     8,184
==============================================  ========  ========  ========  ========

Where the difference between synthesized and placed cells goes: the A0
partition keeps 20,496 of its 20,843 synthesized cells (repair removed 176
buffers and inverters and rebuilt 171 cones) and layout adds 4,622, which
are 161 clock tree buffers, 1,979 timing-repair cells and 2,482 hold cells,
for 25,118. The A0 top keeps 14,501 of 14,784 and adds 10,009, most of them
2,558 port buffers and 5,174 slew repeaters on the column's long wires, for
24,510. C0's partition keeps 20,180 of 20,855 and adds 5,053 (25,233), and
C0's top keeps 14,396 of 14,650 and adds 10,396 (24,792).

The partition was synthesized to 20,855 cells at 888.9 ps against 20,843 at
925.9 ps. Setup repair rebuilt 706 cones where A0's rebuilt 237, and port
buffers and slew repair fell by 166 cells, so the routed partition grew by
115 cells and 12.0 um2.

Delay cells behind the pipe inputs, before and after: A0 has 1,611 in each
partition and none at the top, 6,444 on the chip. C0 has 1,545 in each
partition and 558 at the top, in front of the partitions' pipe pins, 6,738
on the chip. Clocking the pipe input registers early, tried in partition
trial 1, moved the hold need onto the byte aligner and could not clear the
10 ps repair margin within sign-off's 44.4 ps port-register limit
(specification, section 17.3). The top's 558 vary with the top's clock
tree: the tops of C0 trials 2 and 6 had none and trial 3's had 390
(``dargaville_c0-trials``). The top repairs hold at a partition pin by the
partition's timing view, so they follow where its tree puts each
partition's clock pin against the top's registers. Their cause was not
traced further.

4 The C0 sign-off runs with --release
=====================================

``signoff run --release`` then ran on both C0 configurations of the same
build, each with its own ``--out``, one after the other from 15:48 to 16:57.

.. code-block:: text

   SIGNOFF PASS telemetry_pipe_c0: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults
   SIGNOFF PASS dargaville_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check compared each run with the rows that the recorded runs
had just written, and passed.

5 Not checked here
==================

The A0 and B0 configurations were not run with ``--release`` again, since
their layouts equal those of release run 2, where ``--release`` passed on
all four. The C0 DRC deck ran on the windows that the sign-off command drew,
as at A0.
