.. ==========================================================================
.. dargaville_d0-trials.rst
.. D0 top trials: spares and the partition clock lead
.. ==========================================================================

========================================
dargaville_d0, trials 1 to 10
========================================

Every trial lays out the C1 function at 888.9 ps on the C0 outline with
C0's regions, pins and constraints, inserts the spares after legal
placement, and replaces C0's pin sizing with the partition clock lead
(specification, sections 19.5 and 19.8). Trials 1 to 4 ran on the C0
partition's views, trial 5 on those of partition trial 5, trial 6 on those
of partition trial 9, trials 7 and 8 on those of partition trial 10 and
trials 9 and 10 on those of partition trial 11. The trials ran on the work
trees between commits 2714c6b and 3fb2fb3. Release run 5 built trial 8
(commit ef52c3b) and stopped it, signed off trial 9 (commit e63bbf5), whose
flat timing then failed, and rebuilt and signed off trial 10 (commit
3fb2fb3) (``release-5``). Slack is the
flow's at 888.9 ps, setup at the slow corner and hold at the fast corner.

1 Results by trial
==================

The lead of each partition is how long before the top's register mean its
own registers are clocked at the fast corner, as the flow estimates it
after the tree. Trials 2 and 3 count the partition's own latency at its
port registers and trials 4 on as its timing view does (section 3). The
table gives the lead for ``u_pipe0`` to ``u_pipe3``.

=====  ===============================================  =============  ========================  =========  =========  ===========
Trial  Change                                           Stage          Lead after the tree (ps)  Setup,     Pipe hold  Spare cells
                                                        reached                                  tree       cells
=====  ===============================================  =============  ========================  =========  =========  ===========
1      spares, flops by the clock of the nine nearest   placement      n/a                       n/a        n/a        695
2      lead from one branch higher each pass            clock tree     58.3, 21.4, 35.6, 13.5    -66.8 ps   n/a        698
3      lead from the nearest early branch, one buffer   clock tree     53.6, 16.6, 8.2, 9.9      n/a        n/a        698
4      lead of 12 ps by the view's latency, chains      clock tree     8.4, 9.2, 12.8, 1.5       n/a        n/a        698
5      as 4, on the D0 partition                        clock tree     39.0, 10.6, 10.7, 12.7    +6.0 ps    n/a        698
6      six branches within 200 um, at most 20 ps over   routed         10.9, 10.3, 10.6, 10.5    +28.0 ps   44         698
7      as 6, tree buffers left driving nothing removed  routed         9.9, 11.8, 12.2, 5.5      n/a        0          903
8      as 7, modules 14 um apart                        routed         15.0, 12.6, 13.4, -4.0    +35.4 ps   181        732
9      as 8, branches within 400 um where 200 fail      sign-off PASS  10.7, 12.5, 9.4, 9.5      +38.6 ps   0          732
10     as 9, each chain ends near its scan output port  release run 5  see release-5             see        see        732
                                                                                                 release-5  release-5
=====  ===============================================  =============  ========================  =========  =========  ===========

C0's top kept +41.7 ps of setup after the tree and put 558 hold cells on
the pipe input paths.

2 Trial 1: the spare flops' clocks
==================================

The east region holds 33 modules from 31 grid points and 2 filled in, and a
cluster of 134 cells centred on ``u_registers`` at x 136.5, y 452.4 um.
Trial 1 gave each spare flop the clock of most of its nine nearest flops.
All 33 took ``clk``, though the 130 ``pclk`` flops of the APB slave stand at
y 466 to 496 um among the register file's counters, whose ``clk`` flops
outnumber them next to every module there. From trial 2 on a module holds
one flop for each clock whose flops lie within its reach, which gives three
``pclk`` flops at the north end.

3 Trials 2 to 6: the partition clock lead
=========================================

Trial 2 fed a late partition pin from one branch higher up its own branch
on each pass. The tree near the partitions is shallow, since the tree
builder starts the partition pins early by their views' latency, and one
pass put ``u_pipe0``'s pin 71 ps earlier. ``u_pipe3``'s walk reached the
root, from which the wire to its pin made it 31 ps later than before. The
paths from the crossbar into ``u_pipe0`` lost the setup that its pin
gained:

.. code-block:: text

   The worst path runs from u_crossbar.g_destination[0].g_source[3].queue.empty to u_pipe0/record_in_path[0],
   with slack -67.109. It needs a period of 956.009 of clk.

Trial 3 fed each late pin through one buffer from the latest early branch
within 50 um. Near the partitions the branches lie about 35 ps apart, at
33, 69 and 97 to 100 ps at the fast corner, so ``u_pipe0`` still moved 68
ps, from -15.0 to +53.6 ps.

The leads of trials 1 to 3 counted the partition's latency as the mean
clock arrival at its port registers, 113.6 ps for C0. The C0 trials record
counts it as the timing view does, and on the C0 top the two differed by a
steady 18.3 ps: that record's 1.5, 14.3, 7.0 and -3.8 ps against -16.2,
-4.1, -11.4 and -24.0 ps from C0's final layout and sign-off's parasitics.
The view's latency, the mean of its shortest and longest clock tree paths,
is 95.3 ps, and the difference is 113.6 less 95.3 ps. Trial 4 takes the
view's latency (``flow/top/view_latency.py``) and a lead of 12 ps, the
least that any A0 partition had, and feeds a late pin through a chain of
one to three buffers, whose branch, length and size come nearest the lead.

On the D0 partition, trial 5 still moved ``u_pipe0`` from -10.2 to +39.0
ps, since only two branches lay within 100 um of its pin: one gave at most
-11.3 ps and the other at least +39.6 ps. The top's setup after the tree
fell to +6.0 ps. Trial 6 tries the six latest branches within 200 um and
never takes more than 20 ps over the lead. All four partitions then stood
within 1.7 ps of it, setup after the tree was +28.0 ps and +34.2 ps routed,
and 44 hold cells went onto the pipe input paths, all of them into
``u_pipe0``.

4 Trials 6 and 7: clean-up and reach
====================================

The cell census of trial 6 stopped on ``clkbuf_3_1__f_clk``, a tree buffer
whose net had kept no load once a chain had taken the pin off it. From
trial 7 on the lead removes every tree buffer that it leaves driving
nothing (two in trial 7).

Trial 7, on partition trial 10, led the partitions by 9.9, 11.8, 12.2 and
5.5 ps, and no hold cell went onto a pipe input path. It also counted every
row site of the east region for the reach, as partition trial 10 does. The
column of points 16 um apart then left the region's east edge out of reach
where a module had moved west of a score SRAM, and 14 modules were filled in
along that edge, 903 spare cells in all. Trial 8 spaces the column 14 um
apart: 35 grid points reach every row site within 15.7 um, none is filled
in, and the top holds 732 spare cells.

5 Trials 8 and 9: the far partition
===================================

The new spares moved the top's tree. In trial 8 ``u_pipe3``, at the south
end and farthest from the clock pin, had one early enough branch within
200 um, and every chain from it led by less than the pin's own branch, at
best -6.5 ps against -4.0 ps. The pin kept its branch, and 181 hold cells
went onto ``u_pipe3``'s pipe input paths. Trial 9 widens the search to 400
um where no branch within 200 um betters the pin's own. On the same views
``u_pipe3`` then led by 9.4 ps through one ``BUFx6f`` from
``clknet_1_0_0_clk``, and no hold cell went onto a pipe input path. Release
run 5 built trial 9 on partition trial 11's views: the four partitions led
by 10.7, 12.5, 9.4 and 9.5 ps, no hold cell went onto a pipe input path, the
flow read +38.6 ps of setup after the tree and +36.9 ps routed, and sign-off
passed with +32.8 ps of setup and +5.4 ps of hold.

6 Trial 10: the scan output paths
=================================

Release run 5 signed off trial 9 with SIGNOFF PASS, but the project's flat
timing of its D0 layouts missed setup at the slow corner on one path:

.. code-block:: text

   FAIL check-flat-timing: setup -14.0 ps in func at slow (flat worst setup -14.0 ps, hold 5.0 ps, propagated clocks)

   u_crossbar.g_destination[0].g_source[3].queue.g_entry[1].storage[33]/CLK   484.5 ps
   eight slew buffers and the port buffer                                      560.8 ps
   scan_out[16], required against u_pipe2/u_extractor.flagged_word[133]       1031.3 ps, slack -14.0 ps

Chain 16, which tree order had ended on a crossbar flop at the far end of
the top from its port on the south edge, took 560 ps to reach
``scan_out[16]``. In flat timing the port's 250 ps budget counts from the
register of the flat design's mean arrival, here a partition flop at 400.3
ps at the slow corner, while the top's own sign-off counts it from the
top's own registers. The partition clock lead moves that mean earlier, and
the path, which the top's sign-off passes with margin, misses in flat
timing. The other three ``clk`` chains of the top kept 97.3 to 259.9 ps.

Trial 10 ends each chain of the top's own flops at the flop of that chain
nearest its scan output port's buffer (``TOP_SCAN_END_NEAR_PORT``, set for
D0 alone; the restitch is otherwise unchanged).

7 Not checked here
==================

Trials 1 to 8 were not signed off; a whole sign-off of trial 6 was stopped
once its slack check had passed, and that of trial 8 when trial 9 replaced
it. Trial 10 is signed off in release run 5.
