.. ==========================================================================
.. telemetry_pipe_d0-hold-repair.rst
.. D0 partition: the hold repair on the routed wires
.. ==========================================================================

========================================
telemetry_pipe_d0, routed hold repair
========================================

The D0 partition repairs hold once more on its routed wires
(``flow/pipe/eco.tcl`` with ``PIPE_ECO_HOLD_MARGIN`` = 10 ps), after the
repair on global routes had left twelve endpoints under the flow's 10 ps
margin. In release run 5 at commit 3fb2fb3 (partition trial 11 of
``telemetry_pipe_d0-trials``) that stage added 420 delay cells, and the
flow's hold rose from +3.1 to +12.5 ps at the fast corner and from +4.2 to
+33.3 ps at the slow corner. The figures below are read from that run's
``routed.odb`` with ``routed.spef`` (before) and ``eco.odb`` with
``eco.spef`` (after), timed in a scratch session with the flow's corners,
the functional constraints and propagated clocks, as the stage times them.

1 Cause
=======

Only 11 of the 420 cells serve the twelve endpoints under the margin. The
other 409 pad 412 endpoints that already met the 10 ps margin at the fast
corner, by +10.0 to +17.5 ps (five of them by +25 to +33.5 ps). The
router's hold repair keeps some slack in hand at endpoints that meet its
margin narrowly, and the routed stage calls it without the option that
confines it to endpoints that miss, which the B0 and C1 ECO rounds pass
(``eco_hold_options``, tools notes). Every touched endpoint took exactly one
``HB1xp67``, and one cell sits before a net that reaches nine SRAM address
pins, so the count is one cell per padded endpoint, not chains or a loop
that overshoots. The stage's log gives the first and the last pass:

.. code-block:: text

   [INFO RSZ-0046] Found 12 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.097 |   0.000 | u_extractor.flagged_word\[467\]$_DFF_P_/SI
       final |       1 |     420 |            0 |    +0.4% |  12.457 |   0.000 | u_bank.control_row\[1\]\[2\]$_SDFF_PP0_/SI
   [INFO RSZ-0132] Resized 1 instances.
   [INFO RSZ-0032] Inserted 420 hold buffers.

The same repair, run again in a scratch session on the released
``routed.odb`` with the same options, adds the same 420 cells and the same
resize. It runs eleven passes, and from the third on every endpoint meets
the margin while the count still rises from 209 to 420 cells. With the ECO
rounds' hold option added it adds 12 cells and the
same resize, and reads +10.1 ps at the fast corner, +31.1 ps at the slow
corner and +23.7 ps of setup. With the wire estimates taken from the
kit's extraction rules, as the clock tree and route stages take them, it
still adds 420, so the estimates are not the cause.

The twelve endpoints under the margin are the first flop of scan chain 3,
behind ``scan_in[3]`` and its port buffer, and eleven registers of the
second pipe beat, each behind its port buffer and one hold cell of the
global-route stage. Their routed wires came out shorter than global
routing planned them. Only the scan link missed at the slow corner.

.. code-block:: text

   routed, fast corner
   u_extractor.flagged_word[467]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  131.92  135.02    3.10 (MET)
   u_extractor.beat1_data[461]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  137.78  146.11    8.33 (MET)
   u_extractor.beat1_data[315]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  135.24  143.70    8.46 (MET)

The scan link was mended by sizing its port buffer ``input2573`` from
``BUFx2`` to the delay cell ``HB1xp67`` (17.4 to 45.7 ps at the fast
corner), which added no cell. The slow corner's rise to +33.3 ps follows
from that link alone: the next endpoints stood at +31.1 ps
(``u_bank.forward_entry[0]``, padded) and +32.2 ps, and the worst after
the stage, ``u_config.g_counter[2].count[13]/SI`` at +33.3 ps, was not
touched.

2 Endpoints under the margin
============================

The table gives the twelve endpoints, the cells that each took and its hold
slack on the routed wires before and after the stage.

==========================================  ===================  ==========  ==========
Endpoint                                    Cells taken          Hold, fast  Hold, slow
                                                                 (ps)        (ps)
==========================================  ===================  ==========  ==========
``u_extractor.flagged_word[467]/SI``        port buffer resized  3.1, 33.9   4.2, 67.8
``u_extractor.beat1_data[461]/D``           1                    8.3, 21.1   40.7, 68.9
``u_extractor.beat1_data[315]/D``           1                    8.5, 19.8   36.8, 62.7
``u_extractor.beat1_data[322]/D``           1                    9.3, 21.4   38.7, 66.0
``u_extractor.beat1_data[298]/D``           1                    9.3, 21.3   37.2, 64.4
``u_extractor.beat1_data[272]/D``           1                    9.3, 20.2   39.0, 63.6
``u_extractor.beat1_data[247]/D``           1                    9.4, 22.2   35.1, 63.4
``u_extractor.beat1_data[329]/D``           1                    9.6, 20.8   38.8, 64.0
``u_extractor.beat1_data[334]/D``           1                    9.7, 21.6   40.1, 67.0
``u_extractor.beat1_data[246]/D``           1                    9.7, 22.5   35.6, 64.0
``u_extractor.beat1_data[319]/D``           1                    9.8, 24.1   41.4, 72.6
``u_extractor.beat1_data[337]/D``           1                    9.8, 21.8   41.0, 67.6
==========================================  ===================  ==========  ==========

3 Padded endpoints
==================

The table gives the endpoints that met the margin and were padded, by
group, with the range of their fast-corner hold slack before and after.

==========================================  =========  =====  ===============  ===============
Group                                       Endpoints  Cells  Before (ps)      After (ps)
==========================================  =========  =====  ===============  ===============
Second pipe beat (``beat1_data``)           196        196    +10.0 to +15.8   +20.6 to +30.8
First pipe beat (``beat0_data``)            58         58     +13.1 to +17.5   +24.7 to +30.7
Hop fields (``hop_util``, ``hop_occ``,      127        127    +10.7 to +15.9   +24.5 to +28.8
``hop_lat``)
Bank, reducer, configuration, other pipe    31         28     +11.2 to +33.5   +24.4 to +40.5
captures and ten scan links
==========================================  =========  =====  ===============  ===============

The 265 cells on the pipe beats stand in the west band at x = 1.2 to 18.6
um, 165 of them right behind a port buffer and 97 behind a hold cell of the
global-route stage. The 127 on the hop fields stand at x = 42 to 56 um,
each behind the last gate of a hop lane's field select. Every padded
endpoint kept at least +34.6 ps of setup, and the partition's worst setup
stayed at +23.7 ps.

4 The next all-layer spin
=========================

The routed hold stage should repair only the endpoints that miss its
margin, by passing the ECO rounds' hold option to its repair as the B0 and
C1 rounds do. On the D0 database that is 12 cells and one resize in place
of 420 cells, at +10.1 ps of flow hold at the fast corner. The padding of
the pipe beats also raises the partition's own hold slack behind its pipe
pins, which lowers the hold that its timing views ask at those pins, and the
D0 top put no hold cell on a pipe input path. Without the padding the top's
pipe pins can need cells again, so the spin checks that count (cell census)
along with the partition's sign-off hold.

5 Not checked here
==================

The repairs with the ECO option and with the extraction-rule estimates were
run in a scratch session on the released database and not legalized,
routed, extracted or signed off. Their figures are the repair's own
estimate. Sign-off read the released stage at +9.8 ps of hold, 2.7 ps below
the flow, and how it reads a stage of 12 cells is not known. The top was
not laid out again on such a partition.
