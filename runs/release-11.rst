.. ==========================================================================
.. release-11.rst
.. Release run 11: E0 laid out again with the mended bank, every level signed off
.. ==========================================================================

==============
Release run 11
==============

Release run 11 rebuilds every level of every revision from the RTL in four
clean checkouts of commit 5be6c83 side by side, each with ``build/`` a link
to a new, empty folder, all from 03:52:26 on 2026-12-28: ``make
signoff-released``, ``make signoff-derivatives``, ``make signoff-spares``
and ``make signoff-e0``, each with ``SIGNOFF_RECORD=1
PIPE_SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=3``. Nothing was started or stopped
by hand. Each checkout recorded its own configurations, and
``runs/signoff.csv`` holds the rows of all four. The later commits change
the lead check's failing case (section 5), the README, the documents, the
records and the tools notes.

Against release run 9 the commit adds E0's RTL patch, which mends the
metric bank's forced idle slots (specification, section 21.7), E0's two
new tests (section 21.8), the spare flops' scan enable rule of both E0
levels, the bank's protocol model and sweep pass bench, and the sweep-row
proof on E0's bank. The RTL, constraints and settings of A0 to D1 are
unchanged; the D0 spare script changed its text, not its result for D0.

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
D1 and E0 passed. The part of A0 and B0 ended at 08:06:31, that of C0 and
C1 at 08:07:41, that of D0 and D1 at 07:39:24 and that of E0 at 07:41:23.
The parts peaked at 14.0, 11.9, 19.6 and 15.4 GiB. The A0 and B0 part
reported failed steps on their targets checks alone, on the pending
partition utilization of 52.57% and 52.66%, and the E0 part on the lead
check's failing case alone (section 5). Every other own check passed on
every revision, and the equivalence checker proved all fourteen final
netlists equal to their RTL.

2 A0 to D1 rebuilt equal
========================

The machine of release run 9 was replaced, so its builds could not be
compared file by file. Every figure that sign-off recorded for the twelve
configurations of A0 to D1 in ``runs/signoff.csv`` came out equal to
release run 9's: setup and hold slack, cell area, cells, power, wire length
and the bench figures. The ten committed layout pictures of A0 to D1,
which the run draws again into the checkouts, are unchanged, and D0's
partition, built again in a development build with the changed spare
script, is byte-equal to release run 10's.

3 E0 with the mended bank
=========================

E0's two levels are new layouts. The table gives their sign-off figures
beside release run 9's.

==================================  ====================  ====================
Figure                              Release run 9         Release run 11
==================================  ====================  ====================
Setup slack, partition and top      +13.7 and +26.8 ps    +9.7 and +13.6 ps
Hold slack, partition and top       +6.3 and +6.4 ps      +8.3 and +6.1 ps
Flat timing, setup and hold         +14.7 and +1.7 ps     +18.8 and +4.3 ps
Synthesized cells, partition, top   21,320 and 15,564     21,283 and 15,295
Routed cells, partition and top     25,680 and 25,995     26,151 and 25,378
Hold cells, partition               1,703                 1,634
SLVT share, partition and top       9.45% and 12.21%      10.94% and 13.86%
Partition utilization               54.91%                55.39%
Static IR drop, partition and top   0.54% and 1.69%       0.53% and 1.69%
Power on the workload, TT, top      122.8 mW              123.0 mW
Spare cells, partition and top      697 and 818           697 and 816
Spare reach, partition and top      14.86 and 14.59 um    14.86 and 14.68 um
Least pipe budget margin            +11.7 ps              +21.4 ps
Flat partition leads                2.1 to 21.2 ps        0.0 to 12.2 ps
==================================  ====================  ====================

Sign-off ran E0's testbench at 833.3 ps on the RTL, on the synthesized and
final netlists of both levels (four seeds each) and on every mutant. Every
run passed, the latency test included, with its 176 lone records after a
burst, all within 16 or 17 cycles, and ``+test=forced_slots``. The bench
gave a latency of 17 cycles and one record per cycle with no drop. Coverage
of lines and branches is 100% at both levels. The partition's mutants
leave only the sweep-row mutant, now 101, which ``make prove-sweep-row
SWEEP_ROW_BANK=build/e0/rtl/metric_bank.sv`` proves harmless on E0's bank
(outside the run). The equivalence checker proved both E0 netlists equal to
E0's RTL.

4 Sweep pass
============

The E0 part ran ``make sweep-pass``. Every traffic passed within the
specification's bound of 102,400 cycles, and the copy of E0's bank without
the hold starved, as it must:

.. code-block:: text

   SWEEP_PASS d1 hammer: pass 91121 cycles (45561 slots)
   SWEEP_PASS e0 hammer: pass 91121 cycles (45561 slots)
   SWEEP_PASS e0 starve: pass 91633 cycles (45817 slots)
   SWEEP_PASS e0 linger: pass 100239 cycles (50120 slots)
   SWEEP_PASS e0_no_hold starve: pass unfinished after 400000 cycles
   PASS e0_no_hold_starve: unfinished, as expected

5 Own checks
============

``make checks-e0`` passed every check but one: scan (partition chains of
1,145 and 1,146 flops, top chains of 134 to 1,568), the four-state run,
targets (SLVT 10.94% and 13.86%, utilization 55.39%), flat timing (setup
+18.8 ps, hold +4.3 ps), the netlist workload and counter benches at
833.3 ps, spares, pins, the pipe budget (least margin 21.4 ps) and the lead
check:

.. code-block:: text

   instance    pipe pins hold cells hold slack      floor       lead  verdict
   u_pipe0           584          0        4.3       -4.3        0.0  met
   u_pipe1           584          0       15.1       -2.9       12.2  met
   u_pipe2           584          0       14.6       -2.9       11.7  met
   u_pipe3           584          0        4.7       -3.1        1.6  met
   PASS report-partition-lead: every instance's lead at or above its derived floor
   FAIL report-partition-lead-case: a lead under its floor is not refused

The failing case raised the top's hold uncertainty by a fixed 2 ps, which
refused ``u_pipe3`` at +1.7 ps of slack in release run 9. On the new
layouts the smallest slack is +4.3 ps, so no floor rose past its lead and
the case, which must see the check refuse, failed. The case now raises the
uncertainty by the smallest slack rounded down plus 1 ps (commit 8212711).
Run at that commit on this run's layouts, outside the run, it refuses two
instances and passes:

.. code-block:: text

   smallest hold slack 4.3 ps, hold uncertainty raised from 8 to 13 ps
   u_pipe0           584          0       -0.7        0.7        0.0  below floor
   u_pipe3           584          0       -0.3        1.9        1.6  below floor
   FAIL report-partition-lead: 2 instances below their derived floor or without one
   PASS report-partition-lead-case: a hold uncertainty past the smallest slack puts a lead under its floor, and it is refused

6 Not checked here
==================

The ``--release`` runs of A0 to D0 were not run again; their figures equal
those of the release runs that passed them. The corrected lead case ran on
this run's layouts, not in a release run. ``make report-hold`` and ``make
report-view-timing`` ran on E0's layouts after the run (specification,
section 21.10; README, gap 18). CI (``.ci/run``) ran on a clean checkout of
the same commit beside this run: 12 passed, 0 failed.
