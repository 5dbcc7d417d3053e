.. ==========================================================================
.. release-7.rst
.. Release run 7: every revision from one commit, E0 added
.. ==========================================================================

==========================================
Release run 7
==========================================

Release run 7 rebuilds every level of every revision from the RTL in four
clean checkouts of commit fe7a5d2 side by side, each with ``build/`` a link
to a new, empty folder, all from 11:49:45 on 2026-12-27: ``make
signoff-released``, ``make signoff-derivatives``, ``make signoff-spares``
and ``make signoff-e0``, each with ``SIGNOFF_RECORD=1
PIPE_SIGNOFF_CORES=3 TOP_SIGNOFF_CORES=3``. Each part runs its committed
stages (``Makefile``, whole sign-off): layout first, then its sign-off
runs, the D1 and E0 ``--release`` runs, the project's own checks, the
equivalence proofs and the hand-off. Nothing was started or stopped by
hand. A 16 GB swap file was added to the machine at 12:57, when five top
sign-off runs held 32 GB of its 47 GB, as a guard against the memory
limit; none of it was used. Each checkout recorded its own
configurations, and ``runs/signoff.csv`` holds the rows of all four. The
later commits change the README, the documents, the records, the tools
notes, CI's own steps, the E0 layout pictures (equal to the run's), reports
that the run does not call and comments in two E0 settings files
(section 5).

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
``telemetry_pipe_e0``       e0          SIGNOFF OPEN, 24 passed                   FAIL, 25 passed
``dargaville_e0``           e0          SIGNOFF OPEN, 24 passed                   FAIL, 25 passed
==========================  ==========  ========================================  ======================

Both E0 configurations are open on the rate test alone: its bench,
coverage, mutant and gate-level items stand in ``signoff/pending``, and the
top's levels item follows the partition's open run. Under ``--release`` an
open item fails, so both E0 release runs failed on those items and passed
every other check. The part of A0 and B0 ended at 15:36:24, that of C0 and
C1 at 15:39:39, that of D0 and D1 at 15:46:45 and that of E0 at 15:12:52. Each
part failed only where the project's own checks failed or a release run
failed on an open item: the A0 and B0 targets checks, on the pending
partition utilization of 52.57% and 52.66%, and the two E0 release runs.
Every other own check passed on every revision, and the equivalence checker
proved all fourteen final netlists equal to their RTL.

2 Memory
========

Each part printed the peak resident memory of its stages and of the whole
part, summed over every process of the stage. The table gives them.

==================  ==================================================  ==========
Part                Stage                                               Peak
==================  ==================================================  ==========
released            layout of A0 and B0                                 2.6 GiB
released            four sign-off runs, one at a time                   13.5 GiB
released            own checks, proofs and hand-off                     2.0 GiB
derivatives         layout of C0 and C1                                 2.6 GiB
derivatives         four sign-off runs, one at a time                   11.5 GiB
spares              layout of D0 and D1, parasitics runs                2.9 GiB
spares              D0's and D1's sign-off runs, two at a time          21.4 GiB
spares              D1's release runs beside the checks                 16.7 GiB
e0                  layout of D0 and E0                                 1.7 GiB
e0                  E0's two sign-off runs                              10.8 GiB
e0                  E0's release runs beside the checks                 17.0 GiB
==================  ==================================================  ==========

The four parts peaked at 13.5, 11.5, 21.4 and 17.0 GiB. They ran side by
side, and at 12:57 five top sign-off runs together held 32 GB, so the four
parts need about that much at once beside the machine's other load.

3 Rebuilt equal
===============

A0 to D1 come out equal to release run 6. Every database, DEF, netlist,
abstract, timing view, SPEF and layout picture that both runs write for the
twelve configurations is byte for byte equal (215 files in the levels'
folders: 70 of A0 and B0, 72 of C0 and C1, 73 of D0 and D1), and so are the
ten committed layout pictures of A0 to D1. The partitions' GDS files are
equal, and the merged top GDS files of the six revisions are equal with the
dates of their records cleared. The B0, C1 and D1 rounds now read sign-off's
extraction of their start from a run of the parasitics check alone; its
SPEF equals the whole run's but for the date line, and the rounds' layouts
equal release run 6's. The E0 part lays out D0 as well, for the pin
comparison, and its D0 layouts equal the D0 part's.

4 E0 results
============

The table gives E0's figures from the whole sign-off runs, beside D1's of
release run 6.

=============================================  ==================  ==================  ==================  ==================
Figure                                         telemetry_pipe_d1   telemetry_pipe_e0   dargaville_d1       dargaville_e0
=============================================  ==================  ==================  ==================  ==================
Period                                         888.9 ps            833.3 ps            888.9 ps            833.3 ps
Setup slack, SS                                +36.5 ps            +13.7 ps            +36.8 ps            +26.8 ps
Hold slack, FF                                 +9.8 ps             +6.3 ps             +5.6 ps             +6.4 ps
Static IR drop, worst rail                     0.50%               0.54%               1.61%               1.69%
Power on the workload, TT                      24.1 mW             25.3 mW             116.9 mW            122.8 mW
Routed cells                                   26,720              25,680              25,438              25,995
Spare cells                                    595                 697                 732                 818
Router markers, DRC                            0, pass             0, pass             0, pass             0, pass
Verdict                                        PASS                OPEN                PASS                OPEN
=============================================  ==================  ==================  ==================  ==================

Both E0 levels are open on the rate test of the locked testbench alone
(``e0-trials``, section 4): the bench, coverage, mutant and gate-level
items of that test stand in ``signoff/pending``, and the top's levels item
follows the partition's open run. Every other check passed. The layouts,
netlists and spare lists of both E0 levels are byte for byte those of
partition run 6 and top run 7 of ``e0-trials``, and the two E0 layout
pictures that the run drew are the committed ones.

The pipe input budget, read on the run's final netlists with sign-off's
slow-corner extraction (``make report-pipe-budget CHECKS_REVISION=e0``),
leaves every instance a margin of 11.7 ps or more against 550 ps:

.. code-block:: text

   instance   pin                top top path  model  at pin   edge  term 2  term 3  term 4 effective   sdc  margin   timed
   u_pipe0    pipe_data[238]     440     35.6    1.5    34.2    1.8    35.9    29.8    25.5     531.2   550    18.8   529.7
   u_pipe1    pipe_offset[4]     440     34.2    1.1    33.0    1.0    34.1    39.4    24.6     538.1   550    11.9   536.6
   u_pipe2    pipe_time[16]      440     35.5    7.0    28.5    3.6    32.2    41.5    24.6     538.3   550    11.7   538.3
   u_pipe3    pipe_data[488]     440     46.1    2.0    44.1    2.3    46.4    11.9    26.5     524.8   550    25.2   524.7
   PASS report-pipe-budget: pipe_input_delay 550 ps, least margin 11.7 ps at u_pipe2/pipe_time[16] (floor 0 ps)

The partition clock lead from flat timing at the fast corner (``make
report-partition-lead CHECKS_REVISION=e0``):

.. code-block:: text

   instance         flow       flat  flat-flow
   u_pipe0          -2.0        8.5       10.5
   u_pipe1           2.1       20.4       18.3
   u_pipe2           5.6       21.2       15.6
   u_pipe3         -10.8        2.1       12.9

``u_pipe0`` and ``u_pipe3`` lead by less than the plan's 12 ps, and no
instance has a hold cell of the top on its pipe inputs. The hold census
(``make report-hold`` on the run's layouts and sign-off's fast wires) gives
1,703 hold cells in the partition (1,051 behind the pipe inputs, 268
register to register, 13 on scan links) against 2,785 in D0, and 591 at the
top against 613; the partition's routed repair added 28 cells for 27
endpoints under its margin.

The partition's timing views against its own netlist on sign-off's wires
(``make report-view-timing CHECKS_REVISION=e0``) read, at the worst port
group, 6.7 ps of setup slack through the views against 13.5 ps on the
netlist (``record_in_*``), and 11.2 ps of hold against 11.0 ps. D1's views
read 4.0 to 4.9 ps slower than D0's at the output groups, from the flow's
extraction of its spliced DEF; E0's are written from the E0 partition's own
final database, and differ from its netlist by the flow's extraction
against sign-off's.

5 Checks of the run
===================

The project's own checks on E0 (``make checks-e0``):

.. code-block:: text

   PASS check-scan: telemetry_pipe 4 chains, 4583 flops, 1145 to 1146 long; dargaville 21 chains, 24739 flops,
        136 to 1568 long, every pattern out after its chain length
   PASS check-xprop: no unknown control output, 801 clk and 74 pclk cycles checked after reset, 552 records,
        543 scores, 541 reports
   PASS check-targets: SLVT 9.45% and 12.21% against the E0 rule of 20%, utilization 54.91%, widest channel
        11.664 um, clock slew not applicable
   PASS check-flat-timing: flat worst setup 14.7 ps, hold 1.7 ps, propagated clocks
   PASS check-netlist-workload final netlists at 833.3 ps: records_per_cycle 1, dropped_records 0, latency_cycles 17
   PASS check-counter-netlists: telemetry_pipe_e0 and dargaville_e0 final netlists at 833.3 ps, outcome error_stop
   PASS check-spares: telemetry_pipe_e0 697 of 697 spares, largest move 6.577 um; telemetry_pipe_e0 worst reach
        14.86 um within 15 um; dargaville_e0 818 of 818 spares, largest move 1.351 um; dargaville_e0 worst reach
        14.59 um within 15 um
   PASS check-pins: telemetry_pipe_e0 864 pins and die 111.240 x 114.480 um as telemetry_pipe_d0; dargaville_e0
        2583 pins and die 150.930 x 496.260 um as dargaville_d0
   PASS report-pipe-budget: pipe_input_delay 550 ps, least margin 11.7 ps at u_pipe2/pipe_time[16] (floor 0 ps)

The equivalence checker proved both E0 netlists equal to the D1 RTL, every
compare point decided, and ``make handoff-e0`` wrote E0's views and read
them back (flat timing of the written netlists and parasitics: setup
+185.0 ps and hold +6.6 ps in ``func`` mode at the fast corner). The own
checks pass on C0, C1, D0 and D1 too, and on A0 and B0 all but the targets
check, whose partition utilization of 52.57% (52.66% at B0) is the pending
item. After the run, comments in ``flow/e0/spares_pipe.tcl`` and
``spares_top.tcl`` were brought up to date (commit 8c73d39); both E0 levels
rebuilt from that tree gave final DEFs and netlists byte-equal to the run's.

6 Not checked here
==================

The ``--release`` runs of A0 to D0 were not run again; their layouts equal
those of the release runs that passed them. CI (``.ci/run``) ran on a clean
checkout outside this run.
