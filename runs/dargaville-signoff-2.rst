==========================================
dargaville sign-off, runs 3 and 4
==========================================

Both are whole runs of ``make top-signoff PIPE_STAGE=routed`` on the routed
partition of its run 5, whose own whole run passes. Run 3 judged route run
11, and run 4 (recorded, ``TOP_SIGNOFF_RECORD=1``) route run 13, described
in ``dargaville-route-4.rst``.

1 Results
=========

The table gives each check that did not pass in one of the runs, with the
figures of the run. Checks not listed passed in both.

============  ===========================================  ===========================================
Check         Run 3                                        Run 4
============  ===========================================  ===========================================
slack         pass, setup +2.4 ps, hold +7.1 ps            setup -19.0 ps at 5 of 15,519 endpoints
electrical    40 pins over the 0.32 ns slew limit          pass
lvs           1,116 untapped n-wells in the partitions     pass
ir            VDD 2.45%, VSS 2.92% (limit 2.0%)            pass, VDD 1.63%, VSS 1.69%
routing       check did not finish in its time-out         check did not finish in its time-out
drc           pass                                         pass
levels        stale open row                               pass (stale open row)
============  ===========================================  ===========================================

.. code-block:: text

   run 4: fail setup/func/SS: -0.019011 ns (at least 0),
          u_registers.g_partition[3].address_held[3]$_DFF_P_/QN to u_pipe3/config_addr[3];
          5 of 15519 endpoints miss, by 0.05243 ns in all

2 Diagnosis
===========

Four of the five endpoints of run 4 are bits of ``config_addr`` of
``u_pipe3``, the partition farthest from the register file at the north end.
The fifth is ``pipe1_valid`` into ``u_pipe1``, where the top's 440 ps input
budget, its port buffer and the channel wire take more than the 470 ps that
the partition's budget leaves outside it. The held address and data are loaded at one edge and must reach the
partition's decode within the same cycle. The partition's budget leaves its
configuration inputs 35% of the cycle (324 ps), about 420 um of wire away.
Run 3 met this path by 2.4 ps, and run 4, whose denser M8 and M9 straps and
slew repair move the repair's choices, misses it by 19 ps. Moving the held
flops beside the partition (route run 14) only moved the long wire in front
of them. A further run of both levels from a scratch copy gave the
partition's configuration inputs 55% of the cycle instead of 35%: the
partition still closed (+37.0 ps at 925.9 ps, flow), and the top still
missed by 14.3 ps at one endpoint of ``u_pipe3/config_addr``, so the wire
across the column does not fit the cycle. The fix is a register stage of the
configuration bus beside each partition, which adds one cycle to a register
access and so changes the RTL. That change is not made, so the RTL is not
frozen.

3 Not checked here
==================

Both runs time the A0 period only. The B0 figures are the flow's, in
``dargaville-route-4.rst``.
