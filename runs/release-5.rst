.. ==========================================================================
.. release-5.rst
.. Release run 5: A0 to C1 rebuilt, D0 signed off
.. ==========================================================================

==========================================
Release run 5
==========================================

Release run 5 rebuilds every level of every revision from the RTL in three
clean checkouts side by side, each with ``build/`` a link to a new, empty
folder: ``make signoff-released SIGNOFF_RECORD=1`` (A0 and B0) and ``make
signoff-derivatives SIGNOFF_RECORD=1`` (C0, then the C1 rounds on the C0
databases of the same build) at commit 9b71004, both from 00:26:12 on
2026-12-27, and ``make signoff-d0 SIGNOFF_RECORD=1`` (D0). The D0 checkout
was made again four times, each time at the commit that fixed what the one
before had shown (section 3), and its last run, at commit 3fb2fb3, began at
02:39:51. Each checkout recorded its own configurations, and
``runs/signoff.csv`` holds the rows of all three. ``signoff run --release``
ran on both D0 configurations in the last D0 checkout, each with its own
output folder, beside its own runs.

Between commits 9b71004 and 3fb2fb3 the files that A0 to C1 read changed
only by settings that are off for them: the partition's hold ECO stage
(``flow/pipe/eco.tcl``, read only with ``PIPE_ECO_HOLD_MARGIN``, and
``finish.tcl`` then reading its database), the clock lead's search in
``flow/top/cts.tcl`` (only with ``TOP_PARTITION_CLOCK_LEAD``) and the chain
end in ``flow/common/scan_restitch.tcl`` (only with ``SCAN_END_NEAR_PORT``).
The other changes are D0's own files, the sweep-row proof and documents.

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
``telemetry_pipe_d0``       D0          SIGNOFF PASS, 28 passed                   PASS, 29 passed
``dargaville_d0``           D0          SIGNOFF PASS, 29 passed                   PASS, 30 passed
==========================  ==========  ========================================  ======================

The A0 and B0 checkout ended at 03:28:04, the C0 and C1 checkout at
03:31:26 and the last D0 checkout at 04:10:02. Each make target failed only
where the project's own checks failed: the A0 and B0 targets checks, on the
pending partition utilization of 52.57% and 52.66%. Every other own check
passed on every revision.

2 Rebuilt equal
===============

A0, B0, C0 and C1 come out equal to release run 4. Every database, DEF,
netlist, abstract, timing view, SPEF and layout picture that both runs
write for the eight configurations is byte for byte equal (142 files in the
levels' folders, and the six committed layout pictures). The partitions'
GDS files are equal, and the merged top GDS files of the four revisions
differ only in the dates of their library and structure records and are
equal with those dates cleared. The verdicts of the eight configurations and
their rows of ``runs/signoff.csv`` equal those of release run 4. Every
final netlist of A0 to C1 is proved equal to its RTL by the equivalence
checker (C1's to the patched RTL), and the hand-off views of all four
revisions were written and read back.

3 The D0 checkouts
==================

The table gives each D0 checkout, where it stopped and what the next one
changed. Every change is a trial of the D0 records
(``telemetry_pipe_d0-trials``, ``dargaville_d0-trials``).

==========  ========  ===================================================  ===================================================
Start       Commit    Stopped at                                           Next change
==========  ========  ===================================================  ===================================================
00:26:12    9b71004   stopped during the partition's sign-off, once the    the top's spare column 14 um apart
                      top's spare column was seen to leave the east edge
                      out of reach (903 spares in a development build)
00:29:31    ef52c3b   partition sign-off refused its folder (a stopped     (the partition's sign-off was issued again)
                      run's process had written into it); the top put
                      181 hold cells onto ``u_pipe3``'s pipe inputs
00:52:10    aa7a324   partition sign-off: hold -0.18 ps at the fast        hold repaired on the routed wires
                      corner, ``scan_in[3]`` to the first flop of chain 3
01:15:33    e63bbf5   both levels SIGNOFF PASS; flat timing -14.0 ps on    each top chain ends near its scan output port
                      ``scan_out[16]`` at the slow corner
02:39:51    3fb2fb3   all steps passed                                                                                none
==========  ========  ===================================================  ===================================================

4 D0 results
============

The table gives D0's figures from the whole sign-off runs and the flow's
reports of the same layouts (marked flow).

=============================================  ==================  ==================
Figure                                         telemetry_pipe_d0   dargaville_d0
=============================================  ==================  ==================
Setup slack at 888.9 ps, SS                    +36.5 ps            +41.7 ps
Hold slack, FF                                 +9.8 ps             +5.6 ps
Static IR drop, worst rail                     0.50%               1.61%
Power on the workload, TT                      24.1 mW             116.9 mW
Cells, synthesized and routed                  21,340; 26,720      15,164; 25,438
Spare cells                                    595 (2.2%)          732 (2.9%)
Utilization                                    55.24%              n/a
SLVT share                                     5.58%               7.95%
Hold cells on the pipe input paths             n/a                 0 (C0: 558)
Partition clock lead, flow (ps)                n/a                 10.6, 12.5, 9.4, 9.5
Router markers, DRC                            0, pass             0, pass
=============================================  ==================  ==================

The partition's hold repair on the routed wires added 420 delay cells. Each
partition instance's registers lead the top's register mean by the figure
in the table, ``u_pipe0`` to ``u_pipe3``, on the flow's estimate after the
tree. The spare check found every inserted spare in both routed layouts on
its own master, 595 and 732, moved by at most 0.49 and 1.35 um, and wrote
the spare maps, which ``make handoff-d0`` carries. The reach report gives a
worst reach of 16.16 um in the partition and 16.42 um at the top, with 289
and 357 spares within 15 and 30 um of ``u_config`` and 424 and 592 within
15 and 30 um of ``u_registers``, by kind in the report:

.. code-block:: text

   Spare reach: telemetry_pipe_d0 worst reach 16.16 um over 24 modules, 289 spares within 15 um of
   u_config.*, 357 spares within 30 um of u_config.*; dargaville_d0 worst reach 16.42 um over 35
   modules, 424 spares within 15 um of u_registers.*, 592 spares within 30 um of u_registers.*

By kind, the partition holds within 15 um of ``u_config`` 34 ``AO22x1``,
8 ``AO22x2``, 30 ``XOR2x1``, 6 ``XOR2x2``, 32 ``AND2x2``, 8 ``AND2x4``, 25
three- to five-input ANDs and 42 buffers, and the top within 15 um of
``u_registers`` 47 ``AO22x1``, 8 ``AO22x2``, 43 ``XOR2x1``, 6 ``XOR2x2``,
25 ``AND2x2``, 3 ``AND2x4``, 23 three- to five-input ANDs and 37 buffers.

Sign-off sees the spares as ordinary cells. Its structure check passed with
no note on them, its equivalence and RTL checks compared the netlist with
the patched RTL and passed (the partition leaves the same 274 arithmetic
points to random cycles as C0 and C1), and its coverage and mutant checks,
which read the RTL alone, do not see them. The equivalence checker proved
both final netlists equal to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 4
   Verdict: EQUIVALENT (exit 0): ... control_rule: off ...; boxes, compared at their pins alone: 8

5 Checks of the run
===================

The project's own checks on D0 (``make checks-d0``):

.. code-block:: text

   PASS check-scan: telemetry_pipe 4 chains, 4577 flops, 1144 to 1145 long; dargaville 21 chains, 24709 flops,
        135 to 1567 long, every pattern out after its chain length
   PASS check-xprop: no unknown control output, 801 clk and 74 pclk cycles checked after reset, 552 records,
        543 scores, 541 reports
   PASS check-targets: SLVT 5.58% and 7.95%, utilization 55.24%, widest channel 11.664 um, clock slew not applicable
   PASS check-flat-timing: flat worst setup 31.3 ps, hold 5.6 ps, propagated clocks
   PASS check-netlist-workload final netlists: records_per_cycle 1, dropped_records 0, latency_cycles 17
   PASS check-counter-netlists: telemetry_pipe_d0 and dargaville_d0 final netlists, outcome keep_increment
   PASS check-spares: telemetry_pipe_d0 595 of 595 spares, largest move 0.486 um; dargaville_d0 732 of 732
        spares, largest move 1.350 um

Flat timing's worst setup path ends at ``u_pipe1/u_bank.s1_weight[0]``
(func, slow corner, +31.3 ps) and its worst hold path at
``u_apb_slave.address_q[8]`` (func, fast corner, +5.6 ps). Shift mode keeps
+691.8 ps of setup at the slow corner and +5.6 ps of hold at the fast
corner. ``make report-pipe-budget`` on the D0 layouts gives the pipe inputs
an effective delay of 540.6 to 550.1 ps against the 547 ps of C0's
constraints that D0 keeps (README, known gap 9). ``make prove-sweep-row``
passed at commit 00d3289 (section 2.9 of ``checks/README.rst``).

6 Not checked here
==================

The ``--release`` bars of A0 to C1 were not run again; their layouts equal
those of the release runs that passed them. CI (``.ci/run``) ran on a clean
checkout of the landing commit, outside this run.
