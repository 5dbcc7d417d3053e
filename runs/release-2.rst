==========================================
Release run 2
==========================================

Release run 2 is one ``make signoff SIGNOFF_RECORD=1`` from a clean checkout
of commit 353a875, with ``build/`` a link to a new, empty folder. It built
both levels of both revisions from the RTL, ran both B0 rounds of the top in
one pass, signed each configuration off with ``--record``, ran the project's
own checks on both revisions and wrote the hand-off views. It began at
07:48:06 and ended at 09:24:09 (1 h 36 min). Commit 353a875 is release 1.0.
Its code and scripts are those of commit 5b88298. The commits between them
change records, documents and the layout pictures only.

1 Steps
=======

The table lists the steps of ``make signoff`` with their start times and
results.

==========  ====================================  ======================================================================
Start       make target                           Result
==========  ====================================  ======================================================================
07:48:06    pipe-final pipe-views pipe-picture    partition synthesized, placed, routed, views and picture written
07:49:22    pipe-signoff                          SIGNOFF PASS telemetry_pipe, recorded
08:00:17    top-final top-picture top-b0          top routed, merged GDS, picture; at 888.9 ps 2 endpoints, -3.8 ps, 26
                                                  cells
08:03:05    top-signoff                           SIGNOFF PASS dargaville, recorded
08:34:14    pipe-b0                               partition round 1, 359 cells (1.43%), views and GDS
08:34:47    pipe-b0-signoff                       SIGNOFF PASS telemetry_pipe_b0, recorded
08:46:38    top-b0-eco                            top round 1, 39 cells (0.16%); round 2, no cell, one net routed again
                                                  (``_0913_``); merged GDS
08:47:59    top-b0-signoff                        SIGNOFF PASS dargaville_b0, recorded
09:20:22    checks                                all pass but check-targets (partition utilization)
09:21:09    checks-b0                             all pass but check-targets (partition utilization)
09:21:56    handoff                               views of both revisions written and read back
09:24:09    end                                   make signoff failed, on checks and checks-b0
==========  ====================================  ======================================================================

2 Sign-off summaries
====================

Each whole run's last two lines follow, as the command printed them.

.. code-block:: text

   telemetry_pipe (A0)
   figures: bench_records_per_cycle=1 bench_dropped_records=0 bench_cycles=16342
     bench_latency_cycles=17 synth_cells=20843 die_area_um2=13106 core_area_um2=12616
     cell_area_um2=3765.4 wire_length_um=1.792e+05 power_mw=23.169 period_ns=0.9259
     setup_slack_ns=0.036973 hold_slack_ns=0.008951 timed_endpoints=19124 exceptions=4
   SIGNOFF PASS telemetry_pipe: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

   dargaville (A0)
   figures: ... synth_cells=14784 die_area_um2=76508 cell_area_um2=4061.7
     wire_length_um=3.4664e+05 power_mw=112.54 period_ns=0.9259 setup_slack_ns=0.025469
     hold_slack_ns=0.005704 timed_endpoints=32111 exceptions=16 excepted_endpoints=324
   SIGNOFF PASS dargaville: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
     record

   telemetry_pipe_b0 (B0, round 1)
   figures: ... cell_area_um2=3776.4 wire_length_um=1.7965e+05 power_mw=23.817
     period_ns=0.8889 setup_slack_ns=0.01766 hold_slack_ns=0.008967
     eco_changed_cells_pct=1.5567
   SIGNOFF PASS telemetry_pipe_b0: 29 passed; not applicable: antenna, rebuilt, levels,
     faults, record

   dargaville_b0 (B0, round 2)
   figures: ... power_mw=115.74 period_ns=0.8889 setup_slack_ns=0.031132
     hold_slack_ns=0.005704 eco_changed_cells_pct=0.15912
   SIGNOFF PASS dargaville_b0: 30 passed; not applicable: antenna, rebuilt, faults,
     record

The ``record`` check is not applicable in a run that records. ``frozen`` is
not applicable at A0, which freezes nothing. The recorded figures equal
those of release run 1, and ``runs/signoff.csv`` came out unchanged.

3 Agreement with release run 1
==============================

The results of both runs were compared byte for byte. These files are equal:
the partition's final database, DEF, netlist and GDS; both B0 rounds'
DEF and netlist files of both levels; the top's final DEF and netlist at
both revisions; the final databases of both levels at both revisions; and
both layout pictures. The merged GDS of the top at each revision differs
only in the dates that its library and structure records carry: read record
by record with those dates left out, both files are equal. The figures of ``README.rst``, section 2, and of the
integration notes, which name release run 1, therefore hold for release
run 2 too.

4 Own checks
============

The table gives the project's own checks on both revisions, as the run
printed them.

========================  ================================================  ================================================
Check                     A0                                                B0
========================  ================================================  ================================================
check-scan                PASS, 4 and 21 chains, 4,553 and 24,575 flops     PASS, the same chains
check-xprop               PASS                                              not run, RTL unchanged
check-targets             FAIL, utilization 52.57%; SLVT 4.17% and 9.58%    FAIL, utilization 52.66%; SLVT 4.55% and 9.69%
check-flat-timing         PASS, setup +16.6 ps, hold +1.9 ps                PASS at 888.9 ps, setup +14.5 ps, hold +2.1 ps
check-netlist-workload    PASS, 1 record a cycle, 0 drops, 17 cycles        PASS, 1 record a cycle, 0 drops, 17 cycles
========================  ================================================  ================================================

The targets check fails on both revisions on the partition's utilization
alone, which ``signoff/pending`` lists (``runs/telemetry_pipe-route-2.rst``,
section 4). It is the only step that ``make signoff`` failed on.

5 Release runs
==============

``signoff run --release`` runs every check with nothing open allowed. It was
run on the layouts of this build, each configuration with 3 or 4 threads
beside the steps above, once that configuration's layout was written. The
first ``--release`` run of ``dargaville`` had one of its mutant proofs
stopped from outside 4.7 s into its time limit. Its verdict (SIGNOFF PASS,
30 passed, the same survivors) was set aside, and the configuration was run
again alone from 09:39 to 10:32. The table gives the verdicts of the runs
that stand.

==========================  ====================================================
Configuration               ``--release`` verdict
==========================  ====================================================
``telemetry_pipe``          SIGNOFF PASS telemetry_pipe: 29 passed
``dargaville``              SIGNOFF PASS dargaville: 30 passed
``telemetry_pipe_b0``       SIGNOFF PASS telemetry_pipe_b0: 30 passed
``dargaville_b0``           SIGNOFF PASS dargaville_b0: 31 passed
==========================  ====================================================

6 Testbench after release 1.0
=============================

Release runs 1 and 2 left three of the partition's drawn mutants alive
(18, 94 and 100) and two of the top's (7 and 26). The commit after the
records of this run adds two bench cases, from the specification's rules
for those behaviours.

- ``+test=lanes`` sends a sample through every hop lane at every record
  length, for all three fields and from each pipe, and reads it back in the
  score with every score shift at 0 (sections 4.2, 5, 7.4 and 7.5). It
  catches mutant 18 (lane 3, a latency bit lost in 7-word records).
- ``+test=expiry`` gains a busy-macro case: two banks take an update in
  every slot, all on one macro, while three rows in four of that macro hold
  stale entries. At least 4 age-outs must come in 4,000 cycles, which only
  the forced slot after ``SWEEP_WAIT`` skips allows (sections 7.6 to 7.8).
  The bench run of ``+test=expiry`` in the function check of
  ``dargaville`` below saw 13 age-outs in each bank. It catches mutant 94.

The function checks of the sign-off command were run with the new bench on
the layouts of release run 2 (``signoff run ... --only function``, a run
for each configuration). The table gives their results.

==========================  =====  ========  ========  ===========  ==============  ==========
Configuration               bench  coverage  gatesim   mutants,     mutants,        Survivors
                                                       all          control
==========================  =====  ========  ========  ===========  ==============  ==========
``telemetry_pipe``          PASS   PASS      PASS      30 of 30     19 of 20        100
``dargaville``              PASS   PASS      PASS      28 of 30     20 of 20        7, 26
``telemetry_pipe_b0``       PASS   PASS      PASS      30 of 30     19 of 20        100
``dargaville_b0``           PASS   PASS      PASS      28 of 30     20 of 20        7, 26
==========================  =====  ========  ========  ===========  ==============  ==========

Release run 2 gave 29 of 30 and 18 of 20 for the partition. The three
mutants left are listed in the project README (section 3), with the reason
why no test at the ports can catch them. The bench's main figures (cycles,
records per cycle, drops, latency) are those of the workload run and did not
change.
