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
