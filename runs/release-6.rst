.. ==========================================================================
.. release-6.rst
.. Release run 6: every revision from one commit, D1 signed off
.. ==========================================================================

==========================================
Release run 6
==========================================

Release run 6 rebuilds every level of every revision from the RTL in three
clean checkouts of commit a7e9c80 side by side, each with ``build/`` a link
to a new, empty folder: ``make signoff-released SIGNOFF_RECORD=1`` (A0 and
B0), ``make signoff-derivatives SIGNOFF_RECORD=1`` (C0, then the C1 rounds
on the C0 databases of the same build) and ``make signoff-d0
SIGNOFF_RECORD=1`` followed by ``make signoff-d1 SIGNOFF_RECORD=1
PIPE_SIGNOFF_CORES=4 TOP_SIGNOFF_CORES=4`` (D0, then the D1 rounds on the D0
databases of the same build), all from 05:57:57 on 2026-12-27. The D1
sequence started once the D0 top was routed (06:41:18), beside D0's top
sign-off, since it reads D0's routed databases and D0's partition sign-off
wires alone. Its two ``--release`` bars ran side by side: the top's from
the start of the D1 checks (``make top-d1-release``), and the partition's
(``make pipe-d1-release``) in place of the sequence's own last two steps,
which were stopped as they began. Each checkout recorded its own
configurations, and ``runs/signoff.csv`` holds the rows of all three. No
part ran again, and no file that any part reads changed after commit
a7e9c80: the later commits change the README, the documents, the records,
the tools notes, the committed D1 pictures (equal to the run's) and CI's
own steps.

1 Verdicts
==========

The table gives the verdict of each configuration.

==========================  ==========  ========================================  ======================
Configuration               Checkout    Verdict                                   --release
==========================  ==========  ========================================  ======================
``telemetry_pipe``          A0 and B0   SIGNOFF PASS, 28 passed                   not run
``dargaville``              A0 and B0   SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_b0``       A0 and B0   SIGNOFF PASS, 29 passed                   not run
``dargaville_b0``           A0 and B0   SIGNOFF PASS, 30 passed (round 2)         not run
``telemetry_pipe_c0``       C0 and C1   SIGNOFF PASS, 28 passed                   not run
``dargaville_c0``           C0 and C1   SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_c1``       C0 and C1   SIGNOFF PASS, 29 passed                   not run
``dargaville_c1``           C0 and C1   SIGNOFF PASS, 30 passed (round 2)         not run
``telemetry_pipe_d0``       D0 and D1   SIGNOFF PASS, 28 passed                   not run
``dargaville_d0``           D0 and D1   SIGNOFF PASS, 29 passed                   not run
``telemetry_pipe_d1``       D0 and D1   SIGNOFF PASS, 29 passed                   PASS, 30 passed
``dargaville_d1``           D0 and D1   SIGNOFF PASS, 30 passed                   PASS, 31 passed
==========================  ==========  ========================================  ======================

The A0 and B0 checkout ended at 09:17:08, the C0 and C1 checkout at
09:20:56, the D0 sequence at 08:07:20 and the D1 sequence at 08:33:12, when
it reached its release bars. The partition's release bar ended at 09:09 and
the top's at 09:30:45. Each make target failed only where the
project's own checks failed: the A0 and B0 targets checks, on the pending
partition utilization of 52.57% and 52.66%. Every other own check passed on
every revision, and the equivalence checker proved all twelve final netlists
equal to their RTL.

2 Rebuilt equal
===============

A0, B0, C0, C1 and D0 come out equal to release run 5. Every database, DEF,
netlist, abstract, timing view, SPEF and layout picture that both runs write
for the ten configurations is byte for byte equal (190 files in the levels'
folders: 70 of A0 and B0, 72 of C0 and C1, 48 of D0), and so are the eight
committed layout pictures of A0 to D0. The partitions' GDS files are equal,
and the merged top GDS files of the five revisions differ only in the dates
of their library and structure records and are equal with those dates
cleared. The verdicts of the ten configurations and their rows of
``runs/signoff.csv`` equal those of release run 5, and ``make d1-slack``
reads the same slack table on the rebuilt D0 partition as on release run
5's.

3 D1 results
============

The table gives D1's figures from the whole sign-off runs, against D0's of
the same run.

=============================================  ==================  ==================  ==================  ==================
Figure                                         telemetry_pipe_d0   telemetry_pipe_d1   dargaville_d0       dargaville_d1
=============================================  ==================  ==================  ==================  ==================
Setup slack at 888.9 ps, SS                    +36.5 ps            +36.5 ps            +41.7 ps            +36.8 ps
Hold slack, FF                                 +9.8 ps             +9.8 ps             +5.6 ps             +5.6 ps
Static IR drop, worst rail                     0.50%               0.50%               1.61%               1.61%
Power on the workload, TT                      24.1 mW             24.1 mW             116.9 mW            116.9 mW
Routed cells                                   26,720              26,720              25,438              25,438
Cells added, removed, resized, moved           n/a                 0                   n/a                 0
Spares used and free                           0 and 595           63 and 532          0 and 732           1 and 731
Layers changed against D0                      n/a                 M1 to M4, V1 to V3  n/a                 M1 to M3, V1, V2
Router markers, DRC                            0, pass             0, pass             0, pass             0, pass
=============================================  ==================  ==================  ==================  ==================

D1's top keeps D0's worst path, from ``u_pipe0`` to
``u_crossbar.drop_count[4]``, which loses 4.9 ps on the partition's side
through D1's partition timing views (``d1-eco``, section 7). Flat timing
gives both revisions +31.3 ps of setup.

The layouts, netlists and spare lists of both D1 levels are byte for byte
those of the development rounds of ``d1-eco``, and the two D1 layout
pictures that the run drew equal the committed ones. ``make d1-layers`` finds M1
to M4 and V1 to V3 changed in the partition (146 nets) and M1 to M3, V1 and
V2 at the top (4 nets), every other layer and both special nets equal to
D0's. The frozen check of both configurations passed with ``base_layers``
and the held layers, and counted no cell added, removed, resized or moved.
The equivalence checker proved both D1 netlists equal to the D1 RTL, every
compare point decided:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 4
   Verdict: EQUIVALENT (exit 0): ... control_rule: off ...; boxes, compared at their pins alone: 8

4 Checks of the run
===================

The project's own checks on D1 (``make checks-d1``):

.. code-block:: text

   PASS check-scan: telemetry_pipe 4 chains, 4577 flops, 1144 to 1145 long; dargaville 21 chains, 24709 flops,
        135 to 1567 long, every pattern out after its chain length
   PASS check-xprop: no unknown control output, 801 clk and 74 pclk cycles checked after reset, 552 records,
        543 scores, 541 reports
   PASS check-targets: SLVT 5.58% and 7.95%, utilization 55.24%, widest channel 11.664 um, clock slew not applicable
   PASS check-flat-timing: flat worst setup 31.3 ps, hold 5.5 ps, propagated clocks
   PASS check-netlist-workload final netlists: records_per_cycle 1, dropped_records 0, latency_cycles 17
   PASS check-counter-netlists: telemetry_pipe_d1 and dargaville_d1 final netlists, outcome error_stop
   PASS check-spares: telemetry_pipe_d1 595 of 595 spares in place, 63 used, 532 free as the base layout left
        them; dargaville_d1 732 of 732 spares in place, 1 used, 731 free as the base layout left them
   PASS special nets: 30901 lines equal (2454322f118d) in build/telemetry_pipe_d0/final.def and
        build/telemetry_pipe_d1/final.def
   PASS special nets: 70815 lines equal (91927ea94b87) in build/dargaville_d0/final.def and
        build/dargaville_d1/final.def

D1's flat timing has its worst setup path at
``u_pipe1/u_bank.s1_weight[0]`` (func, slow corner, +31.3 ps, as D0's) and
its worst hold path at ``u_pipe0/u_extractor.beat1_data[100]`` (func, fast
corner, +5.5 ps; D0's worst was ``u_apb_slave.address_q[8]`` at +5.6 ps,
which D1 keeps). Shift mode keeps +691.8 ps of setup at the slow corner and
+5.5 ps of hold at the fast corner.

The own checks pass on C0, C1 and D0 too, and on A0 and B0 all but the
targets check, whose partition utilization of 52.57% (52.66% at B0) is the
one pending item. ``make handoff-d1`` wrote D1's views and read them back;
the top's abstract has D0's pins and obstructions.

5 Not checked here
==================

The ``--release`` bars of A0 to D0 were not run again; their layouts equal
those of the release runs that passed them. CI (``.ci/run``) ran on clean
checkouts outside this run.
