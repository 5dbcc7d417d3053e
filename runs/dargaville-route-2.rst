==========================================
dargaville detailed route, runs 4 and 5
==========================================

Both runs start from the floorplan with every top pin on its track and take
the routed partition's abstract and timing views (``make top-final
PIPE_STAGE=routed``), with 6 router threads.

1 Run 4: straps at the partition edge
=====================================

Run 4 ended after six rounds with 111 violations that no longer fell
(DRT-9910). Every marker lay within 3 um of the partitions' east edge, and 60
of them named VDD:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:_0826_ net:VDD
     bbox = (121.9070, 422.2240) - (121.9280, 422.2410) on Layer M6

The top's M5 and M6 straps were cut at the partitions' outline, so an M6 strap
ended on the partition's M6 pin field and M5 straps stood beside it. The
straps now stop 1.5 um short of each partition.

2 Run 5: result
===============

Run 5 fell to 5 violations in the first round and kept them through 28 rounds
and a rip-up of the nets involved, in three places:

- four M4 spacing markers, one in each partition, at the west pin
  ``pipe_data[443]`` (y = 97.27 um in the partition). The routed partition's
  abstract has an M4 obstruction from x = 0 to 0.084 um over y = 54.4 to
  110.1 um, across its own west pins, and the top's wire into the pin meets
  it.
- one M5 short between two top nets at the east edge of ``u_pipe2``, beside
  the configuration pins, which alternate between M4 and M6 at 64 to 96 nm.

Both need a change of the partition's abstract or pins, so they stay open.
The table gives the figures of the routed and filled top, extracted with the
platform's rules, against the last global route.

=========================================  ============  ============
Figure                                     Global route  Final
=========================================  ============  ============
Worst setup slack at 925.9 ps (SS)         +22.6 ps      +40.8 ps
Worst setup slack at 888.9 ps (SS)         -14.4 ps      +3.8 ps
Endpoints failing at 888.9 ps              2             0
Worst hold slack, FF                       +3.9 ps       +3.9 ps
Worst hold slack, SS                       +18.7 ps      +16.8 ps
Router violations                          \-            5
Cells (no fill, taps)                      28,394        28,394
SLVT share                                 9.2%          9.2%
clk insertion at port registers, SS        \-            457 to 493 ps
Port register offset from the mean, SS     \-            25.2 ps
Largest register clock slew, SS            \-            57.6 ps
=========================================  ============  ============

3 Not checked here
==================

Timing above is the flow's own extraction. Sign-off's figures are in the run
table.
