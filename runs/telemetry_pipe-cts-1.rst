===============================================
telemetry_pipe clock tree, runs 1 to 3
===============================================

The partition's tree was built from the placed database (``make pipe-cts``)
with a BUFx12 tree under a BUFx16f root, clock wires estimated on M5, a skew
bound of 30 ps and the four bank SRAMs lifted off the clock net before the
tree. Timing repair follows with the slow and fast corners loaded and the
port budgets read again against the built tree.

1 Cause
=======

In run 1 the SRAMs were hung on the leaf net whose buffer lay nearest their
clock pins. Two of those leaves were behind clock gates of the reducer and
the bank, so two SRAMs would have been stopped with those gates. The leaf
search now starts at the ``clk`` port and follows buffers only. The run also
read the SRAM's own clock pin as a port register, 48 ps after the mean, which
failed the port check that the script makes:

.. code-block:: text

   port registers, slow: mean 198.0 ps, earliest 191.3 (u_extractor.beat1_data[278]$_DFF_P_/CLK),
                         latest 246.2 (u_bank.g_macro[0].u_sram.macro/clk)

Macros are no longer counted as port registers, as in sign-off.

Setup repair reached 43 ps at the A0 period, and the hold repair after it
took that back to 8.5 ps. A second setup pass after hold repair (run 3)
restores the margin without new hold misses.

Hold repair adds about 3,000 buffers (11% of the cells). Of the 2,146
endpoints that missed hold after the tree, 1,026 are the beat capture
registers behind the ``pipe_data`` inputs, whose minimum input delay is 0 at
the mean clock arrival, so only the port buffer and wire separate them from
a hold miss. The SRAM data and address pins account for 187 more.

2 Results
=========

The table compares the runs at the slow corner for setup and the fast corner
for hold, on wires estimated from the placement.

============================================  =========  =========  =========
Figure                                        Run 1      Run 2      Run 3
============================================  =========  =========  =========
Setup slack at 925.9 ps, tree only            -38.2 ps   -38.2 ps   -38.2 ps
Setup slack at 925.9 ps, repaired             +9.2 ps    +8.5 ps    +48.2 ps
Hold slack, fast corner, tree only            -41.1 ps   -42.7 ps   -42.7 ps
Hold slack, fast corner, repaired             +6.1 ps    +6.4 ps    +6.4 ps
Hold buffers                                  2,988      3,242      not kept
Insertion delay at port registers (slow)      198 ps     199 ps     199 ps
Port register offset from the mean (slow)     48.2 ps    18.7 ps    18.7 ps
Cells                                         26,389     26,740     26,714
============================================  =========  =========  =========

Run 3's log was overwritten by the next run, so its buffer count was not
kept.

3 Open points
=============

The hold buffers on the pipe inputs come from the port budget, whose minimum
delay of 0 the limits fix. They cost area, not timing.
