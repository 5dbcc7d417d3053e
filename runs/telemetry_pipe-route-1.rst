==================================================
telemetry_pipe detailed route, runs 1 and 2
==================================================

Global routing of the partition on M2 to M6, with 25% of each layer held
back, left no overflow after four extra rounds, and the repair on global
routes kept setup at +34.5 ps and hold at +6.5 ps. The tightest area is the
byte aligner under the west pin field:

.. code-block:: text

   Total          1263637        311127           24.62%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (14.8, 52.4) (17.1, 54.7) um: 105% of what detailed routing
                   can fill; 0.5% of the die is above 100%.

1 Cause
=======

Detailed routing (run 1) stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank.g_macro\[0\].u_sram.macro/rd_out[0]
   (fakeram_256x64). 556 pins have none ...

Every SRAM pin lies on M4, 24 nm tall, and needs an M4 track through its
middle. The pins sit on multiples of 0.048 um from the macro's origin, and
the M4 tracks start at 0.012 um, so a macro is on the tracks only where its
origin is a multiple of 0.048 um. The floorplan puts the macros flush with
the core edges at y = 1.080 and 67.080 um, exactly half a pitch off.

2 Fix
=====

The clock tree stage now moves each SRAM by 0.024 um towards the core's
middle before anything else, and rebuilds the supply grid so that the macro
grid's vias land on the moved supply pins. Run 2 routed clean in five
iterations (2,979, 702, 115, 19, 8, then 0 violations).

The proper place for this is the floorplan, which should put the macro
origins on the 0.048 um M4 grid (1.104 and 67.056 um), so that the tree stage
finds nothing to move.

3 Results
=========

The table gives the partition at each stage of run 2, at the A0 period.

=============================  ============  ============  ============
Figure                         Global route  Repaired      Routed
=============================  ============  ============  ============
Overflow                       0             0             n/a
Setup slack, slow corner       +22.5 ps      +34.5 ps      +38.9 ps
Hold slack, fast corner        +1.2 ps       +6.5 ps       +6.1 ps
Router violations              n/a           n/a           0
Antenna violations             n/a           n/a           0
Utilization                    58.1%         58.5%         58.5%
=============================  ============  ============  ============
