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
``+test=NAME`` argument to the top-level testbench. Runs not yet written are
marked as planned.

===  ============================================================================  ========  ===================================================================  ===========================================================================
No.  Failing case                                                                  Severity  Fix                                                                  Covered by
===  ============================================================================  ========  ===================================================================  ===========================================================================
1    A sweep slot reserved one time in 64 cut a bank below 0.5 updates per cycle,  high      The sweep works in a macro that the update does not use, on the      ``+test=workload``, and planned: two banks at exactly 0.5 updates per
     so two pipes into one bank dropped 1.6% of records at any queue depth.                  same edges. Only an age-out notice takes a score slot.               cycle with zero drops and age-outs seen
2    A starved sweep took 131,072 cycles a pass, four wraps of the stored time,    high      Bounded sweep pass and a stated time unit. Age limit plus the        planned: bank held at full load while one path goes stale, aged out
     so an idle entry aliased to a young age and was never aged out.                         worst pass stays below half the wrap (specification, section 7.8).   within the bound
3    Records from two pipes out of time order (0x1000 then 0x0FFE) gave an         medium    A difference of half the wrap or more counts as 0 and the stored     model case ``out_of_order``, and planned: reversed times on two pipes
     elapsed time of 0x7FFE and stepped the stored time back.                                time is kept.
4    A bitmap without utilization and occupancy, or hop count 0, fed zeros into    medium    A 3-bit field mask in the record. Absent fields keep their average.  model cases ``mask_*`` and ``malformed``, and planned: each mask value and
     the averages and made an unmeasured path the best.                                      Hop count 0 is malformed.                                            hop count 0 at the ports
5    A core reset during an APB write: the core performed the write twice and      medium    The core half accepts a request only after seeing it low since its   message model of the bridge with each reset alone, and planned: core
     the APB side returned ``pslverr`` for a write that took effect.                         reset. The APB half ends open transfers on the synchronized core     reset in each cycle of a transfer
                                                                                             reset. Each reset lasts at least 8 ``pclk`` cycles.
6    Score 0 stood for both an invalid path and the worst valid one, so a          low       Valid scores are clamped to 1 to 255, and 0 means not valid.         model case ``score_zero``, and planned: the same case at the ports
     destination whose only valid path scored 0 reported no path.
7    Saturating counters filled in 7.6 s with no clear, and a drop counter that    low       Counters wrap and a write loads them. Drop counters add up to 4 in   planned: four drops in one cycle, and a wrap from a written value near 2^32
     added 1 missed simultaneous drops.                                                      one cycle.
8    Malformed and discarded stacks and age-outs had no path to the registers.     medium    Partition counters are read over the configuration bus, and an       planned: every counter read after a known sequence
                                                                                             age-out reaches the shard as score 0.
9    The record was counted as 75 bits with its valid, but its fields add to 75    low       78 bits and a valid, the field mask included. Pin and channel        planned: port count of the synthesized partition
     without it.                                                                             counts updated.
10   Bank stage 1 after the SRAM read took 644 to 714 ps in LVT against 606 ps     high      The read data is registered first and the weight index comes from    ``+test=latency``, and planned: placed timing at the slow corner at both
     available at A0.                                                                        parallel compares. The crossbar flight is one cycle.                 periods, stage by stage
11   Score weights as 8-bit multipliers took about 1,100 ps in LVT.                high      Score weights are powers of two, as shifts and adds in one cycle.    planned: placed timing of the score stage
12   Closing A0 at its period puts bank and score paths into SLVT, and a 3%        high      RTL depth meets the B0 period in LVT at placement. A0 repairs with   planned: first full pass, endpoints and cells failing at 888.9 ps
     ECO can then fix only 150 to 190 paths.                                                 a margin and keeps SLVT below 20%.
13   A three-level compare-and-select tree for the shard's best path took          medium    A flat comparison of all 28 pairs.                                   model case ``shard_ties``, and planned: placed timing of the shard stage
     735 ps after the SRAM, even in SLVT.
===  ============================================================================  ========  ===================================================================  ===========================================================================

The review also found these sound: the bank's read, forward and write slots
two cycles apart, the shard's two-cycle loop, routing on ``dest[8:7]``, the
average's range with weights below one, the malformed-stack rules, the
256-cycle clear, the partition area at 54% utilization, the west pin pitch, the
channel heights, the port budgets and the IR-drop split.

2 Second review
===============

The rules of the bank's sweep and of the first update of an entry were
reviewed again before the specification was written. The four cases below
were worked through the plan. Each held, meaning the plan failed it, and each
is settled in the specification.

===  =====================================================================  ====  ====================================================================  =======================================================================
No.  Case                                                                   Held  Fix in the specification                                              Covered by
===  =====================================================================  ====  ====================================================================  =======================================================================
1    The sweep ages out an entry one slot before an update of the same      yes   The update wins. The sweep's write and notice are cancelled, and a    ``tests/test_model.py`` sweep decisions, and planned: update one slot
     entry. The update blends with an invalid entry and loses the history,        pending notice is cancelled by an update (section 7.6).               after the sweep of its entry
     and the notice's score 0 follows the update's score, so a path just
     measured is reported as not valid.
2    A stream whose records all use one macro keeps the sweep off that      yes   A registered sweep choice that an update cancels, a forced idle slot  planned: full load on one macro with a stale entry, and notices sent
     macro, so its entries alias again. At full load an age-out notice            after 16 skips (``SWEEP_WAIT``) or 16 slots of notice wait            within 17 slots; ``+test=latency`` for the idle-bank bound
     finds no free score slot, and taking one ahead of a record that meets        (``NOTICE_WAIT``). Worst pass 73,728 cycles (sections 7.6 to 7.8).
     an idle bank gives a report in cycle 19.
3    With age-out disabled, its reset state, an entry left idle for 2^14    yes   The sweep always runs and clamps every valid entry's age at           model case ``clamp``, and planned: an idle entry with age-out
     ticks (16.8 ms) aliases. A later update sees a small elapsed time or         ``AGE_CLAMP`` (8,192 ticks), so the elapsed time saturates            disabled, updated after 20 ms
     counts as out of order, and a stale average keeps a high weight.             (section 7.6).
4    The first record of an entry lacks occupancy. The cleared entry gives  yes   An absent field of a new entry is 16'hFFFF (``NO_SAMPLE``), real      model case ``no_sample_first``, and planned: the same case at the ports
     an occupancy average of 0, which makes the path look idle and best.          samples saturate at 16'hFFFE, and 16'hFFFF scores as the worst
                                                                                  value (sections 4.2, 7.4 and 7.5).
===  =====================================================================  ====  ====================================================================  =======================================================================
