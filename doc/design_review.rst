..
   ===========================================================================
   design_review.rst
   Design review findings and their coverage
   ===========================================================================

==============================
Dargaville-INT Design Review
==============================

1 Review of the plan
====================

The plan was reviewed before design work by working concrete cases through
it. Each finding below was shown with a failing case and fixed in the plan
before the specification was written. Bench runs are named by their
``+test=NAME`` argument to the top-level testbench, and model cases by their
name in the reference model's case set. Sections cited are those of the
Dargaville-INT Specification.

===  ====================================================  ========  ==================================================  ========================================================
No.  Failing case                                          Severity  Fix                                                 Covered by
===  ====================================================  ========  ==================================================  ========================================================
1    A sweep slot reserved one time in 64 cut a bank       high      The sweep works in a macro that the update does     ``+test=rate`` (two banks at exactly 0.5 updates per
     below 0.5 updates per cycle, so two pipes into one              not use, on the same edges. Only an age-out notice  cycle while four paths go stale, zero drops),
     bank dropped 1.6% of records at any queue depth.                takes a score slot.                                 ``+test=workload`` and the bank pipeline protocol model
2    A starved sweep took 131,072 cycles a pass, four      high      Bounded sweep pass and a stated time unit. Age      ``+test=rate`` (each age-out within 8,192 cycles at full
     wraps of the stored time, so an idle entry aliased              limit plus the worst pass stays below half the      load) and ``+test=expiry`` (one hot macro)
     to a young age and was never aged out.                          wrap (section 7.8).
3    Records from two pipes out of time order (0x1000      medium    A difference of half the wrap or more counts as 0   ``+test=fields`` (reversed times on two pipes) and model
     then 0x0FFE) gave an elapsed time of 0x7FFE and                 and the stored time is kept.                        case ``out_of_order``
     stepped the stored time back.
4    A bitmap without utilization and occupancy, or hop    medium    A 3-bit field mask in the record. Absent fields     ``+test=fields`` (every field mask), ``+test=malformed``
     count 0, fed zeros into the averages and made an                keep their average. Hop count 0 is malformed.       (every malformed kind, hop count 0 included) and model
     unmeasured path the best.                                                                                           cases ``mask_all``, ``mask_values``, ``mask_keep_old``
                                                                                                                         and ``malformed``
5    A core reset during an APB write: the core performed  medium    The core half accepts a request only after seeing   ``+test=transfer_resets`` (core, APB and both resets in
     the write twice and the APB side returned                       it low since its reset. The APB half ends open      each of 9 cycles of a transfer), ``+test=resets`` and
     ``pslverr`` for a write that took effect.                       transfers on the synchronized core reset. Each      the bridge protocol model
                                                                     reset lasts at least 8 ``pclk`` cycles.
6    Score 0 stood for both an invalid path and the worst  low       Valid scores are clamped to 1 to 255, and 0 means   ``+test=fields`` (a score computing to 0 reports 1) and
     valid one, so a destination whose only valid path               not valid.                                          model case ``score_zero``
     scored 0 reported no path.
7    Saturating counters filled in 7.6 s with no clear,    low       Counters wrap and a write loads them. Drop          Four drops in one cycle cannot occur within the pipe
     and a drop counter that added 1 missed simultaneous             counters add up to 4 in one cycle.                  rate, because each pipe sends at most one stack every
     drops.                                                                                                              four cycles and each bank pops a record every two, so at
                                                                                                                         most two queues of one destination are full when four
                                                                                                                         records arrive together. ``+test=registers`` checks two
                                                                                                                         drops in one cycle from four aligned pipes and the wrap
                                                                                                                         from values written near 2^32. No run in this repository
                                                                                                                         adds four drops in one cycle.
8    Malformed and discarded stacks and age-outs had no    medium    Partition counters are read over the configuration  ``+test=registers`` (every counter after a known
     path to the registers.                                          bus, and an age-out reaches the shard as score 0.   sequence with an age-out, a queue overflow and discards
                                                                                                                         during the clear)
9    The record was counted as 75 bits with its valid,     low       78 bits and a valid, the field mask included. Pin   Port count of the synthesized partition
     but its fields add to 75 without it.                            and channel counts updated.
10   Bank stage 1 after the SRAM read took 644 to 714 ps   high      The read data is registered first and the weight    ``+test=latency`` and the partition's placement report
     in LVT against 606 ps available at A0.                          index comes from parallel compares. The crossbar    (slack at both periods and the worst path of each stage,
                                                                     flight is one cycle.                                slow corner)
11   Score weights as 8-bit multipliers took about 1,100   high      Score weights are powers of two, as shifts and      The partition's placement report (score stage)
     ps in LVT.                                                      adds in one cycle.
12   Closing A0 at its period puts bank and score paths    high      RTL depth meets the B0 period in LVT at placement.  The placement reports of both levels (slack at both
     into SLVT, and a 3% ECO can then fix only 150 to 190            A0 repairs with a margin and keeps SLVT below 20%.  periods, endpoints failing at 888.9 ps, Vt share)
     paths.
13   A three-level compare-and-select tree for the         medium    A flat comparison of all 28 pairs.                  Model case ``shard_ties`` and the top's placement report
     shard's best path took 735 ps after the SRAM, even                                                                  (shard after the SRAM)
     in SLVT.
===  ====================================================  ========  ==================================================  ========================================================

The review also found these sound: the bank's read, forward and write slots
two cycles apart, the shard's two-cycle loop, routing on ``dest[8:7]``, the
average's range with weights below one, the malformed-stack rules, the
256-cycle clear, the partition area at 54% utilization, the west pin pitch, the
channel heights, the port budgets and the IR-drop split.

2 Second review
===============

The rules of the bank's sweep and of the first update of an entry were
reviewed again before the specification was written. The four cases below
were worked through the plan. Each held for the plan, so the plan as written
allowed the fault, and each is now settled in the specification.

===  ========================================================  ====  ====================================================  ================================================
No.  Case                                                      Held  Fix in the specification                              Covered by
===  ========================================================  ====  ====================================================  ================================================
1    An age-out notice can overwrite the score of a newer      yes   The update wins. An update read one slot behind the   ``+test=forwarding`` (updates racing the sweep
     update, so a live path is reported as not valid. The            sweep cancels the sweep's write and notice, and an    in an idle and a loaded bank) and the bank
     sweep reads a stale entry, a new record for that entry          update cancels a pending notice (sections 7.6 and     pipeline protocol model
     is read one slot later, and the notice would follow the         7.7).
     fresh score.
2    A run of stale entries blocks every update to a bank      yes   A notice goes out only in a score slot whose update   ``+test=expiry`` (mass expiry of 512 entries
     when each notice goes ahead of queued updates. 512 stale        slot was idle, and forces one idle slot only after    under load, latency while 512 entries expire)
     entries stop updates for about 1,024 cycles and drop            ``NOTICE_WAIT`` slots. The sweep holds while a        and ``+test=latency``
     about 240 records, and a single notice in a lone                notice is pending (sections 7.6 and 7.7).
     record's slot breaks the bound of 18 cycles.
3    Traffic to one macro stops the sweep for the whole bank,  yes   One sweep pointer per macro, a forced slot after      ``+test=expiry`` (one hot macro, and a busy
     and old times then wrap. Two pipes sending one                  ``SWEEP_WAIT`` skips, a worst pass derived from       macro swept only in forced slots),
     destination and path keep macro 0 busy in every slot,           these bounds, and a time clamp that runs even with    ``+test=rate`` and model case ``clamp``
     the single sweep pointer stalls, and an entry's next            age-out disabled (sections 7.6 and 7.8).
     record 20,000 ticks later is taken as an elapsed time of
     0. Clearing the sweep enable has the same effect.
4    The first record of a path that lacks a field creates a   yes   16'hFFFF means no sample yet and real samples         ``+test=fields`` (first samples without some
     valid average that was never measured. The missing              saturate at 16'hFFFE. The first present sample is     fields) and model case ``no_sample_first``
     utilization is taken as 0, or an expired average is             stored unchanged, and a missing field scores as its
     brought back after an age-out, and a later first real           worst value (sections 4.2, 7.4 and 7.5).
     sample is blended at a weight of 1/8.
===  ========================================================  ====  ====================================================  ================================================

3 Findings from layout
======================

Two findings of the layout work changed the plan's budgets. Each was shown
on the routed layouts and is listed below with its fix.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    The pipe input split gave the partition 470 ps, that is   medium    The partition's input delay on ``pipe_*`` is 545 ps,  Sign-off of both levels (``pipe_*`` budgets),
     the top's 440 ps and one port buffer. Each level counts             440 ps plus the measured port path, clock offset and  the flat timing check, and the record
     port delays from the mean clock arrival at its own                  top derate (section 12.2). The partition's SDC, its   ``telemetry_pipe-route-2``
     registers, and the partition's registers are clocked up             sign-off budget and the specification agree.
     to 35 ps before the top's mean, so ``pipe3_valid``
     arrived 46.8 ps after the time the partition was closed
     against and met only on the partition's own margin.
2    The partition outline was sized so that the routed        low       None: the outline is frozen. The miss is listed in    ``make check-targets`` and ``signoff/pending``
     partition would reach 54% with about 4,000 hold cells.              ``signoff/pending`` with its figure.
     Chains stitched in clock tree order need 13 on scan
     links, and the routed partition lands at 52.6%.
===  ========================================================  ========  ====================================================  ================================================

4 Review of the C0 derivative
=============================

The plan of the C0 die-shrink derivative (section 17 of the specification,
with the port-share table of section 12.2) was reviewed by working concrete
cases through it, on the requirements and the specification alone. An
earlier review of the same plan found the first four cases below, which were
fixed before the plan was written down. The review of the written plan ran
after the partition's first trial layout and before the top's trials, and
found the other eight. Runs are named by their records in ``runs/``.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    A square shrink to about 110 um narrows the east pin gap  high      The shrink is taken in width, and the core keeps its  Global route of both partition trials: the east
     between the SRAM pairs (2 x 42.0 um flush north and                 112.32 um height (section 17.2).                      gap at 37.0% and 38.2% of its capacity, no gcell
     south) from 28.32 to about 26.2 um, 8.6% more pins per                                                                    over 100% (``telemetry_pipe_c0-trials``)
     um, where A0 already ran one track over per edge. The
     west pitch falls to about 0.192 um.
2    The top places partitions on an 8.64 um step, so a        medium    The step is stated in the outline derivation, and a   The A0 against C0 table of die areas
     partition height from about 111 to 119.6 um keeps the               width cut narrows the top instead (section 17.2).     (``release-3``)
     120.96 um pitch, and a height cut saves the top little.
3    The top's shift-mode SDC sets the crossing bound to       medium    A0 and B0 stay as released. C0 has its own thin mode  Release run 3: A0 and B0 rebuild equal to
     925.9 ps unconditionally, so C0 could not set its own               SDCs and plan settings and shares every script; each  release run 2, and ``max_delays_ns`` of
     bound without editing a released A0 file.                           new script setting defaults to A0's value.            ``dargaville_c0`` comes from its own period
                                                                                                                               (``release-3``)
4    The specification's partition port-share table disagrees  medium    The table is rewritten from the SDC with A0, B0 and   Section 12.2 against the partition's SDC and its
     with the SDC in five of nine rows (``config_*`` 556                 C0 columns (section 12.2).                            sign-off budgets of each revision
     against 324 ps, ``record_in_*`` 370 against 417,
     ``record_out_*`` 648 against 602, ``record_in_ready``
     and ``score_*`` 556 against 463).
5    The C0 partition's die-area goal held the core width      high      The goal is the die, 111.24 by 114.48 um, at most     ``make pipe-c0-signoff``, goals
     times the die height (12,488 um2), so a partition built             12,735 um2.
     exactly to plan would fail its own sign-off.
6    The top region was sized from fence density (25.2 um) at  high      The width is derived from the SRAM-row cut, the SRAM  Top trials at 25.2 um (100 congested gcells at
     a cut through ``u_pipe1``. The binding rows are those of            and A0's 11.29 um strip: 28.0 um (section 17.4).      global route, +5.1 ps) and 28.0 um (18, +17.2
     the score SRAMs, which block M1 to M4: A0's strip of                                                                      ps) (``dargaville_c0-trials``)
     11.29 um beside each SRAM already used 216 of its 219 M3
     tracks, and 25.2 um cut it to 8.48 um.
7    The C0 settings did not build the planned top: the        medium    One width in the specification and the settings, the  ``make top-c0`` (outline and bump list from its
     region and control height, the bump list (written for               bump list written by ``make top-c0`` from the C0      plan) and the goals of ``make top-c0-signoff``
     the A0 die) and the top's die-area goal disagreed with              plan, and a die-area goal of 74,901 um2.
     the plan.
8    The project's floorplan check rejects a core that is not  medium    The check takes a measured core in place of the       ``make pipe-c0-check-floorplan`` (17 of 17
     square, and no C0 step ran it, so C0's pin sides, keep-             square rule, and ``make signoff-c0`` runs it.         rules), part of ``make signoff-c0``
     outs, macros, layers and chains went unchecked.
9    On a 148.122 um die the top's last M9 VDD strap, centred  medium    The 28.0 um region gives a die of 150.93 um, which    The C0 top's DEF (last M9 VDD strap at 148.0 um,
     at 148.0 um, crosses the east die edge. The grid                    holds that strap 1.93 um inside the edge.             inside) and sign-off's grid, DRC and LVS checks
     generator left it out, so the east 11 um of the region
     had no M9 VDD strap.
10   The plan said that a partition height cut keeps the       low       Corrected: the top loses the cut once and its middle  Review of section 17.2
     top's height of 496.26 um. At 111.24 um the top is                  channels widen (section 17.2).
     493.02 um tall and the middle channels are 9.72 um.
11   The pin table of section 11 put the partition's ``clk``   low       ``clk`` and ``rst_n`` are listed on the east side.    The floorplan check's pin sides
     and ``rst_n`` on the north side, where the layout has
     them on the east.
12   Six figures of the plan's text were wrong: 727 vertical   low       Corrected in sections 17.2 to 17.5.                   Review of the specification
     wires for 749 at the named cut, 8.5 um of logic beside a
     score SRAM for 7.48 um, every second M9 strap pair for
     every fourth, the source of the 10 ps hold margin, M6
     straps called vertical, and 110.16 um as the 54% square
     for 110.70 um.
===  ========================================================  ========  ====================================================  ================================================

The comment of the A0 top's sign-off configuration still names every second
M9 strap pair for the bump pitch. The A0 and B0 configurations stay as
released, so the comment is left as it is, and ``flow/top/bump_sources.py``
states the pitch.

5 Review of the C1 functional ECO
=================================

The plan of C1 (a counter write that meets an increment loads the written
value plus the increment, made as an ECO on C0's routed databases,
specification section 18) was reviewed on the requirements, the released
specification, interface and RTL, before any round ran. The five findings
below were checked against the released files and the plan was corrected.
The review ran no flow, so its cell counts were estimates from the RTL and
the kit's cell list.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    A patch made by copying the changed registers' fan-in     high      A script finds the write data's entry pins by query   The ``eco_changed_cells_pct`` goal of both C1
     cones from a new synthesis replaces every counter's                 and inserts one sum there; no cone is copied; the     configurations (0.84% and 0.51%) and the rounds'
     incrementer, load multiplexer and decode, since all 192             round counts the changed cells before sign-off        own counts (``c1-eco``, section 1)
     partition and 256 top counter flip-flops change: about              (section 18.4).
     1,400 to 2,000 changed cells in the partition and 2,000
     to 3,200 at the top, against 757 and 743.
2    A 3-bit adder for ``DROPS`` gives wrong sums: a write of  medium    One 32-bit sum per level, the write data plus the     The counter-write bench: carry out of bit 2 and
     0x0000_0007 with an increment of 1 loads 0 instead of               addressed counter's increment, fed to every           wrap from 0xFFFF_FFFF with 1 to 4 drops
     0x0000_0008, and 0xFFFF_FFFF plus 4 loads 0xFFFF_FFFB               counter's load path (section 18.3).                   (``tests/counters``), and the equivalence of
     instead of 0x0000_0003. A full adder per counter (about                                                                   both C1 netlists with the patched RTL
     60 cells each) left too little of the top's 3% for
     repair.
3    The B0 partition round rerouted a net at the east pin     medium    The top's C1 round takes the C1 partition's abstract  The top's round 2 (no overlap found) and the top
     edge into a top wire's margin and left a short that                 and runs the overlap listing and its reroute before   C1 sign-off's routing, DRC and LVS checks
     needed a second top round. C1 adds loads to every                   sign-off (section 18.6).
     ``config_wdata`` bit, whose port buffers sit in the same
     pin field.
4    The plan's frozen list named macros, the power grid and   low       Keep ports, pins, pin order, outline, clock tree and  The ``frozen`` check of both C1 configurations,
     flip-flops, which the frozen table cannot hold, and B0's            placement where no unchanged cell moves; the grid is  and ``make c1-special-nets`` on both levels
     keep list (``logic`` among them) would fail on every                compared as special nets (section 18.5).
     changed counter register.
5    The plan formed the sum from the configuration write      low       The top's sum uses ``access_wdata``, the partition's  The counter-write bench: a configuration write
     data, but the top counters load ``access_wdata``, and               ``config_wdata`` (section 18.3).                      followed by a top counter write that meets a
     the partition bus copies load only for partition                                                                          report
     targets. Writing AGE_LIMIT = 0x1000 and then
     ``REPORTS[0]`` = 0 with a report would load 0x1001.
===  ========================================================  ========  ====================================================  ================================================

Two more points were put into the plan. The C1 outcome is given in the
interface's table of requests that meet beside C0's, so that the bench has
a rule to check. A new synthesis could restructure the bank arithmetic that
the sign-off RTL comparison leaves to random cycles, so the C1 netlists are
the C0 netlists with the rounds' cells, and each is proved equal to the
patched RTL by the project's equivalence check, every compare point decided
(``c1-eco``, section 6).


6 Review of the D0 spin with spare cells
========================================

The plan of D0 (the C1 function synthesized and laid out afresh on the C0
outlines at 888.9 ps, with spare cells for later metal-only changes,
specification section 19) was reviewed on the requirements and the released
specification, scripts and records. The five findings below were checked
against the released files and the plan was corrected. The review ran no
flow, so its areas came from the kit's LEF.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    After the clock tree the scan restitch deletes every      high      The restitch skips the cells that its                 ``make check-spares``
     buffer, inverter and delay cell whose output is                     ``SPARE_CELLS`` setting names. The setting is empty   (``checks/spare_check.py``): the spares of each
     unloaded. Spares inserted before the tree look the same,            for A0 to C1. The spare check compares the routed     routed D0 level by kind against the inserted
     so all 100 to 124 spare buffers and inverters of a level            spares with the inserted list, kind by kind           list. The release run rebuilds A0 to C1 equal
     would be lost, or, held as ``dont_touch``, would stop               (section 19.6).                                       to their released layouts
     the stage with an error.
2    Every site of the top within 15 um of a module cannot     medium    The reach rule holds in the east region alone, with   ``make report-spares``: worst distance from a
     hold. About 45% of the top's standard-cell area lies in             35 modules (732 spares, 2.8%). The                    row site of the region to a module centre
     the west and horizontal channels, which hold no spares,             channels get none, and the specification says that
     and a site at the west edge is 122 um from the east                 a change there has no spares (section 19.5).
     region. Within the region, 500 spares give 19 to 23
     modules over 460 um and a worst reach of about 17.8 um.
3    A general population of 2%, sized for no named change,    medium    Count and mix follow two named classes of change: a   The spare map of each level against the kinds,
     reads as cells without a function and would not have                C1-class cluster beside ``u_config`` and beside       counts and places of the C1 record
     served C1. C1 took 37 AO22, 31 XOR2 and 64 AND gates,               ``u_registers``, with larger drives for the           (specification, section 19.4), and the spares
     80% of them within 13 by 4 um beside the configuration              threshold swaps, and a grid for fixes of up to        near each block by kind in ``make
     block, where a general grid had about 7 of each kind.               about 20 gates. The specification states why the      report-spares``
                                                                         spares exist (sections 19.2 to 19.4).
4    Spare flops beside the APB bridge took the core clock,    low       Modules within reach of the ``pclk`` flops get a      Scan shift simulation through every chain of
     though the bridge's half there runs on ``pclk``. A                  ``pclk`` flop on the ``pclk`` chain, and the          the D0 top, and sign-off's clock-domain
     metal-only change that moved such a flop's clock pin                specification gives each module's clock (section      crossings
     would put a ``pclk`` flop into a ``clk`` chain, which no            19.6).
     chain may hold.
5    The cell census stops on any cell that is neither         low       The census has a class for spares, by name and        ``make report-census`` on both D0 levels
     synthesized, a hold cell nor a named repair cell. It                kind.
     refused every spare, so D0's pipe-input hold cells could
     not be counted against C0's.
===  ========================================================  ========  ====================================================  ================================================

The review also found these sound: the partition's utilization with the
spares and the C1 logic, about 55%, inside the band of the targets check,
with unchanged die-area goals; the partition grid's pitch against its reach;
spares clear of the SRAM halos and pin margins; the structure and
equivalence checks on tied spares and on spare flops that feed only scan
inputs; coverage and mutants, which read the RTL alone; and the clock fix at
the partition pins for the top's pipe-input hold cells, which changes no
outline, where a minimum pipe input delay above 0 would break the locked
budget. The 3% limit on changed cells does not bind a spin laid out afresh.

7 Review of the D1 metal-only ECO plan
======================================

The plan of D1 (two fixes that software sees, made on D0's routed databases
by connecting D0's spares in metal and vias alone, specification section 20)
was reviewed on the requirements, the released specification, RTL,
testbenches, scripts and records, and the sign-off command's notes. The
five findings below were checked against the released files and the plan
was corrected. The review ran no flow, so its delays were estimates from the
C1 and D0 records.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    The frozen table's ``layers`` entry compares every shape  high      The changed nets are routed by the held-nets method,  The ``frozen`` check of both D1 configurations,
     of a layer, and the planned reroute could not hold the              with every other net and the grid held as special     and the D1 run record's list of changed layers
     layers that the plan named. The partition routes                    wiring, aiming at M1 to M4 and V1 to V3. ``layers``   and its special-net comparison with D0
     signals on M2 to M6 beside its M5 and M6 straps, C1's               names exactly the layers held, V4 and above where
     round on the same ``config_wdata`` nets rerouted 250                the target is met, and the grid is also compared as
     nets, every spare is reached through V1 and M2, and the             special nets (sections 20.7 and 20.8).
     router rips up neighbours and clock trunks whatever
     their ``dont_touch`` or ``FIXED`` state. The check fails
     on M2, and on M5 or M6 once a single wire moves.
2    An all-ones detect of ``config_wdata`` that gates the     high      The write outcome follows D0's measured slack:        The D1 run record's slack table of the tapped
     write path's increment puts two or more LVT levels and a            saturating writes only with at least 100 ps from      paths on D0 (``make d1-slack``), and D1
     30 to 60 um trip to the cluster in series with the                  ``config_wdata`` to all six counters at the slow      sign-off's timing and flat timing
     partition's worst C1 path (-180.3 ps before 35                      corner, else the C1 sum modulo 2^32. The counting
     threshold swaps), and 32 new loads on nets that feed all            edge stops at all ones through the clock-gate enable
     six counters. A metal-only change can neither resize nor            in both. D0 keeps 66.6 ps, so D1 takes the C1 sum
     swap a cell to recover it.                                          (section 20.2).
3    The plan's top round only read the D1 partition's         medium    The top round runs the overlap listing and its        The top D1 sign-off's routing, DRC and LVS
     abstract, though the partition reroutes ``config_wdata``            reroute before sign-off, within the held layers       checks
     buffer outputs in its east pin field. There the B0                  (section 20.7).
     partition round left a short on M6 against a top wire,
     which C1 answered with the overlap listing and a top
     reroute.
4    The counter benches know only ``write_wins`` and          medium    The counter benches take the D1 outcome               The counter benches with ``+outcome=error_stop``
     ``keep_increment`` with a linear expected value and lie             ``error_stop`` from a patch in ``eco/d1/``. The       on the RTL and both D1 netlists, and the D1
     outside ``tb/``, so the testbench patch cannot reach                model stops both error counters at all ones, and the  mutants at ``--release``
     them, and they would fail on D1 at the MALFORMED wrap               main bench gains a written 0xFFFF_FFFF that a
     and at DISCARDED in the clear. The plan also missed a               malformed or discarded stack then meets (section
     third released expectation (partition 1's MALFORMED                 20.4).
     written as 0xFFFF_FFFD, then three malformed stacks,
     expects 0). Extra benches do not count for mutants at a
     release, and the main bench has no error increment on a
     written 0xFFFF_FFFF, so a mutant of the new detect could
     survive ``--release``.
5    D0 holds every spare gate and tie net as                  low       The round lifts the hold from the chosen spares and   The D1 round's log, and the spare check on D1
     ``dont_touch``, and in D0's own trials the database                 their tie nets alone, and sets it again on the        (spares used and spares still free)
     refused to change the pins of a held tie net, so the                spares still free (section 20.7).
     round would stop at its first spare.
===  ========================================================  ========  ====================================================  ================================================

The review also found these sound: the counting edge's enable (own write,
event while not all ones, or reset), which gives the stated outcome from
0xFFFF_FFFE, at all ones, for a written 0xFFFF_FFFF, in reset and in scan
shift, and leaves the other counters and all four instances alone; the
STATUS error, which reaches ``pslverr`` through the registered error bit and
the bridge's acknowledge with reads, resets and access timing unchanged,
since only registers feed the decode; the spares within 15 um of
``u_config`` (the cluster and six grid modules), which cover the inversions
that flops with only an inverted output need, and the few gates at the top,
which have ample spares; hold, which the new gates cannot worsen since they
only add delay; and the equivalence of C1's patched partition with its
reference synthesis, proved in 21 s with every point decided.

8 Review of the E0 speed-grade plan
===================================

The plan of E0 (the D1 function laid out afresh at 833.3 ps on the C0
outlines, with D0's pins and spare cells, specification section 21) was
reviewed on the requirements and the released specification, constraints,
sign-off configurations, benches and records. The five findings below were
checked against the released files and the plan was corrected. The review
ran no flow, so its slacks at 833.3 ps were D0's sign-off figures less the
55.6 ps by which the period falls. The fix of each finding is given as E0
made it.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    The top counter bench took the nearest whole number n of  high      The counter benches are not locked. An even nearest   The counter bench at 833.3 ps, seen to stop
     ``clk`` periods to m ``pclk`` periods and needed n odd.             n gives way to the odd count beside it on the side    before the fix and to pass after it, with the
     At 833 ps n is 12m for every m up to 16, so the bench               of the exact ratio, for m up to 32, which gives 16    pairs at 925.9 and 888.9 ps unchanged. Rerun
     stopped with "no pclk within 0.5% of 10 ns fits clk 833             ``pclk`` periods in 193 ``clk`` periods at 833.3 ps.  with the mended bench in the development build,
     ps". Sign-off passes the period to every bench, so                  Every check and expected value stays as released,     the 36 released counter bench runs of A0 to D1
     coverage and mutants of the E0 top would fail. At 925.9             and the testbench and its D1 patch stay locked        gave logs equal to those of release run 6, apart
     and 888.9 ps it finds 4:43 and 4:45. The plan had locked            (section 21.1).                                       from run times, memory lines and the line number
     that bench.                                                                                                               of the bench's finish. ``make
                                                                                                                               check-counter-netlists`` on both E0 netlists at
                                                                                                                               833.3 ps: pass
2    D0's count and a routed reach of 15 um cannot both hold.  medium    The count and arrangement follow from a routed reach  ``make check-spares`` on both E0 levels, which
     The partition's 22 um grid has a half diagonal of 15.7              of 15 um, with insertion aimed at 14.3 um: a          fails beyond 15 um: 14.86 um and 14.59 um. The
     um before legalization (16.16 um routed), and one column            partition grid of 18.5 um (half diagonal 13.1 um)     count is derived in section 21.6.
     along the top's 27 um east region reaches 15.2 um at a              and two columns on a 13.5 by 25 um pitch along the
     14 um pitch at best (16.42 um routed).                              top's east region (half diagonal 14.2 um). The
                                                                         strips beside the score SRAMs use 59 to 68% of their
                                                                         global-route capacity and take one module each, as
                                                                         in D0 (section 21.6).
3    The top's worst path at D0, ``u_pipe0`` to                medium    The one crossbar flight register that the pipeline    Top E0 sign-off timing, +26.8 ps
     ``u_crossbar.drop_count[4]``, is about -13.9 ps at 833.3            section reserves was allowed if the crossbar paths    in release run 7 (+35.8 ps at the first E0 top's
     ps, and the plan allowed only retiming between two                  could not close otherwise. Neither it nor any other   development sign-off, 'E0, development runs',
     stages of one unit. No such move exists on that path: it            RTL change was needed: every path closed in layout    section 1), and the latency goal on the RTL and
     starts at the partition's bare ``record_out`` register,             (section 21.7).                                       both netlists, 17 cycles
     and moving the drop count shifts DROPS by a cycle.
4    E0 was called a drop-in for D0 and D1, but it carries     medium    E0 replaces D1. The integration notes list, for a     Dargaville-INT Integration Notes, section 15,
     D1's function: a STATUS write ends with ``pslverr`` 1 (0            chip that uses D0, the two outcomes that differ,      and ``make check-pins`` (pins, pin order and die
     on D0), and MALFORMED at 0xFFFF_FFFF plus a malformed               E0's chain lengths and its clock insertion at the     area of both levels against D0's):
     stack reads 0xFFFF_FFFF (0 on D0). Its scan chain                   port registers.                                       pass
     lengths change with the spares, and a chip's scan
     patterns depend on them.
5    Budget levers that do not hold at 833.3 ps. Trimming      low       The pipe input delay is the four-term sum measured    ``make report-pipe-budget`` with a margin of at
     every partition lead to 12 ps takes about 2 ps off the              on E0's final layouts with sign-off's extraction,     least 0 at every instance,
     worst instance's term 3 and leaves about -1.6 ps on the             550 ps. The clock tree stage aims the lead at 2 ps,   +18.8, +11.9, +11.7 and +25.2 ps; the
     pipe inputs. Shortening the top's branch to one                     since its estimate read 9.5 to 18.9 ps below flat     partition E0 sign-off's port budgets; flat
     partition pin by X cuts term 4 by about 0.1X but raises             timing, and term 4 is left to the tree as a whole.    timing, +14.7 and +1.7 ps
     that instance's lead by X. The C0 top's run to the south            The scan ports' share is 66%, from E0's top layout
     scan ports, 296 ps besides 250 ps outside, needs 4.4 ps             (sections 21.2 and 21.3).
     more than 65% of 833.3 ps.
===  ========================================================  ========  ====================================================  ================================================

The review also found these sound: the port shares at 833.3 ps and the
257.3 ps that the plan left to the beat capture registers; the SRAM paths,
which keep over 500 ps in the bank's read-data register and in the shard's
read-to-write cycle with the 10% derate of the typical view; hold repair at
missed endpoints, which took 12 cells on D0's database; SLVT planned at 20% against the 32% limit, and the partition inside its
utilization band with 409 fewer delay cells; static IR drops expected near
0.54% and 1.73%; shift mode at 10 ns, the 80 ns minimum reset (96 ``clk``
cycles at 833.3 ps) and the bridge's 12 ``clk`` edges in each ``pclk``
cycle; the locked files, which equal their released copies, so that A0 to D1
are unaffected once the two E0 limits files are added; and the main bench,
which takes its period by plusarg and has no hierarchical references.
It also took a lead of at least 12 ps as enough, on the ground that C0 put
no hold cell on the pipe pins at a lead of 7.0 ps. C0's released top has
558 hold cells on its pipe inputs (README, section 1), so that ground does
not hold. On E0 the top put none on them at leads of 2.1 to 21.2 ps
(specification, section 21.3).

9 Findings after release 1.5
============================

Release run 7 left E0 open on one test of the locked testbench, and E0's own
record showed that a ground accepted in section 8 was wrong. Both were
checked against the testbench, the interface specification and the C0
layouts, and the fixes are those of the specification, sections 21.3 and
21.8.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    The locked testbench judges a counter read against its    high      E0's own testbench patch (``eco/e0/tb.patch``)        The rate test on the D1 RTL with E0's testbench
     model's count when the APB transfer ends, about 50                  accepts only the counts that the model held at the    at 750, 800, 820, 830, 833.3, 840, 850, 860, 888.9
     ``clk`` cycles after the edge that the interface names              ``clk`` edges that the interface allows for the       and 925.9 ps: pass, with one read widened at 750,
     for the read. The rate test keeps age-out on through its            sample, exactly where no counted event falls inside   833.3 and 840 ps; every test at 833.3 ps: pass;
     last counter check, and at 833.3 ps an age-out notice of            them. No stimulus is removed, and ``tb/`` and the     a monitor of the core's sample edge inside every
     shard 3 is counted three cycles after that edge:                    D1 patch stay locked (specification, section 21.8).   window; an RTL copy whose ``REPORTS[3]`` misses
     ``REPORTS[3]`` reads 0x1582 against the model's 0x1583,                                                                   one notice, refused ("gave 00001581, expected
     on the RTL and every netlist, and at 750, 840 and 850                                                                     00001582 to 00001583"); E0's bench, coverage,
     ps too. E0's bench, coverage, mutants and gate-level                                                                      mutants and gate-level items and ``--release``
     items stayed open.                                                                                                        at both levels in release run 9
2    Section 8 accepted a lead floor of 12 ps because C0 put   low       The floor is derived per instance from E0's flat      ``make report-partition-lead`` on E0 (floors
     no hold cell on the pipe pins at a lead of 7.0 ps. C0's             timing: the lead less the top's worst hold slack      0.5 to 1.7 ps against leads of 2.1 to 21.2 ps,
     top has 558 hold cells on its pipe inputs (49 at                    through the instance's pipe inputs at the fast        no hold cell of the top on a pipe input), the
     ``u_pipe0``, 509 at ``u_pipe3``), so the floor had no               corner with 8 ps uncertainty, valid only with no      same report refusing C0 (hold cells at two
     basis, and E0's leads of 8.5 and 2.1 ps at ``u_pipe0``              hold cell of the top there (specification, section    instances) and ``make report-partition-lead-case``
     and ``u_pipe3`` stood listed against it.                            21.3).                                                (2 ps more hold uncertainty, refused at ``u_pipe3``)
===  ========================================================  ========  ====================================================  ================================================

10 Review of the forced idle slots
==================================

Two faults of the bank's forced idle slots were found after release 1.6 at
the ports of the top and of the partition. The mend of E0 and the sweep pass
were then reviewed by working the cases below through the specification and
the RTL, cycle by cycle, with the bank's protocol model and the bank's
measurement bench. The fixes are those of the specification, sections 6, 7.6
to 7.8 and 21.7.

===  ========================================================  ========  ====================================================  ================================================
No.  Failing case                                              Severity  Fix                                                   Covered by
===  ========================================================  ========  ====================================================  ================================================
1    The skip count alone armed the sweep's forced slot. A     high      A sweep slot is forced only when the read edge        ``+test=latency`` with the lone stack 8 to 18
     burst on bank macro 2 reached 16 skips, the burst ended,            before took a record (section 7.6).                   cycles after the burst at both slot phases, on
     and the forced slot fell five idle slots later on a                                                                       the RTL and both E0 netlists; planted fault 3 of
     lone record for macro 3: its report left 19 cycles                                                                        the bank model
     after its first beat, over the bound of 18.
2    A notice's forced slot was kept when the notice left at   medium    A notice slot is forced only when the two read edges  ``+test=forced_slots`` (no record refused at two
     that slot's own edge or an update had just cancelled it,            before took records, its wait is at least 16 and no   read edges in a row, every forced notice slot
     and the sweep's forced slot followed, so a waiting                  update cancels it in that cycle (section 7.7).        sends its notice); planted fault 4 of the bank
     record was refused at two read edges in a row.                                                                            model
3    A sweep slot gated by the read edge before alone can be   high      The round-robin stays on a macro that an update       ``make sweep-pass`` (starving traffic on a copy
     withheld for ever: traffic that leaves the slot before              skips at its wait, so its next slot follows a read    without the hold: 0 of 255 old entries aged in
     each of a macro's turns empty and sends a record to                 edge that took a record and is forced (section        400,000 cycles; 91,633 cycles on E0); planted
     that macro at the turn never lets the sweep reach it,               7.6).                                                 fault 5 of the bank model
     and its old times wrap.
4    The worst pass charged each entry 16 skips and nothing    medium    The pass is bounded per entry of the slowest macro    ``make sweep-pass``: 100,239 cycles at most on
     for the other macros' attempts between them. One entry              with the other macros' attempts, 102,400 cycles on    E0 against the bound of 102,400, and 91,121
     hammered in every slot ages its macro's last old entry              E0 (section 7.8).                                     cycles for the hammered entry
     about 91,000 cycles after age-out is enabled, over the
     stated 75,776.
5    Section 6 held that at most two queue drops meet in a     low       At most three drops meet in a cycle within the pipe   ``DROPS[d]`` takes up to four in one cycle
     cycle within the pipe rate. A forced notice slot leaves             rate (section 6).                                     (``+test=registers``, the overflow burst against
     a bank one pop in four cycles, and three queues of one
     destination can then be full when four records arrive.                                                                    the model's drop count)
===  ========================================================  ========  ====================================================  ================================================

The review also found these sound: the notice's bound of 18 slots, since a
notice that is not forced leaves at its read edge or the next; the bank as
idle with no record waiting and none taken at its two read edges before, under
which no slot is forced; the latency bound on the netlists, since the mend adds
a few gates before the ``record_in_ready`` register and no pipeline stage; and
A0 to D1, whose RTL stays as released and carries both faults.
