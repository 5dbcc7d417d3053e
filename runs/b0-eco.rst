==========================================
B0 timing ECO, rounds of both levels
==========================================

B0 raises ``clk`` from 925.9 ps to 888.9 ps by timing ECO on the routed A0
databases, which RTL, netlist function, clock trees, macros, pins and the
power grid keep (specification, section 6 of the requirements' late change).
Each round is a script in ``eco/`` that reads the routed database with its
extracted wires, makes its edits, legalizes and routes only what changed, and
writes a new database, GDS and netlist. Its sign-off configuration
(``signoff/LEVEL_b0.toml``) holds the same limits, freezes logic, ports,
pins, outline and clock tree against the A0 database, and bounds the
changed cells at 3% of the level's cells.

The rounds ran in release run 1: round 1 of both levels at commit 355dc10,
and the top's round 2 at commit 5b88298 in the same build
(``runs/release-1.rst``). Release run 2 ran all three rounds in one
``make signoff`` of commit 353a875, with the same edits, files and figures
(``runs/release-2.rst``).

1 Rounds
========

The table gives every round. Slack is at 888.9 ps, setup at the slow corner
and hold at the fast corner. The start figures read the wires that sign-off
extracted (top) or that the flow extracted (partition), the others are the
sign-off run's own (s). Cells are counted against the level's placed
standard cells, 25,118 for the partition and 24,510 for the top. A Vt swap
counts as a resize.

==============  =====  =========  ======  ========  =====  =======  =====  =====  =====  ======  ======  ======  ====================================
Level           Round  WNS        TNS     Hold      Ends   Resized  Vt     Added  Moved  Share   SLVT    Equiv   Sign-off verdict and figures
==============  =====  =========  ======  ========  =====  =======  =====  =====  =====  ======  ======  ======  ====================================
telemetry_pipe  1      -6.6       -19.9   +7.9      4      118      119    121    33     1.43%   4.55%   pass    PASS (s): +17.7 setup, +9.0 hold
dargaville      1      -10.4      -37.0   +5.8      5      2        37     0      0      0.16%   9.69%   pass    FAIL (s): one short, +31.1 setup,
                                                                                                                 +5.7 hold
dargaville      2      +31.1 (s)  0       +5.7 (s)  0      0        0      0      0      0%      9.69%   pass    PASS (s): +31.1 setup, +5.7 hold
==============  =====  =========  ======  ========  =====  =======  =====  =====  =====  ======  ======  ======  ====================================

WNS, TNS, hold and failing endpoints (Ends) are those the round started
from; its sign-off run's figures follow the verdict. Share counts every
changed cell once against the level's cells. Sign-off's own count
(``eco_changed_cells_pct``, which counts a cell both resized and swapped in
Vt twice) gave 1.56% for the partition and 0.16% for the top, against its
goal of 3%. Equivalence is sign-off's ``equiv`` and ``rtl`` checks against
the frozen RTL.

2 Partition, round 1
====================

The routed A0 partition of release run 1 missed 888.9 ps at four
endpoints, by the flow's reading:

.. code-block:: text

   u_config.g_counter[2].count[31]$_SDFF_PP0_/D    -6.63
   u_config.g_counter[4].count[31]$_SDFF_PP0_/D    -6.60
   u_bank.s1_weight[4]$_DFF_P_/D                    -3.58
   u_bank.g_macro[2].u_sram.macro/wd_in[13]         -3.08

The round keeps 20 ps of setup in hand, the A0 repair's margin, so that each
of the four instances keeps slack in the top's flat timing. Threshold swaps
by slack come first, since they keep every wire. Sizing and buffering then
took the rest: 121 buffers added, 118 cells resized, 119 Vt swaps and 33
cells moved by legalization, 359 cells in all (1.43% by the round's own
count, 1.56% by sign-off's, which counts a resized cell once for its size
and once for its Vt). Hold was not touched. SLVT rose from 4.17% to 4.55%.
Sign-off run ``telemetry_pipe_b0`` gave SIGNOFF PASS with setup +17.7 ps and
hold +9.0 ps, and equivalence, RTL comparison, frozen items, DRC and LVS all
passed.

3 Top, round 1
==============

The round reads the wires that the A0 top's own sign-off run extracted. The
flow's extraction had read the top's long port paths up to 17 ps faster, and
a first trial of the round on the flow's wires left setup at -4.4 ps at
sign-off. On sign-off's wires the A0 top missed 888.9 ps at five endpoints
(worst -10.4 ps, total -37.0 ps), ``scan_in`` into ``u_pipe0`` and
``u_pipe1`` and ``scan_out`` in ``func`` mode among them. The round swapped
37 cells to a faster Vt and upsized 2, 39 cells (0.16%), and routed 9 nets
again.

Its sign-off run failed on two items with one cause. ``lvs`` found a short
between ``_0376_`` and ``_0913_``, and ``routing`` found the same net against
the partition:

.. code-block:: text

   fail shorts: 1 shorts: _0376_ to _0913_
   fail rules/Short/M6: 1 ...: _0913_ and inst:u_pipe1 at 126.076 312.528 um

The top's wires may enter a partition outline by the 200 nm left open at its
pin edges. The A0 top routed ``_0913_`` with an M6 jog there, clear of the A0
partition. The partition's round 1 routed its ``record_out_dest[3]`` net
again, up to an M6 wire that ends 3 nm inside that jog, and round 1 of the
top kept the A0 top's wires. Setup (+31.1 ps), hold (+5.7 ps), DRC,
equivalence, frozen items and the 3% goal passed.

4 Top, round 2
==============

``eco/partition_overlaps.py`` lists the top nets whose wires overlap, or come
within the layer's minimum spacing of, the B0 partition's obstructions or
another net's pins. On round 1 it lists ``_0913_`` alone, and on the A0 top
with the A0 partition it lists none. Round 2 (``eco/dargaville_b0_2.tcl``)
blocks each listed partition shape for the top's router, 40 nm wider on every
side, takes the net's wires off and routes it again, then lifts the block.
No cell changes. On round 1 of release run 1 it routed ``_0913_`` again,
14 nets in all differ from the A0 top, and the script then lists no net.
The top's B0 sign-off gave SIGNOFF PASS (30 passed) with setup +31.1 ps,
hold +5.7 ps, IR drop 1.73% and power 115.7 mW, and 39 cells changed
(0.16%). The B0 checks on round 2 pass but for the partition's utilization:
flat timing at 888.9 ps +14.5 ps setup and +2.1 ps hold, and the netlist
workload 1 record a cycle, no drops and 17 cycles of latency on both levels'
B0 netlists.

5 Shift mode and equivalence
============================

B0 keeps A0's mode constraints. In ``shift`` mode the top's SDC bounds every
crossing between ``clk`` and ``pclk``, and each reset pin to its
synchronizer, by 925.9 ps, A0's functional period, whatever period the
functional mode runs at. At B0 the shift-mode bound is therefore 37.0 ps
looser than the functional one, which bounds them by 888.9 ps. Sign-off
reports ``max_delays_ns`` of ``dargaville_b0`` as 1.8148 ns, the two bounds
0.8889 and 0.9259 ns together, where A0 reports 0.9259 ns. C0 takes its shift-mode bound from its own functional period
(specification, section 17.6).

Sign-off's ``equiv`` and ``rtl`` checks passed at both B0 levels, but the
partition's RTL comparison left 267 of its 14,091 compare points (75
registers' next states and 192 SRAM write-data bits) to 64 random runs of
20,000 cycles rather than a proof. A0 left 268. The top proved all of its
points at both revisions. The equivalence checker then proved the final
netlists of both B0 levels equal to the frozen RTL with every compare point
proved (``equivalence-final-1``), and ``make signoff`` now runs that proof
on every final netlist.
