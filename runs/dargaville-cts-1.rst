==========================================
dargaville clock tree, runs 1 and 2
==========================================

The first tree of the top was built from the placed database on the
placeholder partition views, with the score SRAMs' clock pins lifted before
the tree and hung on the nearest leaf net afterwards (``make top-cts``).

1 Cause
=======

Two faults showed in the first run.

The nearest leaf net of two SRAMs belonged to a crossbar clock gate and that
of a third to the shard's own gate, so three SRAMs would have been clocked
through gates that the RTL does not put in front of them. The leaf search now
keeps only leaves whose tree goes back to the net that the SRAM was on
(``clk``). With the SRAMs on shared leaves, the leaf's slew rose to 115 ps at
37 flops of the shards and the reset pipeline, against the 60 ps that
sign-off allows at the typical corner:

.. code-block:: text

   115.4 u_shard1.stage_valid$_SDFF_PP0_/CLK                clknet_leaf_51_clk
   111.7 u_shard2.clear_row[0]$_SDFFE_PP0P_/CLK             clknet_leaf_46_clk
   100.7 u_shard0.report_valid$_SDFF_PP0_/CLK               clknet_leaf_39_clk

Each SRAM now gets a buffer of its own beside its pins, driven from the input
net of the nearest leaf driver, so it is clocked at the depth of the flops
that it talks to and loads no leaf.

Hold repair stopped at its default cap of 20% new buffers with 3,414
endpoints still failing and the worst at -10.7 ps (RSZ-0508). Most endpoints
are scan inputs (``SI``) of the crossbar queues: a Q to SI link between flops
on different leaves is shorter than the 5% derates on a tree of about 370 ps.
The cap was raised to 50%.

2 Results
=========

The table compares the two runs, at the slow corner for setup and the fast
corner for hold, with estimated wires.

===============================================  =========  =========
Figure                                           Run 1      Run 2
===============================================  =========  =========
Setup slack at 925.9 ps                          +36.8 ps   +43.5 ps
Setup slack at 888.9 ps                          -0.2 ps    +6.5 ps
Hold slack, fast corner                          -10.7 ps   +5.7 ps
Hold endpoints failing                           147        0
Hold buffers                                     5,706      6,840
Largest clock slew at a register (slow corner)   115.4 ps   56.8 ps
Insertion delay at port registers, clk (slow)    375 ps     373 ps
Port register skew, clk (slow)                   36.5 ps    23.9 ps
===============================================  =========  =========

3 Open points
=============

The hold buffers (over a third of the top's cells) come from the scan links.
Stitching the chains by leaf after the tree would remove most of them and was
not tried. The partition's clock pin slew of 331 ps in these runs comes from
the placeholder view, whose clock pin carries the partition's whole
unbuffered clock load (274 fF); the routed partition's pin has 9.4 fF.
