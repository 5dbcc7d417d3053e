.. ==========================================================================
.. release-4.rst
.. Release run 4: A0, B0 and C0 rebuilt, C1 signed off
.. ==========================================================================

==========================================
Release run 4
==========================================

Release run 4 rebuilds every level of every revision from the RTL at commit
4f7dfce. Two clean checkouts of that commit, each with ``build/`` a link to a
new, empty folder, ran side by side: ``make signoff-released
SIGNOFF_RECORD=1`` (A0 and B0) and ``make signoff-derivatives
SIGNOFF_RECORD=1`` (C0, then the C1 rounds on the C0 databases of the same
build). Both began at 19:35:05 on 2026-12-26. The C0 and C1 half ended at 21:48:34 and the A0 and B0 half at 21:50:07. Each half recorded
its own configurations, and ``runs/signoff.csv`` holds both halves' rows.
``signoff run --release`` ran on both C1 configurations in the second
checkout, each with its own output folder, beside the half's own runs.

1 Steps of C0 and C1
====================

The table lists the steps of ``make signoff-derivatives`` with their start
times and results.

==========  ====================================  ======================================================================
Start       make target                           Result
==========  ====================================  ======================================================================
19:35:05    pipe-c0 pipe-c0-check-floorplan       partition synthesized at 888.9 ps, placed, routed, views and picture
                                                  written; floorplan check passed
19:36:47    pipe-c0-signoff                       SIGNOFF PASS telemetry_pipe_c0, 28 passed, recorded
19:53:55    top-c0                                top routed, merged GDS, picture, bump list written again (unchanged)
19:57:26    top-c0-signoff                        SIGNOFF PASS dargaville_c0, 29 passed, recorded
20:36:33    checks-c0                             all pass
20:37:36    equiv-final-pipe-c0, -top-c0          both netlists proved equivalent to the RTL
20:37:53    handoff-c0                            C0 views written and read back
20:39:08    pipe-c1 pipe-c1-picture               partition round 1 (178 cells added, 35 swapped, +9.5 ps), GDS,
                                                  abstract, views and picture
20:39:51    pipe-c1-signoff                       SIGNOFF PASS telemetry_pipe_c1, 29 passed, recorded
20:53:52    top-c1 top-c1-picture                 top rounds 1 (127 cells added, +18.6 ps) and 2 (no overlap), merged
                                                  GDS and picture
20:55:33    top-c1-signoff                        SIGNOFF PASS dargaville_c1, 30 passed, recorded
21:45:31    checks-c1 c1-special-nets             all pass; supply wiring of both levels equal to C0's
21:46:41    equiv-final-pipe-c1, -top-c1          both netlists proved equivalent to the patched RTL
21:47:03    handoff-c1                            C1 views written and read back
21:48:34    end                                   make signoff-derivatives passed
==========  ====================================  ======================================================================

The last lines of the C1 runs follow, as the command printed them.

.. code-block:: text

   telemetry_pipe_c1
   figures: ... synth_cells=21340 die_area_um2=12735 core_area_um2=12252 cell_area_um2=3797.3
     wire_length_um=1.8454e+05 power_mw=23.922 period_ns=0.8889 setup_slack_ns=0.019646
     hold_slack_ns=0.010006 timed_endpoints=19124 exceptions=4 excepted_endpoints=0
     eco_changed_cells_pct=0.84413
   SIGNOFF PASS telemetry_pipe_c1: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

   dargaville_c1
   figures: ... synth_cells=15281 die_area_um2=74901 cell_area_um2=4138.1
     wire_length_um=3.4578e+05 power_mw=116.44 period_ns=0.8889 setup_slack_ns=0.013722
     hold_slack_ns=0.005444 timed_endpoints=32111 exceptions=16 excepted_endpoints=324
     max_delays_ns=0.8889 eco_changed_cells_pct=0.51226
   SIGNOFF PASS dargaville_c1: 30 passed; not applicable: antenna, rebuilt, faults, record

   --release, telemetry_pipe_c1: SIGNOFF PASS telemetry_pipe_c1: 30 passed; not applicable:
     antenna, rebuilt, levels, faults
   --release, dargaville_c1: SIGNOFF PASS dargaville_c1: 31 passed; not applicable: antenna,
     rebuilt, faults

``synth_cells`` is the reference synthesis of the patched RTL, which the
``equiv`` check compares with the final netlist; the layout carries the C0
synthesis with the rounds' cells. Both C1 configurations passed ``frozen``
(6 of 6) against the C0 DEFs of the same build. The partition's RTL
comparison leaves the same 274 of 14,091 points to random cycles as C0's,
none of them a counter, and the top leaves none.

The project's own checks on C1 (``make checks-c1 c1-special-nets``) gave
these lines.

.. code-block:: text

   PASS check-scan: telemetry_pipe 4 chains, 4553 flops, 1138 to 1139 long; dargaville 21 chains,
     24575 flops, 132 to 1558 long, every pattern out after its chain length
   PASS check-xprop: no unknown control output, 801 clk and 74 pclk cycles checked after reset,
     552 records, 543 scores, 541 reports
   PASS check-targets: SLVT 4.54% and 8.63%, utilization 54.39%, widest channel 11.664 um,
     clock slew not applicable
   PASS check-flat-timing: flat worst setup 15.9 ps, hold 5.4 ps, propagated clocks
   PASS check-netlist-workload final netlists: records_per_cycle 1, dropped_records 0, latency_cycles 17
   PASS special nets: 30901 lines equal (2454322f118d) in build/telemetry_pipe_c0/final.def and
     build/telemetry_pipe_c1/final.def
   PASS special nets: 70815 lines equal (91927ea94b87) in build/dargaville_c0/final.def and
     build/dargaville_c1/final.def

Flat timing's worst setup path runs from ``u_pipe0/u_reducer.record_out_valid``
to ``u_crossbar.drop_count[1]`` (+15.9 ps at the slow corner, ``func``), and
its worst hold path from ``pwdata[14]`` to ``u_apb_slave.wdata_q[14]``
(+5.4 ps at the fast corner), as at C0.

2 Steps of A0 and B0
====================

The table lists the steps of ``make signoff-released`` with their start
times and results.

==========  ====================================  ======================================================================
Start       make target                           Result
==========  ====================================  ======================================================================
19:35:05    pipe-final pipe-views pipe-picture    partition synthesized, placed, routed, views and picture written
19:36:40    pipe-signoff                          SIGNOFF PASS telemetry_pipe, 28 passed, recorded
19:55:25    top-final top-picture top-b0          top routed, merged GDS, picture; at 888.9 ps 2 endpoints, -3.8 ps
19:59:03    top-signoff                           SIGNOFF PASS dargaville, 29 passed, recorded
20:37:55    pipe-b0                               partition round 1, views and GDS
20:38:35    pipe-b0-signoff                       SIGNOFF PASS telemetry_pipe_b0, 29 passed, recorded
20:53:15    top-b0-eco                            top rounds 1 and 2, merged GDS
20:54:56    top-b0-signoff                        SIGNOFF PASS dargaville_b0, 30 passed, recorded
21:44:29    checks                                all pass but check-targets (partition utilization 52.57%)
21:45:38    checks-b0                             all pass but check-targets (partition utilization 52.66%)
21:46:43    equiv-final-pipe-a0 to -top-b0        all four final netlists proved equivalent to the RTL
21:47:19    handoff                               views of both revisions written and read back
21:50:07    end                                   make signoff-released failed, on checks and checks-b0
==========  ====================================  ======================================================================

The two failed steps are the targets check's partition utilization, the
open item of ``signoff/pending``. Every other check of both steps passed:
scan, the four-state reset check, flat timing (+16.6 and +1.9 ps at A0,
+14.5 and +2.1 ps at B0) and the netlist workload.

3 Rebuilt equal
===============

A0, B0 and C0 come out equal to release run 3. Every database, DEF,
netlist, abstract, timing view, SPEF and layout picture that both runs
write for the six configurations is byte for byte equal (118
files). The merged top GDS files of the three revisions differ only in the
dates of their library and structure records, and are equal with those
dates cleared. The verdicts and figures of the six configurations equal
those of release run 3, and their rows of ``runs/signoff.csv`` are
unchanged. Each configuration now also runs the counter-write bench in its
coverage and mutant checks, which passed.

The C1 rounds repeat those of the development build (``c1-eco``): the
partition round adds 178 cells and swaps 35 thresholds, with +9.5 ps of
setup and +11.0 ps of hold on the flow's extraction, and the top round adds
127 cells, with +18.6 ps and +5.9 ps. Round 2 of the top found no overlap.

4 Checks after the run
======================

``make check-counter-netlists`` (commit 2781d87, added after this run)
ran on the final netlists of this run, with ``BUILD`` set to each
checkout's build folder:

.. code-block:: text

   PASS check-counter-netlists: telemetry_pipe and dargaville final netlists, outcome write_wins
   PASS check-counter-netlists: telemetry_pipe_b0 and dargaville_b0 final netlists, outcome write_wins
   PASS check-counter-netlists: telemetry_pipe_c0 and dargaville_c0 final netlists, outcome write_wins
   PASS check-counter-netlists: telemetry_pipe_c1 and dargaville_c1 final netlists, outcome keep_increment

Each of the three runs (partition bench, top bench for the top's counters
and for the partitions') reported ``BENCH PASS`` at every revision: 211,
168 and 93 trials, with 35, 20 and 19 writes meeting an increment.
