.. ==========================================================================
.. e0-trials.rst
.. E0: development runs of both levels at 833.3 ps
.. ==========================================================================

========================================
E0, development runs
========================================

E0 is the D1 function laid out afresh at 833.3 ps on the C0 outlines, with
D0's pins, floorplan and clock plan (specification, section 21). The runs
below ran in development builds between commits a05e5dc and fe7a5d2, the
partition runs from synthesis on and the top runs on the partition named
in each row. Slack is at 833.3 ps, setup at the slow corner and hold at the
fast corner; (s) marks sign-off's own figures, the others are the flow's.
Release run 7 rebuilt the last partition run and the last top run from a
clean checkout of commit fe7a5d2 (``release-7.rst``).

1 First layouts on D0's settings
================================

The first E0 partition took D0's settings with E0's constraints, a pipe
input budget of 545 ps and the routed hold repair kept to endpoints that
miss its margin. Synthesis at 833.3 ps gave 21,324 cells (9.8% SLVT). One
vertical edge in the stack extractor's dense core behind the west pipe pins
ran one track over after the repair on global routes:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:15 usage:16 congestion:1
           bbox = (17.1000, 60.4200) - (17.6700, 60.9900) on Layer -

With the vertical layers M3 and M5 at a routing adjustment of 0.20 in place
of the common 0.25 (``flow/e0/route_pipe.tcl``), partition run 2 routed with
setup +16.9 ps and hold +10.3 ps, the worst path from ``pipe_valid`` to the
capture clock gate of the extractor. Its development sign-off read setup
+18.1 ps and hold +9.1 ps (s). Top run 1 on it, with D0's lead target of
12 ps, read setup +35.8 ps and hold +5.7 ps (s). The top needed no crossbar
flight register.

The pipe input budget failed on those layouts at ``u_pipe0``, whose 324
pipe inputs each carried a ``BUFx2`` hold cell of the top, 37 ps of extra
delay. Its flat lead was 6.4 ps:

.. code-block:: text

   instance   pin                top top path  model  at pin   edge  term 2  term 3  term 4 effective   sdc  margin
   u_pipe0    pipe_data[13]      440     82.8    2.9    79.9    1.9    81.8    26.2    29.8     577.8   545   -32.8
   u_pipe1    pipe_data[9]       440     40.4    3.2    37.2    3.5    40.7    31.6    29.3     541.7   545     3.3

2 Partition
===========

Three changes followed, each in its own run.

- A pipe input budget of 550 ps, which the measured terms of the first top
  called for at three instances (partition run 3).
- Hold repair at every stage only where an endpoint misses the margin
  (``PIPE_HOLD_MISSED_ONLY``, run 4). Without that option the repair also
  pads endpoints that meet the margin narrowly, the cause of D0's 409 extra
  cells (README, gap 14). The partition's hold cells fell from 1,619 to
  795, against D0's 1,969.
- Spare grids placed for a reach of 14.3 um (run 5), where 15.0 um had left
  the routed reach at 15.47 um in the partition (a spare flop legalized
  22 um away) and 15.21 um at the top.

With the last of these, one vertical edge ran over again, now at x 13 um
(capacity 21, usage 22), so M3 and M5 went to 0.15. Partition run 6 routed
clean with setup +4.4 ps, after the routed hold repair added delay on the
bank's SRAM inputs (``u_bank.s1_weight[2]`` to the macro), and hold
+10.3 ps, at 54.91% utilization and 9.45% SLVT, with 952 hold cells, 28 of
them from the routed repair. Its development sign-off passed every check
but the rate test's (section 4).

============  ====================================  ===========  ===========  ========  ============
Run           Change                                Setup        Hold         Overflow  Hold cells
============  ====================================  ===========  ===========  ========  ============
pipe E0 1     D0's settings, 545 ps                 n/a          n/a          1         n/a
pipe E0 2     M3 and M5 at 0.20                     +16.9        +10.3        0         1,619
                                                    +18.1 (s)    +9.1 (s)
pipe E0 3     550 ps                                +10.2        +10.0        0         n/a
pipe E0 4     hold at missed endpoints              +10.7        +10.1        0         795
pipe E0 5     spares aimed at 14.3 um               n/a          n/a          1         n/a
pipe E0 6     M3 and M5 at 0.15                     +4.4         +10.3        0         952
============  ====================================  ===========  ===========  ========  ============

3 Top and the partition clock lead
==================================

A partition's pipe inputs meet hold at the top only while its registers are
clocked early enough against the top's, so the top's clock tree stage feeds
each partition's clock pin from a chain of one to three buffers off a tree
branch, chosen on the stage's own estimate of the lead (specification,
section 19.8). On the later partitions the registers start 2 to 19 ps
behind the top's mean, and the stage's estimate read far from flat timing.
The table gives the top runs that decided the setting. Leads are at the
fast corner in flat timing. Hold cells are the top's on pipe inputs, and
the effective delay is the worst of the four instances on the flow's wires
unless marked (s).

==========  =========  ==========================================  ===================  ==========  =============
Run         Partition  Setting                                     Lead, flat (ps)      Pipe hold   Effective
            run                                                                         cells       (ps)
==========  =========  ==========================================  ===================  ==========  =============
top E0 1    2          target 12, D0's settings                    6.4, 17.7, 16.6,     324         577.8 (s)
                                                                   11.7
top E0 2    3          target 16, branches within 400 um weighed,  12.7, 14.2, 15.7,    341         596.5
                       short chains sized again after clean-up     16.5
top E0 3    4          as 2, hold repair at missed endpoints       19.3, 28.4, 6.6,     1,081       586.3
                       alone at every top stage                    8.2
top E0 4    6          target 20, as 2, long chains sized again    76.6, 32.4, 37.6,    0           600.2
                                                                   26.8
top E0 5    6          target 12, D0's settings                    18.8, 30.3, 24.4,    0           550.0 (s)
                                                                   -1.6
top E0 6    6          target 6                                    9.5, 21.3, 22.5,     0           550.8
                                                                   5.2
top E0 7    6          target 2                                    8.4, 19.2, 22.1,     0           538.3
                                                                   5.2
==========  =========  ==========================================  ===================  ==========  =============

Runs 2 to 4 changed the chain choice, and each made it worse. A chain fed
from the tree's root moved the top's mean by tens of ps once the unused
branch buffers were removed, so the lead that a trial read no longer held
(``u_pipe0`` read 18.5 ps in its trial and 58.5 ps after the clean-up in
run 4). Choosing each chain again after the clean-up, with its first
buffer beside its feed, did not settle in two more passes and was not
routed. Hold repair at missed endpoints alone (run 3) left the top's routed
ECO 1,937 hold cells and 7 endpoints failing by up to 5.6 ps, since the
top's padding on global routes is what keeps that ECO small; the top keeps
it. Those settings were taken out again.

Run 5, on D0's settings, put no hold cell on a pipe input, and on sign-off's
wires its four instances read 543.9, 546.0, 550.0 and 517.5 ps, one
0.04 ps over the budget. The stage's estimate read 9.5 to 18.9 ps below
flat timing there, which lands a 12 ps target well above 12 ps in flat
timing and raises term 3 with it. Run 7 aims the stage at 2 ps and keeps
every instance's effective delay 11.7 ps or more under the budget on the
flow's wires, with no hold cell on a pipe input. Two instances lead by less
than the plan's 12 ps in flat timing (``u_pipe0`` 8.4 ps, ``u_pipe3``
5.2 ps), and their pipe inputs still took no hold cell.

4 The rate test at 833 ps
=========================

Every development sign-off of E0 failed the locked testbench's rate test on
the RTL and on every netlist, at both levels:

.. code-block:: text

   [cycle 14830] after the rate run read of 21c gave 00001582, expected 00001583

The test leaves age-out on while it reads the counters at its end, and the
testbench compares each read with its model when the APB transfer ends,
about 50 ``clk`` cycles after the top samples the register. At 833 ps an
age-out notice on shard 3 reaches the report port three cycles after the
read of ``REPORTS[3]`` sampled, and the counter takes it one cycle later, as
the interface specification requires (sections 4 and 5.3). The model counts
the notice, the read returned the value before it, and no report was lost.
The released RTL without the C1 and D1 patches fails the same way. The test
passes at 925.9, 888.9, 860, 830, 820 and 800 ps and fails at 850, 840,
833.3 and 750 ps, as the notices fall into or out of the four read windows.

The fix belongs in the testbench (for example, age-out switched off before
the last counter check), which is locked. E0's bench, coverage, mutant and
gate-level items on the rate test stand in ``signoff/pending`` at both
levels, so E0's verdict is SIGNOFF OPEN.

5 Not checked here
==================

The lead trials were judged on the flow's wires, except top runs 1 and 5,
which were also measured with sign-off's extraction. Only partition runs 2
and 6 and top run 1 had development sign-off runs; release run 7 signs off
partition run 6 and top run 7.
