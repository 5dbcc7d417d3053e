.. ==========================================================================
.. d1-eco.rst
.. D1 metal-only ECO, rounds and trials of both levels
.. ==========================================================================

===================================================
D1 metal-only ECO, rounds and trials of both levels
===================================================

D1 connects D0's spare cells to stop the partition's error counters at all
ones and to give a STATUS write its error at the top (specification,
section 20). Each level has one round, a script on the routed D0 database
(``eco/d1/telemetry_pipe_d1.tcl``, ``eco/d1/dargaville_d1.tcl``, with
``eco/d1/spare_edits.tcl``), followed by the held-nets routing session
(``eco/d1/route_held.tcl``), the splice into D0's DEF
(``eco/d1/splice_def.py``) and the database and wire extraction
(``eco/d1/finish.tcl``). The trials of this record ran in the development
build on the D0 databases of release run 5 (commit 3fb2fb3, copied
unchanged), on the work trees of commits 559cd82 (trial 1) to a7e9c80 (the
kept rounds). Release run 6 repeats the kept rounds from a clean checkout
(``release-6``).

1 Slack of the tapped paths on D0
=================================

``make d1-slack`` reads D0's routed partition with the slow-corner wires
that D0's sign-off extracted, in ``func`` mode at 888.9 ps. The table gives
the worst setup slack into each counter's count flops and into the two
error counters' clock-gate enables.

==========  ==============================  ===============================  ==============================
Counter     From ``config_wdata`` (ps)      From any start, to the flops     From any start, to the
                                            (ps)                             clock-gate enable (ps)
==========  ==============================  ===============================  ==============================
STACKS      +95.7                           +55.2 (``config_addr[0]``)
RECORDS     +92.8                           +63.8 (``config_addr[4]``)
MALFORMED   +97.0                           +51.1 (``config_addr[2]``)       +163.5 (``config_addr[2]``)
DISCARDED   +89.8                           +44.4 (``config_addr[4]``)       +223.7 (``config_addr[4]``)
UPDATES     +66.6                           +55.3 (``config_addr[4]``)
AGEOUTS     +85.1                           +60.1 (``config_addr[4]``)
==========  ==============================  ===============================  ==============================

The worst slack from ``config_wdata`` is +66.6 ps (UPDATES, bit 31), under
the 100 ps that a saturating write needs, so D1 takes outcome (C): a write
that meets an increment loads the written value plus the increment modulo
2^32 (specification, section 20.2).

2 Rounds and trials
===================

The table gives every trial that decided something. Slack is at 888.9 ps,
setup at the slow corner and hold at the fast corner, on the flow's own
extraction after the splice, for the whole level and through the nets that
the round made (``d1_net_*``); (s) marks sign-off's figures. No trial adds,
removes, moves or resizes a cell.

=========  =====  ===========================================  =========  =========  ======  ====  ==========  ====================================
Level      Trial  Change                                       Setup      Hold       Spares  Nets  Layers      Result
=========  =====  ===========================================  =========  =========  ======  ====  ==========  ====================================
partition  1a     detect from the incrementer's carry net,     n/a        n/a        2       10    M1 to M5    a tie net with wires on M5 was
                  changed nets routed anew                                                         V1 to V4    routed anew: V4 and M5 changed
partition  1b     as 1a, spares whose tie nets rise above M4   -115.8     +12.0      2       10    M1 to M4    enable of DISCARDED's clock gate
                  passed over                                  (-115.8)   (+97.9)                  V1 to V3    missed from ``config_addr[4]``
partition  2      detect from spares on the count bits,        n/a        n/a        63      146   n/a         the router found no access point on
                  tapped nets keep their wires                                                                 a spare pin under its old tie wire
partition  3      as 2, tie nets that lose pins routed anew    n/a        n/a        63      146   n/a         the router moved bit 5's QN wires on
                                                                                                               M5 and M6
partition  4      as 3, ``spare_cluster_invx1_2`` passed over  +21.5      +12.0      63      146   M1 to M4    kept; sign-off +36.5 (s), +9.8 (s)
                                                               (+297.3)   (+99.2)                  V1 to V3
top        1      STATUS hit AND an inverted write strobe      +34.9      +6.6       1       4     M1 to M3    kept; no top wire meets the D1
                  into the miss OR of ``read_error``           (+431.4)   (+100.4)                 V1, V2      partition's metal
=========  =====  ===========================================  =========  =========  ======  ====  ==========  ====================================

Figures in parentheses are through the round's own nets.

3 Partition trials
==================

Trial 1 looked for the carry into bit 31 of each error counter's
incrementer by simulating the netlist's cone of bit 31 on 2,048 vectors
(``eco/d1/find_nets.py``). No net equals the AND of bits 0 to 30 on every
vector: D0's synthesis shares one carry chain between the C1 write sum and
the increment, with each bit chosen by the counter's write select. Held to
vectors in which the counter is not written and the partition is out of
reset, two nets of each chain match (``u_config._1659_`` and
``net3905``, both inverted), and a write opens the clock gate whatever the
detect says, so trial 1 used them: one AO22 a counter,
``event & (carry_n | bit31_n)``, in place of the event at the clock gate's
enable OR.

Trial 1a routed every changed net anew on M2 to M4. The tie net of the
chosen AO22, ``spare_cluster_tiehi02_out``, had wires on M5 in D0, which
the new route left out, so V4 and M5 changed. The round now passes over a
spare whose tie net rises above M4 (trial 1b). Trial 1b met the layer
target, but the carry net's arrival follows ``config_addr`` through the
write select:

::

   Startpoint: config_addr[4] (input port clocked by clk)
   Endpoint: u_config.g_counter[3].u_gate.gate_cell
     956.8 v remap4259/Y (OR2x2_ASAP7_75t_SL)
    1000.8 v spare_grid16_ao22/Y (AO22x1_ASAP7_75t_L)
    1058.4 v u_config._1736_/Y (OR3x1_ASAP7_75t_R)
    1058.7   data arrival time
     942.9   data required time
    -115.8   slack (VIOLATED)

The path is real: a write to another counter after a write to this one
moves the select late in the cycle, and the net settles after the clock
gate samples it. No spare or route can win back 116 ps, so trial 2 builds
the detect from the count bits alone. The true value of a bit comes from
an inverter of its QN that D0 already has, where one exists and its net
stays within M4, else from a spare inverter or a spare XOR2 with one input
on a tie-high net. A tree of spare AND gates, the widest free gate first,
ANDs the 32 values, and one inverter and one AND2 make
``event & ~all_ones`` for the enable. The tapped nets keep their D0 wires,
and the router joins the new pins to them.

Trial 2 stopped in the router's pin access:

::

   [ERROR DRT-0073] No access point for spare_cluster_xor2x2_5/A (XOR2x2_ASAP7_75t_L).

The tie net's old wire still landed on the pin that had left it. Tie nets
that lose pins are now routed anew (trial 3), which is why a spare with a
tie net above M4 is passed over. Trial 3 routed, but the session's shape
check failed on one tapped net:

::

   u_config._0290_ has new wire outside M2-M4: M6 96332 64512 99724 64544
   u_config._0290_ lost its wire outside M2-M4: M6 96188 64512 99724 64544

``u_config._0290_`` is MALFORMED's bit 5 QN, which runs on M5 and M6 in
D0. Reached from ``spare_cluster_invx1_2``, 1.2 um away, the router moved
its via stack by 0.14 um. Trial 4 passes over that spare
(``D1_PIPE_SPARE_AVOID`` in ``eco/d1/d1.mk``), takes ``spare_cluster_invx1_3``
for the bit, and keeps every shape above M4.

Trial 4's worst path through the new nets runs from a count flop through
the detect to the clock gate, +297.3 ps on the flow's extraction:

::

   Startpoint: u_config.g_counter[3].count[17]$_SDFF_PP0_
   Endpoint: u_config.g_counter[3].u_gate.gate_cell
     371.8 ^ spare_grid23_xor2/Y (XOR2x1_ASAP7_75t_L)
     532.4 ^ spare_cluster_and2x2_18/Y (AND2x2_ASAP7_75t_L)
     567.3 v spare_cluster_xor2x1_14/Y (XOR2x1_ASAP7_75t_L)
     612.2 v spare_grid16_and2/Y (AND2x2_ASAP7_75t_L)
     666.9   data arrival time
     297.3   slack (MET)

4 Top round
===========

The round finds the register file's STATUS hit by simulating the cone of
``u_registers.read_error`` against the address 0x0C0 (``u_registers._2332_``,
an AND4), and the one load of it that leads only to ``read_error``: input B
of the OR5 of the address misses. That pin moves to ``status_hit &
~access_write``. Of the nets that carry the write strobe, the nearest one in
the inverted sense whose wires stay within M4 is ``u_registers._0785_`` (on
M3), so one spare AND2 serves, ``spare_grid33_and2``, 5.8 um from the pins
that it serves. The overlap listing against the D1 partition's abstract
found no top wire near the partition's metal, so the round routes its 4
nets alone.

5 Spares used
=============

The table gives the spares that each level's round used, by kind, with
their Manhattan distance from the mean place of the pins that each serves.
``spares_used.csv`` of each level lists them one by one with their function,
and ``spares_free.csv`` those still free.

=========  ==========  =====  ==================  =================
Level      Kind        Used   Mean distance (um)  Max distance (um)
=========  ==========  =====  ==================  =================
partition  AND2         15     5.0                 11.6
partition  AND3         8      17.7                30.7
partition  AND4         7      7.4                 20.5
partition  AND5         3      4.6                 7.7
partition  INV          9      10.8                21.5
partition  XOR2         21     13.5                24.9
top        AND2         1      5.8                 5.8
=========  ==========  =====  ==================  =================

The partition took 58 spares from the cluster beside ``u_config`` and 5
from grid modules 16 and 23, and left 532 of its 595 spares free; the top
took one of 732. The detects took 63 spares where the plan estimated about
85 gates, since 36 of the 64 count bits already have an inverter of their
QN in D0 (21 of MALFORMED, 15 of DISCARDED).

6 Nets and layers
=================

``make d1-layers`` compares every shape of each level's final DEF with
D0's, layer by layer. Every line outside the nets' sections is equal, and
both special nets (the grid) are byte-equal to D0's.

=========  =======================  ==================  =====================
Level      Nets with changed lines  Layers changed      Layers equal to D0
=========  =======================  ==================  =====================
partition  146                      M1 to M4, V1 to V3  V4 and above
top        4                        M1 to M3, V1, V2    M4, V3 and above
=========  =======================  ==================  =====================

The partition's 146 nets are the 63 outputs of the used spares, 66 tapped
logic nets (28 QN nets of count bits, 36 outputs of D0's own inverters of
count bits and the two events) and 17 tie nets that lost pins or gained
them. The sign-off configurations hold V4, M5, V5
and M6 at the partition and V4 to M9 at the top (``layers`` of the frozen
table).

7 Timing against D0
===================

The table gives sign-off's worst slack of each level at 888.9 ps, both
revisions from release run 6 (``release-6``), and flat timing across both
levels (``make check-flat-timing``).

==============  ==========  ==========  ==========  ==========
Level           D0 setup    D1 setup    D0 hold     D1 hold
==============  ==========  ==========  ==========  ==========
partition       +36.5       +36.5       +9.8        +9.8
top             +41.7       +36.8       +5.6        +5.6
flat, func      +31.3       +31.3       +5.6        +5.5
==============  ==========  ==========  ==========  ==========

The new nets' paths keep +297.3 ps of setup and +99.2 ps of hold on the
flow's extraction in the partition, and +431.4 and +100.4 ps at the top.
The partition's worst paths are D0's. The top's worst path is D0's too,
from ``u_pipe0`` to ``u_crossbar.drop_count[4]``, and loses 4.9 ps on the
partition's side: D1's partition timing views come from the flow's
extraction of the spliced DEF read into a new database, whose figures
differ from those of D0's own final database throughout the views (the
slow view's slew index tops out at 306.0 ps against 307.6 ps). Flat timing,
which reads sign-off's own extraction of both levels, gives D1 the worst
setup of D0 to the tenth of a picosecond. D1's partition constraints take
the 551 ps pipe budget measured on D0's layouts
(``telemetry_pipe_d1-budget``), 4 ps above the 547 ps that D0's own
sign-off used.

8 Benches on D0's and D1's RTL
==============================

The patched benches were run by the simulator on D0's RTL (the C1 RTL) and
on D1's, each test alone, before the rounds. The table gives the verdicts.
The released benches pass on D0's RTL in every case.

==========================================================  ===============  ==============
Bench                                                       D1 RTL           D0 RTL
==========================================================  ===============  ==============
Main bench, ``+test=registers``                             BENCH PASS       BENCH FAIL
Main bench, the other ten tests                             BENCH PASS       BENCH PASS
``counter_pipe_tb +outcome=error_stop``                     BENCH PASS       BENCH FAIL
``counter_top_tb +group=top +outcome=error_stop``           BENCH PASS       BENCH FAIL
``counter_top_tb +group=partition +outcome=error_stop``     BENCH PASS       BENCH FAIL
Both counter benches, ``+outcome=keep_increment``            n/a              BENCH PASS
==========================================================  ===============  ==============

On D0's RTL the registers test fails only at the three changed
expectations and the new case:

::

   write to STATUS: pslverr 0 prdata 00000000 aborted 0, expected pslverr and 0
   after the wrap read of 148 gave 00000000, expected ffffffff
   MALFORMED of partition 0 read 00000001 after two malformed stacks at all ones
   after stacks discarded while clearing read of 10c gave 00000001, expected ffffffff

Sign-off's bench, coverage and mutant checks then ran the patched benches
on D1's RTL in release run 6: coverage 100% of lines and branches at both
levels. Of the partition's 54 mutants, 49 were caught, four were set aside
by sign-off, and one survived: the sweep-row mutant (101 in D1's draw,
README known gap 3), which ``make prove-sweep-row`` proves to change no
output. The partition's draw holds one mutant of the new
logic, ``u_config.g_counter[2].counter_stopped`` inverted (93), which
``+test=malformed`` catches. The top's draws leave the two survivors that
every revision leaves (README known gaps 1 and 2), and drew none in the
STATUS error's logic, which ``+test=registers`` and the counter bench's
STATUS case check. The netlist runs of the counter benches
(``check-counter-netlists``) pass on both D1 netlists.

9 Not done or unchecked
========================

The development build's sign-off run of the partition was not recorded
(``--record``), so its only failure was the missing record row, and its run
of the top was stopped by the machine's memory limit while three release
builds ran beside it; release run 6 signed off both levels. The carry reuse
of trial 1 was judged on the flow's extraction alone. The partition's timing
views of D1 were not written from a database that keeps D0's own
extraction, so the top's figures of D1 and D0 are not compared on one
extraction of the partition.
