.. ==========================================================================
.. c1-eco.rst
.. C1 counter-write ECO, rounds of both levels
.. ==========================================================================

===========================================
C1 counter-write ECO, rounds of both levels
===========================================

C1 changes one outcome of C0: a counter write that meets an increment loads
the written value plus that increment (specification, section 18). It is
made by a scripted round on each level's routed C0 database
(``eco/c1/telemetry_pipe_c1_1.tcl``, ``eco/c1/dargaville_c1_1.tcl``, with
``eco/c1/counter_sum.tcl`` and ``eco/c1/round.tcl``), and the top's second
round reroutes any top net that meets the C1 partition's metal. The rounds
of this record ran in the development build on the C0 databases of release
run 3 (commit ce78884), on the work tree that commit 025240b holds; the
kept rounds ran once more unchanged at commit 1e86421, whose rules differ
in no input of the rounds. Release run 4 repeats them from a clean checkout
(``release-4``).

1 Rounds
========

The table gives every round that decided something. Slack is at 888.9 ps,
setup at the slow corner and hold at the fast corner, on the flow's own
extraction. Cells are counted against the level's standard cells of C0,
25,233 in the partition and 24,792 at the top. A threshold swap keeps the
cell's place and footprint.

=====================  =====  ========  ========  ======  ======  =====  ====  =======  =====  =====  ==================================
Level                  Round  Start     Routed    Final   Hold    Added  Vt    Resized  Moved  Share  Result
=====================  =====  ========  ========  ======  ======  =====  ====  =======  =====  =====  ==================================
telemetry_pipe, try 1  1      +30.7     -223.8    +0.5    +11.0   179    17    5        2      0.80%  two start cells moved one site:
                                                                                                      rejected
telemetry_pipe, try 2  1      +30.7     -180.3    +7.3    +11.0   178    11    2        2      0.76%  the same, with the lower bits'
                                                                                                      AND in three levels
telemetry_pipe         1      +30.7     -180.3    +9.5    +11.0   178    35    0        0      0.84%  kept
dargaville             1      +13.7     +18.6     +18.6   +5.9    127    0     0        0      0.51%  kept, no repair needed
dargaville             2      +18.6     +18.6     +18.6   +5.9    0      0     0        0      0%     no net met partition metal
=====================  =====  ========  ========  ======  ======  =====  ====  =======  =====  =====  ==================================

The table below gives the kept rounds at both corners, start, routed and
final, on the flow's extraction; total negative slack is 0 wherever the
worst slack is positive.

==============  ==================  ==================  ==================
Round           Start               Routed              Final
==============  ==================  ==================  ==================
telemetry_pipe  setup +30.7 / +161  setup -180.3 (TNS   setup +9.5 / +161
                hold +31.6 / +11.0  -24,770) / +161     hold +31.6 / +11.0
                                    hold +31.6 / +11.0
dargaville      setup +13.7 / +234  setup +18.6 / +230  setup +18.6 / +230
                hold +26.1 / +5.8   hold +26.6 / +5.9   hold +26.6 / +5.9
==============  ==================  ==================  ==================

Each cell gives the slow corner first and the fast one second, in ps. The
partition's incremental global route reported no congested gcell (it
wrote no congestion report). The top's reported 24 gcells over capacity by
1 or 2 tracks, at x 122.6 to 144.8 um and y 172.7 to 411.5 um in the shard
rows of the east region, none near the new cells at y 467 to 483 um; C0's
own final table had 8. Detailed routing left no violation at either level.

The top round starts from the wires that the C0 top's sign-off run
extracted, as the B0 top round did, and its routed figures are the flow's
own extraction, which reads the changed top 4.9 ps better. Hold at the slow
corner stayed at +31.6 ps (partition) and +26.6 ps (top).

2 Partition round
=================

2.1 Entry pins and increment
----------------------------

The round found the write data of every bit by its port, ``config_wdata``,
through its delay and input buffers, and the six counter registers of the
bit by name. In 28 bits the data enters through an AND gate with the reset
that also feeds the four ``WEIGHT`` words, so the round copies that gate for
the counters (28 cells) and feeds the copy with the sum. In bits 5, 13, 21
and 29 the gate serves the counters alone and takes the sum directly, and
seven bits have one more entry pin of their own on an ``AO32``. The list of
the 175 pins is written by the round (``round_1.entries.txt``).

Each counter's event was found at its clock gate's enable, an OR of the
write, the reset and the event, as the inputs whose logic lies outside the
configuration block:

.. code-block:: text

   u_config.g_counter[0].u_gate.gate_cell: event u_extractor._03293_ | _0035_
   u_config.g_counter[1].u_gate.gate_cell: event net2612
   u_config.g_counter[2].u_gate.gate_cell: event _0038_
   u_config.g_counter[3].u_gate.gate_cell: event _0035_
   u_config.g_counter[4].u_gate.gate_cell: event _0032_
   u_config.g_counter[5].u_gate.gate_cell: event _0037_

STACKS counts a stack that was captured or discarded, so its event is the OR
of two inputs and takes one new gate. The first try counted a repair cell
(``remap4655``, with no block name) as an event, which put the address
decode into the STACKS event and gave -249 ps on placement estimates. The
round now looks through such cells to the blocks behind them and stops with
an error where an input mixes an event with the write or the reset.

2.2 Sum
-------

``config_addr[2:0]`` selects the event in three levels of ``AO22``. Each
data bit then selects between itself and its value after an increment
(``w XOR AND(lower bits)``), with the increment as the select, so that the
late address passes one gate after the select tree. The first try built the
carry as an AND chain behind the increment and missed by 249 ps on placement
estimates. The data nets end at the ports' delay cells
(``HB1xp67``), which cannot drive the sum's loads: the first try without
buffers read 109 ps in ``input1833``. Each bit now takes one ``BUFx2``, and
the AND of the lower bits takes at most three levels (second try: -201 ps
before repair against -229 ps). The inserted cells are listed below; the
plan's estimate of 100 to 120 left out the 28 copies and the 32 data
buffers.

=========  ========================  ====================================
Cells      Kind                      Use
=========  ========================  ====================================
28         ``AND2x2``                copies of the shared data gates
32         ``BUFx2``                 data buffers
37         ``AO22x1``                bit selects (32), event select (5)
31, 1      ``XOR2x1``, ``INVx1``     each bit after an increment
30         ``AND2`` to ``AND5``      AND of the lower bits
8, 3       ``BUFx4``, ``INVx3``      increment and its inverse, 8 bits each
1, 3       ``OR2x2``, ``INVx1``      STACKS event, address inverses
=========  ========================  ====================================

2.3 Repair and routing
----------------------

Routed, the inserted logic missed by 180.3 ps at 192 endpoints, the counter
bits:

.. code-block:: text

   u_config.g_counter[5].count[31]$_SDFF_PP0_/D   1021.75 1202.08 -180.33 (VIOLATED)
   u_config.g_counter[0].count[23]$_SDFF_PP0_/D   1019.09 1193.33 -174.24 (VIOLATED)

The first try repaired with every move allowed and reached +0.5 ps, but the
repair shifted two unchanged cells (``u_config._1807_`` and ``_2108_``) by
one site, 54 nm, to make room for a grown neighbour, which sign-off's frozen
placement refuses. The round now swaps thresholds first, which keeps every
footprint, then holds every start cell against sizing and lets the repair
size and buffer the new cells alone, and stops with an error if any start
cell has left its place. That gave +9.5 ps against the 10 ps the round aims
for, with 35 threshold swaps. Hold needed no repair. The router left no
violation and no antenna fault.

3 Top rounds
============

The top round found ``access_wdata`` by its register, whose only output is
inverted, so each bit's tree starts inverted and its true-polarity net is
the inverter after the register. That inverter also feeds the four
configuration bus copies, so its counter loads (302 pins on ``AO32``,
``AO21``, ``AO22``, ``AND2``, ``AOI21`` and ``NAND2`` cells) take the sum
and nothing is copied. ``access_address[2:0]`` selects the increment: bits 1
and 0 the counter, bit 2 ``DROPS`` or ``REPORTS``, from the inverted outputs
of ``drop_increment`` and ``report_increment``. Bits 2 to 0 add the 3-bit
increment with two ``MAJx2`` carries, and bits 31 to 3 take the carry out of
bit 2 by the partition's select structure. The top inserted 127 cells,
against the plan's 70 to 110, and met timing without repair: all its inputs
are registers.

The overlap listing of round 2 found no top wire against the C1 partition's
metal, so round 2 rerouted nothing. The partition round had rerouted 250
nets, among them the outputs of the ``config_wdata`` port buffers in the east
pin field.

4 Frozen items and supply wiring
================================

Both rounds moved no start cell, removed none and changed no port, pin,
macro, flip-flop or clock tree cell. Sign-off's frozen check holds ports,
pins, pin order, outline, clock tree and placement against the C0 DEFs
(section 5). The supply wiring is compared by ``eco/c1/special_nets.py``,
run by ``make c1-special-nets``, which failed on a DEF with one strap end
moved by 56 nm:

.. code-block:: text

   PASS special nets: 30901 lines equal (2454322f118d) in build/telemetry_pipe_c0/final.def and build/telemetry_pipe_c1/final.def
   PASS special nets: 70815 lines equal (91927ea94b87) in build/dargaville_c0/final.def and build/dargaville_c1/final.def

5 Sign-off and checks
=====================

The development sign-off runs of both levels read the databases of this
record, before the counter-write bench was added to the configurations.

The table gives their verdicts and main figures. Both runs failed only
their ``record`` check, since ``runs/signoff.csv`` had no C1 rows before
release run 4, and the top's also ``levels``: the partition's GDS had been
written again by a second run of the rounds (same content, new record
dates) after the partition's run had judged it. The top's power then
leaves out the partitions (20.7 mW). Release run 4 ran both in order on the
same rounds and signed them off, recorded (``release-4``): 29 passed at the
partition and 30 at the top, with the same slack, cells and goals as the
table, the top's power at 116.4 mW and its IR drop at 1.61%, and
``--release`` passed on both.

=============================  ==================  ==================
Figure                         telemetry_pipe_c1   dargaville_c1
=============================  ==================  ==================
Checks passed                  29                  29
Setup slack, func, SS          +19.6 ps            +13.7 ps
Hold slack, func, FF           +10.0 ps            +5.4 ps
``eco_changed_cells_pct``      0.84 (goal 3.0)     0.51 (goal 3.0)
Cells added, resized, moved    178, 35, 0          127, 0, 0
frozen                         6 of 6 passed       6 of 6 passed
equiv (with the reference      6 of 6 passed       6 of 6 passed
synthesis of the patched RTL)
Static IR drop, worst rail     0.50%               1.45% (top alone)
Power on the workload, TT      23.9 mW             20.7 mW (top alone)
=============================  ==================  ==================

Against C0 of release run 3, the partition lost 20.4 ps of setup (+40.1 to
+19.6 ps), on the counter paths that the sum lengthens, and kept its hold.
The top lost 12.1 ps of setup (+25.8 to +13.7 ps): its worst path now runs
from ``u_pipe0``'s ``record_out_valid`` to the crossbar's ``drop_count``.
The partition round reads the RECORDS event from the output of that
port's register, and the C1 slow view gives ``record_out_valid`` a
clock-to-output delay 11.4 ps longer than C0's at the smallest load. The project's flat timing on the same databases gave +15.9 ps of
setup and +5.4 ps of hold (``make checks-c1``), on that same path.

6 Equivalence
=============

Each C1 netlist was proved equal to the patched RTL by the project's
equivalence check (``make equiv-final-pipe-c1 equiv-final-top-c1``), every
compare point decided. The first attempt at the partition took C0's
synthesis stages as hints, as C0's own proof does; their counters load the
plain write data, and after 960 s the check had no answer and was stopped.
With the stages of the reference synthesis of the patched RTL
(``make c1-synth``) it proved the partition in 21 s, equivalent with every
compare point decided and the certificate of the proof checked, with
``scan_en`` held at 0 and the registers matched by their behaviour.

The top was proved the same way, with ``clk`` and ``pclk`` named and the
partitions as boxes given by the C1 partition's slow view.

Sign-off's own RTL comparison (``rtl``) proved every counter point of both
levels. At the partition it leaves the same 274 of 14,091 points to random
cycles as at C0: 192 write-data inputs of the bank SRAMs and 82 registers
(``u_bank.forward_entry`` 48, ``u_reducer.lat_quad`` 17,
``u_bank.score_value`` 8, ``u_extractor.shift_stack_end`` 5,
``u_extractor.decode_count`` 4), all arithmetic cones that the rounds did
not touch. None is a counter or a configuration register. At the top it
leaves none.

7 Spare cells for a metal-only change
=====================================

C0 holds no spare cells, so C1 takes new base layers. A metal-only C1 would
have needed spares of the kinds and counts that the rounds inserted, placed
where they went, and no threshold swap, which changes an implant:

==============  ==============================================  =====================================
Level           Kinds and counts                                Place
==============  ==============================================  =====================================
telemetry_pipe  37 ``AO22x1``, 36 ``AND2x2``, 32 ``BUFx2``,     x 80 to 108 um, y 64 to 75 um, 80% of
                31 ``XOR2x1``, 14 ``AND4x1``, 8 ``AND3x1``,     them within x 93 to 106, y 66 to 70
                4 each of ``BUFx4``, ``INVx3`` and ``INVx1``,   um: beside the configuration block
                3 of ``AND5``, 3 of ``AND2x4``/``AND3x2``/      and the east pin field
                ``AND4x2``, 1 ``OR2x2``: 178
dargaville      42 ``AO22x1``, 33 ``XOR2x1``, 13 ``AND4x1``,    x 131 to 142 um, y 467 to 483 um: the
                9 ``AND2x2``, 7 ``AND3x1``, 5 ``INVx1``,        register file at the north end of the
                4 each of ``BUFx4`` and ``INVx3``, 2 each of    east region
                ``NOR2x1``, ``MAJx2`` and ``AND2x4``, 4 of
                ``AND5``/``AND4x2``/``AND3x2``: 127
==============  ==============================================  =====================================

The partition's repair also swapped 35 cells to a lower threshold, which a
metal-only change cannot do. Its setup slack before those swaps was not
measured apart, so how many larger spares would have stood in for them is
not known. A spare set for a change of this kind would hold the kinds above,
about 180 cells in the partition's east half beside the configuration block
and 130 at the north end of the top's east region, with some of larger
drive.
