.. ==========================================================================
.. release-9.rst
.. Release run 9: every revision from one commit, E0 signed off
.. ==========================================================================

=============
Release run 9
=============

Release run 9 rebuilds every level of every revision from the RTL in four
clean checkouts of commit 3e783fe side by side, each with ``build/`` a link
to a new, empty folder, all from 16:49:34 on 2026-12-27: ``make
signoff-released``, ``make signoff-derivatives``, ``make signoff-spares``
and ``make signoff-e0``, each with ``SIGNOFF_RECORD=1
PIPE_SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=3``. Each part runs its committed
stages (``Makefile``, whole sign-off): layout first, then its sign-off
runs, the D1 and E0 ``--release`` runs, the project's own checks, the
equivalence proofs and the hand-off. Nothing was started or stopped by
hand. Release run 8 had started from the same commit and stopped when the
disk filled (``release-8.rst``). Each checkout recorded its own
configurations, and ``runs/signoff.csv`` holds the rows of all four. The
later commits change the README, the documents, the records and the tools
notes (section 6).

Against release run 7 the commit adds E0's testbench patch
(``eco/e0/tb.patch``), removes E0's rate-test items from
``signoff/pending``, makes the partition lead report a check of E0 against
a derived floor, and runs the project's netlist benches of B0 to D1 at
888.9 ps. No layout input changed.

1 Verdicts
==========

The table gives the verdict of each configuration.

==========================  ==========  ========================================  ======================
Configuration               Part        Verdict                                   --release
==========================  ==========  ========================================  ======================
``telemetry_pipe``          released    SIGNOFF PASS, 28 passed                   not run
``dargaville``              released    SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_b0``       released    SIGNOFF PASS, 29 passed                   not run
``dargaville_b0``           released    SIGNOFF PASS, 30 passed (round 2)         not run
``telemetry_pipe_c0``       deriv.      SIGNOFF PASS, 28 passed                   not run
``dargaville_c0``           deriv.      SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_c1``       deriv.      SIGNOFF PASS, 29 passed                   not run
``dargaville_c1``           deriv.      SIGNOFF PASS, 30 passed (round 2)         not run
``telemetry_pipe_d0``       spares      SIGNOFF PASS, 28 passed                   not run
``dargaville_d0``           spares      SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_d1``       spares      SIGNOFF PASS, 29 passed                   PASS, 30 passed
``dargaville_d1``           spares      SIGNOFF PASS, 30 passed                   PASS, 31 passed
``telemetry_pipe_e0``       e0          SIGNOFF PASS, 28 passed                   PASS, 29 passed
``dargaville_e0``           e0          SIGNOFF PASS, 29 passed                   PASS, 30 passed
==========================  ==========  ========================================  ======================

All fourteen configurations are signed off, and the ``--release`` runs of
D1 and E0 passed. The part of A0 and B0 ended at 19:30:28, that of C0 and
C1 at 19:31:38, that of D0 and D1 at 19:29:29 and that of E0 at 19:16:03.
Only the A0 and B0 part reported failed steps: their targets checks, on the
pending partition utilization of 52.57% and 52.66%. Every other own check
passed on every revision, and the equivalence checker proved all fourteen
final netlists equal to their RTL.

2 Memory
========

Each part printed the peak resident memory of its stages and of the whole
part, summed over every process of the stage. The table gives them.

==================  ==================================================  ==========
Part                Stage                                               Peak
==================  ==================================================  ==========
released            layout of A0 and B0                                 2.6 GiB
released            four sign-off runs, one at a time                   13.9 GiB
released            own checks, proofs and hand-off                     1.6 GiB
derivatives         layout of C0 and C1                                 2.6 GiB
derivatives         four sign-off runs, one at a time                   11.7 GiB
derivatives         own checks, proofs and hand-off                     1.5 GiB
spares              layout of D0 and D1, parasitics runs                2.9 GiB
spares              D0's and D1's sign-off runs, two at a time          19.3 GiB
spares              D1's release runs beside the checks                 18.1 GiB
e0                  layout of D0 and E0                                 1.6 GiB
e0                  E0's two sign-off runs                              11.1 GiB
e0                  E0's release runs beside the checks                 16.5 GiB
==================  ==================================================  ==========

The four parts peaked at 13.9, 11.7, 19.3 and 16.5 GiB. The builds took
about 50 GB of disk at their largest, beside release run 7's layouts.

3 Rebuilt equal
===============

Every layout comes out equal to release run 7. Every database, DEF,
netlist, abstract, timing view, SPEF and layout picture that both runs
write in the levels' folders is byte for byte equal: 311 files, 70 of A0
and B0, 72 of C0 and C1, 73 of D0 and D1 and 96 of the E0 part (D0 and E0).
The twelve committed layout pictures, which the run draws again into the
checkouts, are unchanged. The partitions' GDS files of all seven revisions
are equal, and the merged top GDS files are equal with the dates of their
records cleared. E0's sign-off figures equal release run 7's: setup +13.7
and +26.8 ps, hold +6.3 and +6.4 ps, IR drop 0.54% and 1.69%, power 25.3
and 122.8 mW on the workload at TT.

4 E0's testbench
================

E0's testbench is the released one with D1's patch and then
``eco/e0/tb.patch`` (specification, section 21.8). Sign-off ran it at
833.3 ps on the RTL (bench and coverage), on the synthesized and final
netlists of both levels (gate-level runs, four seeds each) and on every
mutant. Every run passed. Each test prints how many counter reads it
judged and how many had a span wider than one count. The table gives the
partition's bench runs on the RTL; the top's and every gate-level run of
both levels gave the same counts.

=====================  =============  =========================
Test                   Counter reads  Spans wider than one count
=====================  =============  =========================
``workload``           32             0
``latency``            32             0
``rate``               32             1
``fields``             32             0
``lanes``              32             0
``malformed``          32             0
``registers``          256            0
``forwarding``         64             0
``expiry``             192            0
``resets``             160            0
``transfer_resets``    137            0
=====================  =============  =========================

The one widened read is the rate test's last ``REPORTS[3]`` read, which
release run 7 failed with the released check ("run test=rate ... BENCH
FAIL" at both E0 levels, and in a development run of the unpatched bench
"[cycle 14830] after the rate run read of 21c gave 00001582, expected
00001583"). The patched check was seen to fail on a copy of the RTL whose
``REPORTS[3]`` misses the shard-3 notice counted at cycle 14326: "[cycle
14830] after the rate run read of 21c gave 00001581, expected 00001582 to
00001583". The mutants of both levels are those of D1's draw with D1's
verdicts: the partition's sweep-row mutant and the top's mutants 7 and 26
survive, as on every revision (README, known gaps 1 to 3).

5 Partition clock lead
======================

``make checks-e0`` ran the lead check against each instance's derived
floor (specification, section 21.3) on the run's final netlists with
sign-off's fast-corner extraction, and then its failing case:

.. code-block:: text

   instance    pipe pins hold cells hold slack      floor       lead  verdict
   u_pipe0           584          0        6.8        1.7        8.5  met
   u_pipe1           584          0       19.7        0.7       20.4  met
   u_pipe2           584          0       20.1        1.1       21.2  met
   u_pipe3           584          0        1.7        0.5        2.1  met
   PASS report-partition-lead: every instance's lead at or above its derived floor
   u_pipe3           584          0       -0.3        2.5        2.1  below floor
   FAIL report-partition-lead: 1 instances below their derived floor or without one
   PASS report-partition-lead-case: 2 ps more hold uncertainty puts a lead under its floor, and it is refused

6 Checks of the run
===================

The project's own checks on E0 (``make checks-e0``) all passed: scan,
four-state run, targets (SLVT 9.45% and 12.21%, utilization 54.91%), flat
timing (setup +14.7 ps, hold +1.7 ps), the netlist workload and counter
benches at 833.3 ps, spares (reach 14.86 and 14.59 um), pins, the pipe
budget (least margin 11.7 ps) and the lead check. The netlist workload and
counter benches of B0 to D1 ran at 888.9 ps:

.. code-block:: text

   PASS check-netlist-workload final netlists at 888.9 ps: records_per_cycle 1, dropped_records 0, latency_cycles 17
   PASS check-counter-netlists: telemetry_pipe_b0 and dargaville_b0 final netlists at 888.9 ps, outcome write_wins
   PASS check-counter-netlists: telemetry_pipe_c0 and dargaville_c0 final netlists at 888.9 ps, outcome write_wins
   PASS check-counter-netlists: telemetry_pipe_c1 and dargaville_c1 final netlists at 888.9 ps, outcome keep_increment
   PASS check-counter-netlists: telemetry_pipe_d0 and dargaville_d0 final netlists at 888.9 ps, outcome keep_increment
   PASS check-counter-netlists: telemetry_pipe_d1 and dargaville_d1 final netlists at 888.9 ps, outcome error_stop

The workload line is the same for B0, C0, C1, D0 and D1, and A0's runs at
925.9 ps. Flat timing gave the figures of release run 7 at every
revision.

The equivalence checker proved all fourteen final netlists equal to their
RTL, both E0 netlists to the D1 RTL, every compare point decided.

7 Not checked here
==================

The ``--release`` runs of A0 to D0 were not run again; their layouts equal
those of the release runs that passed them. CI (``.ci/run``) ran on a clean
checkout of the same commit outside this run: 12 passed, 0 failed.
