.. ==========================================================================
.. dargaville_d0-lead.rst
.. D0 top: the partition clock lead from flat timing
.. ==========================================================================

========================================
dargaville_d0, partition clock lead
========================================

The D0 top feeds each partition's clock pin so that the partition's
registers are clocked 12 ps before the mean clock arrival at the top's own
registers at the fast corner (``flow/top/cts.tcl``, partition clock lead).
The clock tree stage judges that lead on its own estimate after the tree,
with the partition's latency taken from its fast timing view
(``flow/top/view_latency.py``, 103.5 ps for D0). Release run 5 at commit
3fb2fb3 built the D0 layouts with leads of 10.6, 12.5, 9.4 and 9.5 ps on
that estimate for ``u_pipe0`` to ``u_pipe3`` (``release-5``).

1 Measurement
=============

``make report-partition-lead CHECKS_REVISION=d0`` (``checks/lead.mk``,
``checks/partition_lead.tcl``) links the partition's final netlist into
every instance of the top's final netlist, reads sign-off's fast-corner
extraction of both levels (``parasitics/FF.spef``), the top's functional
constraints of C0 with propagated clocks, and the fast libraries. The lead
of an instance is the mean early arrival of the rising edge of ``clk`` at
the top's own 6,270 flops less the same mean over the instance's 4,581
flops. SRAMs and clock gates are left out on both sides. The report reads
the flow's estimate from the top's clock tree log. It was run on the
release run 5 layouts, with ``checks/lead.mk`` given to make beside the
Makefile and its output in a scratch folder.

2 Results
=========

The table gives each instance's clock pin and register mean arrival, and
its lead on the flow's estimate and in flat timing, in ps at the fast
corner.

==========  ===========  =============  ==============  ==============  ==========
Instance    ``clk`` pin  Register mean  Lead, flow      Lead, flat      Flat less
                                        estimate                        flow
==========  ===========  =============  ==============  ==============  ==========
u_pipe0     149.5        247.5          10.6            13.2            +2.6
u_pipe1     136.4        235.2          12.5            25.4            +12.9
u_pipe2     146.8        244.3          9.4             16.4            +7.0
u_pipe3     146.2        244.1          9.5             16.5            +7.0
==========  ===========  =============  ==============  ==============  ==========

The top's own flops have a mean arrival of 260.6 ps. In flat timing every
instance leads by more than the 12 ps target, where the flow's estimate
read three of them below it.

.. code-block:: text

   fast corner, early rising arrival of clk, dargaville_c0_func.sdc, target 12 ps
   top registers 6270, mean arrival 260.6 ps
   instance         flow       flat  flat-flow
   u_pipe0          10.6       13.2        2.6
   u_pipe1          12.5       25.4       12.9
   u_pipe2           9.4       16.4        7.0
   u_pipe3           9.5       16.5        7.0

Most of the difference is the partition's own latency. The estimate adds
the view's 103.5 ps to the pin's arrival, while in flat timing the
instance's registers stand 97.5 to 98.8 ps after their pin. The view's
tables carry no derate, and flat timing applies the constraints' early
derate of 0.95 to the partition's tree (103.5 x 0.95 = 98.3 ps). That
accounts for 4.7 to 6.0 ps of each instance's difference. The rest, -2.9,
+8.2, +1.0 and +1.4 ps, lies on the top's side, between the estimate at
the clock tree stage and the routed and extracted top. It was not split
further.

The pipe budget's clock term (``make report-pipe-budget``, term 3) counts
the same two means at the slow corner, each as the midpoint of early and
late arrival, and reads 36.0, 39.6, 28.7 and 39.9 ps on these layouts.

3 Seen to fail
==============

The report stops on a missing input file and on a clock tree log that
lacks an instance's lead:

.. code-block:: text

   make report-partition-lead CHECKS_REVISION=d0 LEAD_TOP_SPEF=SCRATCH/missing_FF.spef
   FAIL report-partition-lead: no file SCRATCH/missing_FF.spef

   make report-partition-lead CHECKS_REVISION=d0 LEAD_FLOW_LOG=SCRATCH/cts_without_pipe3.log
   FAIL report-partition-lead: no lead of u_pipe3 in SCRATCH/cts_without_pipe3.log

It also stops when the top has no partition instance or an instance has no
flops on ``clk``, and when a driver of the clock network has no extracted
wire.

4 Not checked here
==================

Only the fast corner and the functional constraints were measured. The
top's side of the difference was not traced to a stage, and the lead was
not measured on the estimate's own database with the derate applied to the
view's latency.
