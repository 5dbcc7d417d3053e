.. ==========================================================================
.. release-10.rst
.. Release run 10: E0's partition refused by the floorplan check
.. ==========================================================================

==============
Release run 10
==============

Release run 10 started the four parts of ``make signoff`` from clean
checkouts of commit 9396a01 side by side at 03:19:30 on 2026-12-28, each
with ``build/`` a link to a new, empty folder and ``SIGNOFF_RECORD=1``. It
was the first layout of E0 with the metric bank's mended forced idle slots
(``eco/e0/rtl.patch``, specification, section 21.7). The E0 part ran with
``PIPE_SIGNOFF_CORES=5 TOP_SIGNOFF_CORES=5``, the others with 3. The E0
testbench of that commit listed ``+test=forced_slots`` before the test
existed in E0's testbench patch, so the E0 benches were known to fail.

1 Failure
=========

The E0 partition's floorplan check refused its placed layout:

.. code-block:: text

   PASS  scan chains                lengths [1145, 1146, 1146, 1146], 0 flops on no chain
   FAIL  scan enable tree           4583 of 4583 flops, 312 nets, widest fanout 25
   16 passed, 1 failed

Two ``scan_en`` buffer nets drove 25 loads against the placement's bound of
24. Each held 24 scan flops from the placement's fanout repair and one
spare flop (``spare_grid28_flop_clk`` and ``spare_grid29_flop_clk``), which
the spare insertion joins to the scan enable net of the nearest flop
without looking at its load. Release run 9's E0 partition had met the
bound only because no spare's nearest flop sat on a full net.

The part went on as ``make signoff`` does. The partition's sign-off failed
its bench, coverage, mutant and gate-level items on the missing test and
passed every other check (setup +25.1 ps, hold +8.3 ps at 833.3 ps, DRC and
LVS clean). The other three parts, whose RTL and settings are those of
release run 9, and the E0 part's top sign-off were stopped by hand once the
fix was known, since it changes the content of the D0 spare script and so
reruns D0's stages in every part that lays D0 out. Nothing of the run is a
result.

2 Fix
=====

A spare flop now takes the scan enable net of the nearest flop whose net is
still below the bound, where the revision sets ``spare_scan_fanout`` (both
E0 levels set 24, D0 sets nothing and keeps its nets). The E0 partition then
passed its floorplan check, 17 of 17 rules with a widest fanout of 24, and
D0's partition rebuilt byte-equal to this run's. The test landed in the same
series of commits, and release run 11 started from commit 5be6c83
(``release-11.rst``).
