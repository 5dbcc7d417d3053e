..
   ===========================================================================
   release_notes.rst
   Release notes of Dargaville-INT
   ===========================================================================

==============================
Dargaville-INT Release Notes
==============================

1 Release 1.7
=============

Release 1.7 lays E0 out again with the metric bank's forced idle slots
mended. E0's RTL patch, ``eco/e0/rtl.patch``, applied after D1's, forces a
sweep slot idle only after a read edge that took a record and a notice's
slot only after two, and holds the sweep's round-robin on a macro that an
update skips at its wait (specification, sections 7.6, 7.7 and 21.7). A
record that meets an idle bank is never delayed, and no record is refused
at two read edges in a row. A0 to D1 keep the released bank and both faults
(README, gap 21). The run that signed release 1.7 off is release run 11
(``runs/release-11.rst``): the four parts of ``make signoff`` from clean
checkouts of commit 5be6c83, side by side. Release run 10, from commit
9396a01, stopped on E0's partition, whose floorplan check refused a spare
flop on a full scan enable net (``runs/release-10.rst``).

The table gives the fourteen verdicts of release run 11 and ``signoff run
--release`` on the D1 and E0 configurations of the same build. A0 to D0
keep the ``--release`` results of the release runs whose layouts they
equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             release run 4
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 4
``telemetry_pipe_d0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 5
``dargaville_d0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 5
``telemetry_pipe_d1``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_d1``         888.9 ps    SIGNOFF PASS, 30 passed             PASS, 31 passed
``telemetry_pipe_e0``     833.3 ps    SIGNOFF PASS, 28 passed             PASS, 29 passed
``dargaville_e0``         833.3 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
========================  ==========  ==================================  ====================

Changes in release 1.7:

- E0's RTL patch (``eco/e0/rtl.patch``), which ``make e0-source`` applies
  after D1's to a copy in ``build/e0/rtl``, and both E0 levels laid out
  afresh with it. ``rtl/`` and the C1 and D1 patches are unchanged.
- E0's testbench patch adds the idle-bank case of the latency test (176
  lone records after a burst, each within 16 or 17 cycles) and
  ``+test=forced_slots``. Both fail on the D1 RTL.
- A spare flop joins a scan enable net below the placement's fanout bound
  of 24 where the revision asks for it, as both E0 levels do. D0 is
  unchanged.
- The bank's protocol model takes E0's rule, with checks of refusals,
  forced slots, notice slots and the sweep's late skips, and planted faults
  of the released rule. ``make sweep-pass`` measures the sweep pass under
  six traffics, and the sweep-row proof takes E0's bank.
- The sweep's worst pass is derived again: 102,400 cycles on E0 and
  100,352 on A0 to D1, far below the wrap with the age limit. Two false
  statements of the documents and six gaps of the interface are corrected
  (specification, sections 3, 6, 7.6 to 7.8; interface, sections 3, 4, 6 to
  8; integration notes, section 4).
- The lead check's failing case raises the hold uncertainty past the
  smallest slack of the check's run, since a fixed 2 ps no longer reached a
  floor on the new layouts.

2 Release 1.6
=============

Release 1.6 signs E0 off. A0 to E0 are the layouts of release 1.5,
rebuilt equal. E0 runs the D1 testbench with a patch of its own,
``eco/e0/tb.patch``, which judges each counter read against the counts that
the model held at the ``clk`` edges at which the core may sample it
(specification, section 21.8). The run that signed it off is release run 9
(``runs/release-9.rst``): ``make signoff-released``, ``make
signoff-derivatives``, ``make signoff-spares`` and ``make signoff-e0`` from
clean checkouts of commit 3e783fe, side by side. Release run 8, from the
same commit, stopped when the machine's disk filled and reached no verdict
(``runs/release-8.rst``).

The released testbench compares a counter read with its model when the APB
transfer ends, about 50 ``clk`` cycles after the core samples the counter.
In release 1.5 the rate test failed at 833.3 ps on a read of ``REPORTS[3]``
that met an age-out notice counted in between, although the RTL returned
the value that the interface specifies. The same check stands in the
testbench of A0 to D1, which keep the bench that signed them off. It met no
such event at 925.9 and 888.9 ps, so their verdicts stand.

The table gives the fourteen verdicts of release run 9 and ``signoff run
--release`` on the D1 and E0 configurations of the same build. A0 to D0
keep the ``--release`` results of the release runs whose layouts they
equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             release run 4
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 4
``telemetry_pipe_d0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 5
``dargaville_d0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 5
``telemetry_pipe_d1``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_d1``         888.9 ps    SIGNOFF PASS, 30 passed             PASS, 31 passed
``telemetry_pipe_e0``     833.3 ps    SIGNOFF PASS, 28 passed             PASS, 29 passed
``dargaville_e0``         833.3 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
========================  ==========  ==================================  ====================

Changes in release 1.6:

- E0's testbench patch (``eco/e0/tb.patch``, applied after D1's to a copy
  in ``build/e0/tb``). ``tb/`` and D1's patch are unchanged.
- The partition clock lead's floor of 12 ps gives way to a floor derived
  per instance from the top's hold at its pipe inputs. ``make
  report-partition-lead`` fails E0 on a lead below it or on a hold cell of
  the top there, and ``make report-partition-lead-case`` shows it failing.
  E0's leads of 2.1 to 21.2 ps meet floors of 0.5 to 1.7 ps.
- The project's netlist workload and counter benches run at each revision's
  own period: B0 to D1 at 888.9 ps, where they ran at 925.9 ps.
- No layout, constraint or RTL changes.

3 Release 1.5
=============

Release 1.5 adds E0, a speed grade of the D-series at 1.2 GHz: the D1
function synthesized and laid out afresh at 833.3 ps on the C0 outlines,
with D0's pins, pin order and floorplan and spare cells by D0's design
basis (specification, section 21). E0 replaces D1 at the chip. A0 to D1 are
those of release 1.4, rebuilt equal. The run that signed it off is release
run 7 (``runs/release-7.rst``): ``make signoff-released``, ``make
signoff-derivatives``, ``make signoff-spares`` and ``make signoff-e0``
from clean checkouts of commit fe7a5d2, side by side.

E0 is not signed off. Its verdict at both levels is SIGNOFF OPEN, and
``signoff run --release`` fails on it, because the locked testbench's rate
test fails at 833.3 ps (specification, section 21.8). Every other check of
E0 passes.

The table gives the fourteen verdicts of release run 7 and ``signoff run
--release`` on the D1 and E0 configurations of the same build. A0 to D0
keep the ``--release`` results of the release runs whose layouts they
equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             release run 4
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 4
``telemetry_pipe_d0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 5
``dargaville_d0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 5
``telemetry_pipe_d1``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_d1``         888.9 ps    SIGNOFF PASS, 30 passed             PASS, 31 passed
``telemetry_pipe_e0``     833.3 ps    SIGNOFF OPEN, 24 passed             FAIL, 25 passed
``dargaville_e0``         833.3 ps    SIGNOFF OPEN, 24 passed             FAIL, 25 passed
========================  ==========  ==================================  ====================

Changes in release 1.5:

- E0 at both levels: clock 833.3 ps in ``func`` mode, its own mode
  constraints, the partition's pipe input budget of 550 ps from its own
  layouts and the top's share of the scan ports of 66%.
- E0's partition repairs hold only at endpoints that miss the margin, at
  every stage: 1,703 hold cells against D0's 2,785.
- E0's top aims the partition clock lead at 2 ps in its clock tree stage,
  whose estimate reads 9.5 to 18.9 ps below flat timing.
- E0's spare grids aim at a routed reach of 15 um: an 18.5 um grid in the
  partition (697 spare cells) and two columns at the top (818).
- The top counter bench chooses its clocks so that it runs at 833.3 ps; its
  pairs at 925.9 and 888.9 ps and every check and expected value stay as
  released.
- ``make signoff`` runs in four parts of stages, each printing its peak
  memory, and the ECO rounds of B0, C1 and D1 read sign-off's extraction of
  their start from a run of the parasitics check alone.
- New own checks: ``checks-e0``, ``check-pins`` (E0's pins, pin order and
  outlines against D0's) and ``report-view-timing`` (a partition's views
  against its netlist on sign-off's wires).
- CI runs E0's sources and benches and E0's partition through placement.

4 Release 1.4
=============

Release 1.4 adds D1, the first change made in metal and vias alone: on
D0's routed databases, spare cells stop each partition's error counters
MALFORMED and DISCARDED at 0xFFFF_FFFF and give a STATUS write its error at
the top (specification, section 20). A0, B0, C0, C1 and D0 are those of
release 1.3, rebuilt equal. The run that signed it off is release run 6
(``runs/release-6.rst``): ``make signoff-released``, ``make
signoff-derivatives`` and ``make signoff-d0`` with ``make signoff-d1`` in
the D0 build, from clean checkouts of commit a7e9c80, side by side.

The table gives the twelve sign-off verdicts of release run 6 and ``signoff
run --release`` on the D1 configurations of the same build. A0 to D0 keep
the ``--release`` results of the release runs whose layouts they equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             release run 4
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 4
``telemetry_pipe_d0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 5
``dargaville_d0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 5
``telemetry_pipe_d1``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_d1``         888.9 ps    SIGNOFF PASS, 30 passed             PASS, 31 passed
========================  ==========  ==================================  ====================

Changes in release 1.4:

- D1: in each partition, each error counter's clock-gate enable becomes its
  write, or its event while its bits are not all ones, or the reset. The
  all-ones detect is a tree of 63 spare gates on the count bits, D0's own
  inverters serving 36 of the 64 bits. A write that meets an increment keeps
  the C1 sum, since D0's 66.6 ps from ``config_wdata`` to the counters lie
  under the 100 ps that a saturating write needs. At the top one spare AND2
  takes the STATUS hit out of the address decode for writes.
- D1 changes M1 to M4 and V1 to V3 alone: no cell is added, removed, moved,
  resized or swapped, every layer from V4 up is D0's, and sign-off's frozen
  table holds the base layers and those layers against D0.
- The D1 rounds route their changed nets with every other net and the grid
  held as special wiring, in a scratch session from the DEF, and splice the
  new wiring into D0's DEF.
- ``eco/d1/rtl.patch``, ``eco/d1/tb.patch`` and ``eco/d1/counters.patch``
  give D1's RTL, testbench and counter benches (``+outcome=error_stop``);
  ``rtl/``, ``tb/`` and ``tests/`` stay as released.
- D1's partition takes a pipe-input budget of 551 ps, measured on D0's
  layouts.
- The spare check tells used from free spares, the spare maps carry that
  status, and ``make checks-d1`` compares the special nets with D0's.
- ``make report-partition-lead`` measures the partition clock lead from
  flat timing (13.2 to 25.4 ps on D0), and D0's record gives its routed
  hold repair by endpoint.
- CI runs D1's sources and benches.

5 Release 1.3
=============

Release 1.3 adds D0, an all-layer spin of the C-series: the C1 function
synthesized and laid out afresh at 888.9 ps on the C0 outlines, with spare
cells at both levels for later changes in metal and vias alone
(specification, section 19). A0, B0, C0 and C1 are those of release 1.2,
rebuilt equal. The run that signed it off is release run 5
(``runs/release-5.rst``): ``make signoff-released``, ``make
signoff-derivatives`` and ``make signoff-d0`` from clean checkouts, side by
side.

The table gives the ten sign-off verdicts of release run 5 and ``signoff
run --release`` on the D0 configurations of the same build. A0 to C1 keep
the ``--release`` results of the release runs whose layouts they equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             release run 4
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 4
``telemetry_pipe_d0``     888.9 ps    SIGNOFF PASS, 28 passed             PASS, 29 passed
``dargaville_d0``         888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
========================  ==========  ==================================  ====================

Changes in release 1.3:

- D0: spare grid modules of one fixed mix (17 cells, LVT) over the
  partition's core on a 22 um grid and along the top's east region, 14 um
  apart, and a cluster of the C1 kinds beside the partition's counters and
  beside the top's register file: 595 spare cells in each partition (2.3%)
  and 732 at the top (2.8%). They are inserted after legal placement, kept
  by every later stage (the scan restitch skips them, repair does not size,
  buffer or remove them) and listed in a spare map of each level that the
  hand-off carries.
- D0's top feeds each partition's clock pin so that the partition's
  registers lead the top's register mean by about 12 ps at the fast corner,
  in place of C0's pin sizing: no hold cell on the pipe input paths,
  against C0's 558.
- D0's partition keeps logic out of the mouths of its SRAM channels by soft
  blockages, and repairs hold once more on the routed wires.
- Every new setting defaults to the released behaviour, so A0 to C1 rebuild
  equal.
- ``make check-spares`` and ``make report-spares`` check and report the
  spares; the cell census counts them as a class of their own.
- Mutant 100 of the partition, the sweep row loaded on the other read
  phase, is proved to change no output of the metric bank (``make
  prove-sweep-row``). Sign-off still counts it a survivor.
- CI runs D0's partition through placement with its spares and its
  floorplan check.

6 Release 1.2
=============

Release 1.2 adds C1, a functional ECO of C0: a counter write that meets an
increment of the same counter loads the written value plus that increment,
modulo 2^32 (specification, section 18). A0, B0 and C0 are those of release
1.1, rebuilt equal. The run that signed it off is release run 4
(``runs/release-4.rst``): ``make signoff-released`` and ``make
signoff-derivatives`` from clean checkouts of commit 4f7dfce, side by side.

The table gives the eight sign-off verdicts of release run 4 and
``signoff run --release`` on the C1 configurations of the same build. A0,
B0 and C0 keep the ``--release`` results of release runs 2 and 3, whose
layouts they equal.

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             release run 2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             release run 2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             release run 2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   release run 2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             release run 3
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             release run 3
``telemetry_pipe_c1``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_c1``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   PASS, 31 passed
========================  ==========  ==================================  ====================

Changes in release 1.2:

- C1: scripted rounds on the routed C0 databases, one at the partition and
  two at the top, whose second reroutes top nets that meet the C1
  partition's metal (none in release run 4). The partition round adds 178
  cells and swaps 35 to a lower threshold (0.84% of its
  cells), the top's adds 127 (0.51%), and no start cell moves. Ports, pins,
  outline, clock trees, macros, flip-flops and supply wiring are C0's.
- The RTL change is ``eco/c1/rtl.patch``, which make applies to a copy;
  ``rtl/`` and ``tb/`` stay as released. Each C1 netlist is proved equal to
  the patched RTL.
- The C0 outlines are locked limits of their own, which the C0 and C1
  configurations include.
- A counter-write bench (``tests/counters``) covers the interface's row of
  a counter increment and a write in one cycle, which no earlier test
  covered. Every configuration runs it, A0 to C0 with the released outcome
  and C1 with the new one, and ``make check-counter-netlists`` runs it on
  every revision's final netlists. That target came after release run 4
  (commit 2781d87) and passed on the run's netlists of all four revisions;
  the later commits of release 1.2 change only records and documents.
- The C0 top's 558 pipe-input hold cells are traced to the partitions'
  clock offsets against the top's registers
  (``runs/dargaville_c0-trials.rst``, section 6).

7 Release 1.1
=============

Release 1.1 adds C0, a die-shrink derivative of the same frozen RTL,
synthesized and laid out afresh at 1.125 GHz (888.9 ps) on outlines derived
from the measured layouts (specification, section 17). A0 and B0 are those
of release 1.0, rebuilt equal. The run that signed it off is release run 3
(``runs/release-3.rst``): ``make signoff-released`` and ``make signoff-c0``
from clean checkouts of commit ce78884, side by side.

The table gives the six sign-off verdicts of release run 3. ``signoff run
--release`` passed on both C0 configurations of that build (29 and 30
passed), and A0 and B0 keep the ``--release`` results of release run 2,
whose layouts they equal.

========================  ==========  ==================================  ========================
Configuration             Period      Verdict                             Die area
========================  ==========  ==================================  ========================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             13,106 um2
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             76,508 um2
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             13,106 um2
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   76,508 um2
``telemetry_pipe_c0``     888.9 ps    SIGNOFF PASS, 28 passed             12,735 um2
``dargaville_c0``         888.9 ps    SIGNOFF PASS, 29 passed             74,901 um2
========================  ==========  ==================================  ========================

Changes in release 1.1:

- C0: partition core 109.08 by 112.32 um at 54.23% utilization, which meets
  the specification's target, and top 150.93 by 496.26 um (2.1% less area
  than A0). The scan pins stand under the partitions, and the top's tree
  evens out the partitions' clock pins.
- C0's partition budgets come from its layouts: 547 ps on ``pipe_*`` and
  65% of the scan ports' cycle to the top. The specification's port-share
  table now follows the partition's SDC, with A0, B0 and C0 columns.
- ``make signoff`` proves every final netlist of every revision equal to
  the RTL with the equivalence checker, since sign-off's own RTL comparison
  leaves the partition's arithmetic cones to random cycles (README, known
  gaps).
- Reports of cells by kind, of congestion by region and of the terms of the
  pipe input delay (``make report-census``, ``report-congestion``,
  ``report-pipe-budget``).

8 Release 1.0
=============

Release 1.0 is commit 353a875, whose code and scripts are those of commit
5b88298. It delivers both revisions of the hard macro ``dargaville`` with
its partition ``telemetry_pipe``: A0 at 1.08 GHz (925.9 ps) and B0 at
1.125 GHz (888.9 ps) by timing ECO. The run that signed it off is release
run 2 (``runs/release-2.rst``), one ``make signoff`` from a clean checkout
of commit 353a875, from 07:48 to 09:24 on 2026-12-26. It gave the same
layouts and figures as release run 1 (``runs/release-1.rst``), which had
needed the top's B0 round 2 of commit 5b88298 to pass.

The table gives the four sign-off verdicts of release run 2 and of
``signoff run --release`` on the same layouts. The commits after release
1.0 add records and two bench cases. The sign-off command's function checks
passed with those cases on the layouts of release run 2
(``runs/release-2.rst``, section 6).

========================  ==========  ==================================  ====================
Configuration             Period      Verdict                             --release
========================  ==========  ==================================  ====================
``telemetry_pipe``        925.9 ps    SIGNOFF PASS, 28 passed             PASS, 29 passed
``dargaville``            925.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``telemetry_pipe_b0``     888.9 ps    SIGNOFF PASS, 29 passed             PASS, 30 passed
``dargaville_b0``         888.9 ps    SIGNOFF PASS, 30 passed (round 2)   PASS, 31 passed
========================  ==========  ==================================  ====================

8 Changes of release 1.0 since the A0 sign-off of the RTL freeze
================================================================

- The top's and the partition's scan chains are stitched again in clock
  tree order once the tree is built. Hold cells fell from 5,898 to 504 at
  the top and from 3,958 to 2,482 in the partition, and the top from 30,025
  to 24,510 cells.
- From the clock tree on, the router's wire estimates follow the kit's
  extraction rules, so hold repair no longer pads paths that meet hold once
  extracted.
- The partition's input delay on ``pipe_*`` is 545 ps, derived from
  measured figures (specification, section 12.2).
- The B0 ECO: one round on the partition (359 cells, 1.43%) and two on the
  top (39 cells, 0.16%, then one net routed again).

9 Open items
============

The A0 and B0 partition's utilization is 52.57% at A0 and 52.66% at B0,
under the 53.0% floor of the project's targets check, whose band around the
specification's 54% is derived in ``checks/README.rst``. The A0 outline is
frozen. ``signoff/pending`` lists the item, and ``make signoff`` fails on it.
Every other own check passes on every revision, and C0, C1, D0, D1 and E0
meet the target (54.23%, 54.39%, 55.24%, 55.24% and 54.91%).

10 Deliverables
===============

``make signoff`` writes the GDS of all seven revisions
(``build/dargaville/final.gds``, ``build/dargaville_b0/final.gds``,
``build/dargaville_c0/final.gds``, ``build/dargaville_c1/final.gds``,
``build/dargaville_d0/final.gds``, ``build/dargaville_d1/final.gds`` and
``build/dargaville_e0/final.gds``), and ``make handoff``, ``make
handoff-c0``, ``make handoff-c1``, ``make handoff-d0``, ``make handoff-d1``
and ``make handoff-e0`` the views that the integration notes list, D0's, D1's
and E0's with the spare maps of both levels. The ECO scripts are
in ``eco/``, and the per-round records of slack and changed cells in
``runs/b0-eco.rst``, ``runs/c1-eco.rst`` and ``runs/d1-eco.rst``.
