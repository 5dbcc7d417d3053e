==========================================
dargaville routes, runs 15 to 24
==========================================

These runs take the top from sign-off run 4 to the layout of sign-off run 6,
through sign-off run 5.
All of them use the partition of its run 5 (114.48 um, signed off, its
layout unchanged) and rebuild the top with ``make top-final
PIPE_STAGE=routed``. Figures are the flow's, setup at the slow corner and
925.9 ps, hold at the fast corner.

1 The change: a second stage of the configuration bus
=====================================================

Sign-off run 4 missed setup by 19.0 ps on ``config_addr`` of ``u_pipe3``,
whose held word left the register file at the north end and had to cross
the partition column and meet the partition's decode in one cycle
(``dargaville-signoff-2.rst``). The register file now has a second stage of
the bus, ``g_partition[p].near_*``, gated by the first stage's request, and
the floorplan fences it beside its partition with the destination's queues
and shard. A register access takes 3 ``clk`` cycles instead of 2.

2 Runs
======

==== ============================================== ========== ========== ============ ======== ======
Run  Change                                          Placed     Tree       Routed       Hold     Cells
==== ============================================== ========== ========== ============ ======== ======
15   second stage fenced                             -26.8      n/a        -319.6, 60   +3.9     32,452
16   inverters behind the stage join its region      +60.2      +40.8      -41.4, 9     +5.8     30,040
17   unnamed cells follow the cells that they drive  +53.1      +34.5      +25.8        -4.0, 6  31,522
18   ECO stage, hold margin 6 ps                     as 17      as 17      +25.7        +6.6     33,156
19   ECO stage, hold margin 3 ps                     as 17      as 17      +25.7        +3.3     32,560
20   kit delay cells in the tree's hold repair       as 17      +34.5      +9.0         +5.9     30,167
21   ECO repairs only the endpoints that miss hold   as 17      as 17      +25.8        +3.1     31,525
22   abstract with pin metal joined to the pins      +74.7      +35.9      +27.6        +6.3     29,926
23   V1 to V6 closed over the partitions             as 22      as 22      +26.4        +6.2     29,459
24   V1 to V5 closed over the partitions             as 22      as 22      +25.3        +6.0     30,025
==== ============================================== ========== ========== ============ ======== ======

Routed setup is given with the failing endpoints where it misses.

- Run 15. The second stage's flops sat beside ``u_pipe3``, but their output
  inverters (the scan flop has only QN) matched the control region's
  ``u_registers.*`` and stayed at the north end, so ``near_valid`` crossed
  the column twice:

  .. code-block:: text

     u_registers.g_partition[3].near_valid$_SDFF_PP0_/QN   572.5
     u_registers._2336_/Y (INVx8)                          791.0
     u_pipe3/config_valid                                 1268.1   slack -319.6

  A cell whose every input comes from one region's cells now joins that
  region before the control region is filled (469 cells).
- Run 16. Setup fell from +40.8 ps after the tree to -144.1 ps at global
  route, on paths from ``u_pipe3/record_out_valid`` into destination 3's
  queues. The record decode of pipe 3 for destination 3 (an inverter and an
  OR4) had joined destination 0 by a vote over all its connections, and sat
  240 um north of its queue. Unnamed cells now join the region of the cells
  that they drive, and vote over their inputs only when they drive no
  region's cell.
- Run 17. Met setup at every stage (+2.5 ps at global route, +25.8 ps
  routed), and missed hold by 4.0 ps at 6 scan links between clock leaves
  after detailed routing. A new stage, ``eco``, now reads the routed
  database with its extracted wires, repairs setup and hold, legalizes and
  routes again only the nets of new, resized or moved cells.
- Runs 18 and 19. With a hold margin of 6 or 3 ps the repair also padded
  every endpoint that met hold narrowly (971 endpoints; 1,634 and 1,038
  cells). The ECO now repairs only endpoints below 0 ps.
- Run 20. Letting the tree's and global route's hold repair use the kit's
  delay cells saved 2,200 cells but cost 17 ps of routed setup (B0: -28.0 ps
  at 13 endpoints instead of -11.2 ps at 3). It was not kept.
- Run 21. The ECO added 3 delay cells and rerouted 218 nets: +25.8 ps, hold
  +3.1 ps.
- Run 22. The partition's abstract (section 3) changed the top's placement.
  Setup +27.6 ps, hold +6.3 ps, no ECO edit needed; at 888.9 ps (B0), -9.4 ps
  at 2 endpoints. Global routing left 19 edges over their adjusted capacity
  with free tracks, and detailed routing 0 markers.

3 The partition's abstract
==========================

The exact-shape abstract (35 MB) gave the top about 800,000 obstruction
shapes a partition on M1 to M3. One strip of the sign-off routing check's
DRC pass on the run 13 layout did not finish in 38 minutes on one thread.
``flow/pipe/simplify_abstract.py`` now replaces the obstructions on M1 to M3
that lie wholly inside the outline less 1 um by one rectangle a layer; the
abstract is 2.7 MB and the same strip took 3 minutes 36 seconds. That strip
then showed 2,072 end-of-line keep-out markers on M4 where top wires end on
the west pins: the abstract repeated each pin's own shape and the wire
leaving it as obstructions. Obstructions inside a pin shape are now dropped
(239) and those that meet one join that pin (645 pins). On the run 22 layout
the check's first strip found 15 markers and no keep-out at a pin.

4 Sign-off run 5 and runs 23 and 24
===================================

Sign-off run 5 (whole, recorded) judged run 22. Slack and routing passed:
setup +27.6 ps at ``u_pipe3/pipe_valid``, hold +6.1 ps, and the routing
check finished in 18 minutes with no marker left after its second tile
size; both still failed only because their rows stood in
``signoff/pending``. Two checks failed on their own:

.. code-block:: text

   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (11.70, 241.64) ...
   fail rule/V5.S.1-2-3: 61 of 'Min. spacing between V5 : 33nm' at (126.08, 415.31) ...
   fail telemetry_pipe: build/signoff/telemetry_pipe/report.json says PASS, but changed since: rtl/register_file.sv

With the pins' own wires in the abstract, the top's router had dropped 581
vias onto them within the 200 nm edge bands that ``flow/top/route.tcl``
leaves open on M4 to M6; the abstract shows the partition's metal but not
its vias, so those top vias stood too close to the partition's own. Run 23
blocked the cut layers V1 to V6 over the whole outline, and the router then
counted 50,736 cut shorts between the V6 blockage and the grid's vias onto
the partition's M6 supply pins. Run 24 blocks V1 to V5 only: no top via
below V6 lies inside an outline (79 V6 vias onto the east M6 pins remain,
and the partition has no via above M6), and detailed routing left 0
markers. The level check needs a partition run newer than the RTL change,
so the partition's whole run was repeated on its unchanged layout.

5 Sign-off run 6
================

Partition sign-off run 6 judged the partition's unchanged layout of its
run 5 after the RTL change (the top's level check asks for a partition run
newer than the RTL), with SIGNOFF PASS and the figures of run 5: setup
+49.7 ps, hold +8.3 ps. Top sign-off run 6 (whole, recorded) judged route
run 24:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 228 s
   PASS  routing      6 of 6 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=14683 die_area_um2=76508 core_area_um2=76508 cell_area_um2=4527.4
            wire_length_um=3.5848e+05 power_mw=113.22 period_ns=0.9259 setup_slack_ns=0.027643
            hold_slack_ns=0.005722 timed_endpoints=32111 exceptions=16 excepted_endpoints=324
   SIGNOFF PASS dargaville: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path is ``pipe3_valid`` into ``u_pipe3`` (+27.6 ps at SS).
Its port buffer and wire take 49.6 ps, where the partition's input budget
of 470 ps leaves the top 30 ps beyond the 440 ps port budget; the path
meets timing on the partition's own margin at ``pipe_valid`` (+90.9 ps in
its run 6), and the budget split stays a weakness to revisit. The worst
hold is a scan link between two entries of one crossbar queue
(+5.7 ps at FF). IR drop is 1.63% on VDD and 1.70% on VSS (limit 2.0%),
clock slew at the registers 27.1 ps at TT, and the DRC deck's sampled
windows and LVS are clean. At 888.9 ps (B0) the flow counts 9 failing
endpoints, worst -11.7 ps, on 64 cells (``make top-b0``).
