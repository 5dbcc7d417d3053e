..
   ===========================================================================
   specification.rst
   Dargaville-INT block specification
   ===========================================================================

===============================
Dargaville-INT Specification
===============================

1 Design
========

Dargaville-INT terminates in-band telemetry for the four ingress pipes of the
switch. Each pipe's parser delivers a telemetry stack as one or two 512-bit
beats. The block extracts the egress-link utilization, queue occupancy and hop
latency of every hop, reduces them to one record per stack, sends the record
to the partition that owns its destination, folds it into a moving average
kept for each destination and path, scores the path and reports the
destination's best path to the load balancer.

The block is four instances of one hardened partition, ``telemetry_pipe``
(``u_pipe0`` to ``u_pipe3``), under the top level ``dargaville``. Partition
*p* extracts and reduces the stacks of pipe *p* and owns destinations
``128*p`` to ``128*p+127`` for the metric bank. The top holds the record
crossbar, one score shard for each partition, the APB slave, the clock-domain
bridge and the register file. The kit is ASAP7 with the LVT, RVT and SLVT
libraries.

The data flow is listed below in order, with the unit and level of each step.

====  ==============================================  ===================  =========
Step  Function                                        Unit                 Level
====  ==============================================  ===================  =========
1     Beat capture, byte alignment, hop field select  ``stack_extractor``  partition
2     Bottleneck and latency reduction to a record    ``hop_reducer``      partition
3     Routing on ``dest[8:7]`` into source queues     ``record_crossbar``  top
4     Moving average, sweep and score                 ``metric_bank``      partition
5     Score row update, best path and path report     ``score_shard``      top
6     Registers and counters over APB                 ``register_file``    top
====  ==============================================  ===================  =========

The planned size is 25,000 cells in each partition and 16,000 at the top,
about 116,000 cells in all, with 20 SRAMs: sixteen ``fakeram_256x64`` in the
banks and four ``fakeram7_128x64`` in the shards. The maximum hop depth
``MAX_HOPS`` sets the number of hop lanes and reducer inputs. It is planned at
8 and may be set from 6 to 8 as a default parameter of the partition, never at
an instance.

The block sustains one record per cycle in total, and each bank takes one
update every two cycles.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has two clocks. The table gives their periods in each mode.

========  ======================================  ==========  =======================================
Clock     func mode                               shift mode  Domain
========  ======================================  ==========  =======================================
``clk``   925.9 ps (1.08 GHz, A0), 888.9 ps (B0)  10 ns       partitions, crossbar, shards, registers
``pclk``  10 ns, asynchronous to ``clk``          10 ns       APB slave and the bridge's APB half
========  ======================================  ==========  =======================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV for setup, and at SS
and FF for hold. Clock uncertainty is 25 ps for setup and 8 ps for hold in
every mode. The only signals that cross between the clocks are the bridge's
request and acknowledge, the synchronized core-reset level and the qualified
data that the handshake holds stable. The bridge needs at least two ``clk``
edges in every ``pclk`` cycle. In ``func`` mode there are about 10.8, and in
``shift`` mode the bridge is not used.

2.2 Modes
---------

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0. In ``shift``
mode both are 1 and both clocks run at 100 MHz. Section 10 describes scan and
clock gating.

2.3 Resets
----------

The core reset ``rst_n`` and the APB reset ``presetn`` are active low and may
be asserted at any time, asynchronously to both clocks. Each passes a
two-flop synchronizer in its own domain, with the reset level as the data
input, since every flip-flop uses synchronous reset. In ``test_mode`` the
synchronizer outputs are forced inactive.

The synchronized core reset passes two register stages at the top. The second
stage is one register for each partition and one for the top's own core
logic, and every partition registers its copy once more. The top's own core
logic passes a third register of its own to match, so every core register
enters and leaves reset on the same cycle. The core-in-reset level sent to
the ``pclk`` domain is taken from that third register. The slot phase of every bank (section 7.2) is set on
that cycle, so all banks share one phase.

The effect of each reset alone is given below.

===========  ==============================================================  ================================================
Reset        Logic reset                                                     Other domain
===========  ==============================================================  ================================================
``rst_n``    Partitions, crossbar queues, shards, register file, counters,   APB transfers end with ``pslverr`` while the
             configuration and the bridge's core half. On release the banks  synchronized core-reset level is 1. The APB half
             clear their SRAMs in 256 cycles and the shards in 128 cycles.   drops its request and resumes afterwards.
``presetn``  APB slave and the bridge's APB half. The request is dropped.    The core half completes an access already
                                                                             performed, then drops its acknowledge. No
                                                                             access is performed twice or lost silently.
===========  ==============================================================  ================================================

No port accepts a transfer while the logic behind it is in reset. Stacks that
arrive during a core reset are ignored and not counted. Stacks whose first
beat arrives while a bank clears its SRAMs are discarded and counted.
Configuration writes and counter accesses work normally during the clear.

2.4 Minimum reset length
------------------------

Each reset must be held for at least 8 ``pclk`` cycles (80 ns). The length
must cover the longest chain of events that the reset has to complete before
the reset domain resumes, so that both halves of the bridge are idle when it
does. A core reset must last until the ``pclk`` half has seen it and the
``clk`` synchronizer of the request has settled. An APB reset must last until
the core half has finished an access already taken and dropped its
acknowledge, and the ``pclk`` synchronizer of the acknowledge shows it low.
The chains are listed below at the A0 period of 925.9 ps, the longer core
period. Each synchronizer is counted as three cycles of its capturing
clock, two flops plus one cycle of sampling uncertainty.

==================================================================  =============  =======
Step in the chain                                                   Cycles         Time
==================================================================  =============  =======
**Core reset**
``rst_n`` captured by the ``clk`` synchronizer                      3 clk          2.8 ns
Reset pipeline, two top stages and one partition stage              3 clk          2.8 ns
Core-reset level captured by the ``pclk`` synchronizer              3 pclk         30.0 ns
APB half ends the open transfer with ``pslverr`` and drops request  1 pclk         10.0 ns
Request 0 captured by the core half's ``clk`` synchronizer          3 clk          2.8 ns
Total                                                               9 clk, 4 pclk  48.3 ns
**APB reset**
``presetn`` captured by the ``pclk`` synchronizer, request dropped  3 pclk         30.0 ns
Request 0 captured by the core half's ``clk`` synchronizer          3 clk          2.8 ns
Core half completes an access in flight and drops acknowledge       4 clk          3.7 ns
Acknowledge 0 captured by the ``pclk`` synchronizer                 3 pclk         30.0 ns
Total                                                               7 clk, 6 pclk  66.5 ns
==================================================================  =============  =======

A core register access completes 3 ``clk`` cycles after it is taken, and
with the request already low the acknowledge falls one cycle later. The
longer chain is 66.5 ns. One more ``pclk`` cycle is allowed because the
release itself is sampled with one cycle of uncertainty, which gives 76.5 ns,
and the minimum is rounded up to 8 ``pclk`` cycles (80 ns). The same minimum
applies to ``rst_n``, whose chain (48.3 ns) is shorter. A core reset of this
length also lasts more than 86 ``clk`` cycles at A0, far longer than the
five-stage reset path and the deepest pipeline that it clears.

3 Pipeline and latency
======================

A stack's first beat is presented at the west edge in cycle 0, and its path
report must leave the east edge by cycle 18 with the bank idle. The bank is
idle when no other record waits for it or reaches it at the same read edge,
and it took no record at its two read edges before. The table gives the edge
at which each stage's output register is loaded.

====  =======================================================  =========
Edge  Stage                                                    Level
====  =======================================================  =========
1     Beat 0 captured at the partition input                   partition
2     Beat 1 captured (or empty)                               partition
3, 4  Byte aligner over the 128-byte window, two stages        partition
5, 6  Hop lanes, record select then field select               partition
7, 8  Reducer tree, ``record_out`` register at edge 8          partition
9     Crossbar queue written                                   top
10    Bank SRAM read, address from the queue head              partition
11    Read data registered                                     partition
12    Stage 1: elapsed time, weight, differences, forwarding   partition
13    Stage 2: products and new averages, SRAM write and copy  partition
14    Score output register                                    partition
15    Shard SRAM read                                          top
16    Shard SRAM write and report register                     top
====  =======================================================  =========

The report leaves in cycle 16. A record whose edge 10 is not a bank read edge
waits one cycle in its queue and reports in cycle 17. The bound of 18 leaves
one cycle, which layout may use for one further register in the crossbar
flight if the planned timing is not met. The bank's read address comes from
the queue head through the round-robin select in the cycle after the queue is
written, so an idle bank adds no queue cycle. An age-out notice never takes
the slot of a record that meets an idle bank (section 7.7).

4 Stack extraction
==================

4.1 Beats
---------

A stack is one beat (``pipe_last`` on beat 0) or two beats (``pipe_last`` on
beat 1) on consecutive cycles. The offset, hop count, bitmap, destination,
path and time are taken from beat 0. Byte *i* of a beat is
``data[511-8*i -: 8]``, so byte 0 is the most significant byte. The stack's
bytes lie in a 128-byte window in which beat 0 supplies bytes 0 to 63 and
beat 1 bytes 64 to 127. The stack starts at window byte ``offset``, which
need not be a multiple of four.

A valid beat while no stack is open starts a stack. A beat 0 with ``last`` 0
opens a two-beat stack, and the valid beat of the next cycle is its beat 1.
If the next cycle has no valid beat, or beat 1 has ``last`` 0, the stack is
malformed. Such a beat 1 is consumed, and the following beat starts a new
stack.

4.2 Hop records
---------------

Every set bit of the bitmap adds one 32-bit word to every hop record, in the
order from bit 15 down to bit 0, so a hop record is ``L = 4*popcount(bitmap)``
bytes long. Hop *h* starts at stack byte ``h*L``, and the stack ends at window
byte ``E = offset + hops*L``. Words are big-endian. The word index of field
*f* inside a hop record is the number of set bitmap bits above bit *f*.

The fields used are listed below. Each sample saturates at 16'hFFFE, because
16'hFFFF marks a field that has not been measured (``NO_SAMPLE``).

==========  ==================================  =============================  ========
Bitmap bit  Word                                Sample                         Mask bit
==========  ==================================  =============================  ========
8           Egress-link tx utilization          ``min(word, 16'hFFFE)``        0
12          Queue id [31:24], occupancy [23:0]  ``min(word[23:0], 16'hFFFE)``  1
13          Hop latency                         ``min(word, 16'hFFFE)``        2
==========  ==================================  =============================  ========

A record carries a mask bit of 1 for each of these bitmap bits that is set.
A bitmap with none of them still forms a record, with mask 0. Such a record
refreshes the entry's time and leaves its averages unchanged.

4.3 Malformed stacks
--------------------

A stack is dropped without a record and counted in MALFORMED in each of the
following cases.

* The hop count is 0, or greater than ``MAX_HOPS``.
* The bitmap is 0.
* A one-beat stack ends beyond the first beat (``E > 64``).
* A two-beat stack ends within the first beat (``E <= 64``), since the header
  disagrees with the beat count.
* Any stack ends beyond the second beat (``E > 128``).
* The beat protocol is broken (section 4.1).

Every stack whose beat 0 arrives outside reset adds 1 to STACKS on that beat.
It then adds 1 to exactly one of RECORDS, MALFORMED or DISCARDED, so that
STACKS equals their sum. In D1 the sum holds only while neither error
counter has stopped at all ones (section 20.1).

5 Record and reduction
======================

The reducer takes the maximum utilization and the maximum occupancy over hops
0 to ``hops-1`` and sums their latencies, saturating at 16'hFFFE. An absent
field (mask bit 0) is sent as 16'hFFFF. The record has the fields below,
78 bits and a valid.

========  ====  ===================================================
Field     Bits  Contents
========  ====  ===================================================
``dest``  9     destination, from beat 0
``path``  3     path tag, from beat 0
``mask``  3     [0] utilization, [1] occupancy, [2] latency present
``util``  16    maximum utilization
``occ``   16    maximum occupancy
``lat``   16    summed latency
``time``  15    ``pipe_time[24:10]`` of beat 0, in ticks
========  ====  ===================================================

6 Crossbar and queues
=====================

The record of partition *p* enters ``queue[d][p]``, where ``d = dest[8:7]``
is the owning partition. Each of the sixteen queues is ``QUEUE_DEPTH`` = 4
records deep, a depth at which a queue model of uniform random destinations at
one record per cycle dropped nothing. A queue is written at edge 9 and its
head is visible in the next cycle. Fullness is judged from the occupancy at
the start of the cycle, so a record that meets a full queue is dropped even
when the same edge pops that queue. Each drop adds 1 to ``DROPS[d]``, and the
counter takes up to four drops in one cycle. Within the pipe rate at most
three drops meet in a cycle, since a slot forced idle (sections 7.6 and 7.7)
can leave a third queue full, and forced slots are never consecutive.

For each partition *d* a round-robin select offers the head of one non-empty
source queue on ``record_in``. The pointer moves past the source served. The
select offers the first non-empty source queue at or after the pointer, which
points at source 0 after reset. A
record is popped at a bank read edge when ``record_in_valid`` and
``record_in_ready`` are both 1. Records from one pipe to one destination
partition therefore stay in order. Only the four record buses of 79 wires run
the height of the partition column.

7 Metric bank
=============

7.1 Entries
-----------

Each bank holds 128 destinations by 8 paths, 1,024 entries, in four 256x64
macros addressed as one memory. The entry index is ``{dest[6:0], path[2:0]}``.
Its low two bits (``path[1:0]``) select the macro and the upper eight bits the
row. The entry format is given below.

=====  =======================
Bits   Field
=====  =======================
63     valid
62:48  last-update time, ticks
47:32  latency average
31:16  occupancy average
15:0   utilization average
=====  =======================

7.2 Slots and forwarding
------------------------

A slot is two ``clk`` cycles of a bank, a read edge followed by a write edge.
The slot phase is a free-running toggle, set on the cycle that reset ends so
that the next edge is a read edge. An operation read at edge R has its read
data registered at R+1, its stage 1 registered at R+2 and its write at R+3,
where the SRAM takes stage 2's output as write data. A copy of the new entry
is registered at R+3 for forwarding.

The next operation reads at R+2, before that write lands. When its 10-bit
entry index matches, its stage 1 (loaded at R+4) uses the forwarded copy in
place of the registered SRAM data. Only the update of a slot is a forwarding
source. Two updates to one entry two cycles apart therefore see each other's
result, exactly as if they had been applied one after the other. Sweep
operations are two slots apart, and an update read one slot after a sweep
operation on the same entry cancels the sweep's write (section 7.6), so no
later operation needs the sweep's result. The sweep's stage 1 does take the
copy of the previous slot's update. The loop from the forwarded copy through
stage 1 and stage 2 is the moving average's two cycles, and no path in it is a
multicycle path.

``record_in_ready`` is a register. It is 1 in the cycle before a read edge
when the bank is out of reset, not clearing, and the slot is not forced idle
(sections 7.6 and 7.7).

7.3 Time unit
-------------

Ingress time and ``timestamp`` count nanoseconds. One tick is 1,024 ns, and
the stored time is ``time[24:10]`` (``TIME_SHIFT`` = 10). The 15-bit field
wraps every 2^15 ticks (33.55 ms), and half the wrap is 2^14 ticks
(16.78 ms). The top registers ``timestamp[24:10]`` for the partitions.

7.4 Update arithmetic
---------------------

Stage 1 and stage 2 compute the new entry from the old entry (forwarded or
read) and the record as follows.

* ``diff = (sample_time - old.time) mod 2^15``. If ``diff >= 2^14`` the
  records arrived out of time order, the elapsed time is 0 and the stored time
  is kept. Otherwise the elapsed time is ``diff`` and the stored time becomes
  ``sample_time``.
* The weight index is ``k = 0`` for an elapsed time of 0 and
  ``floor(log2(elapsed)) + 1`` otherwise, from parallel compares against
  powers of two. It lies in 0 to 14, so ``WEIGHT[15]`` is never used. The
  weight ``w = WEIGHT[k]`` is 8 bits, unsigned, in units of 1/256.
* For each field with mask bit 1 and sample *s*: if the old entry is not
  valid or ``old.f`` is 16'hFFFF, then ``new.f = s``. Otherwise
  ``new.f = old.f + ((w * (s - old.f)) >>> 8)``, where ``s - old.f`` is a
  17-bit signed difference and the shift is arithmetic (floor). Since
  ``w <= 255``, the result lies between ``old.f`` and *s* and never reaches
  16'hFFFF.
* For each field with mask bit 0: ``new.f = old.f`` if the old entry is
  valid, else 16'hFFFF.
* If the old entry is not valid the stored time becomes ``sample_time``,
  without the out-of-order rule.
* The new entry is valid, and UPDATES adds 1.

7.5 Score
---------

The score is formed from the new averages and registered at edge R+4:

* ``penalty = (util >> SHIFT_U) + (occ >> SHIFT_O) + (lat >> SHIFT_L)``,
  an 18-bit sum, where each shift is 0 to 31 and a shift of 16 or more gives 0.
* ``raw = 255 - min(255, penalty >> 8)``.
* ``score = max(1, raw)``.

Score 0 is kept for a path that is not valid. A missing average (16'hFFFF)
counts at its worst value, so an unmeasured path never scores better than a
measured one.

7.6 Sweep, age-out and time clamp
---------------------------------

The sweep visits every entry in turn and never takes an update slot. It has
one 8-bit row pointer for each macro. One cycle ahead of a read edge it picks a
macro round-robin from a registered pointer, so that its choice is not on the
path from ``record_in`` to the SRAM pins. If the update at that read edge
takes the same macro, the update wins. The sweep operation is then cancelled
for that slot, the round-robin moves on and the macro's skip count rises. A
cancelled operation is not an issue for the spacing rule below. A macro
skipped ``SWEEP_WAIT`` = 16 times in a row is swept at its next turn, up to
three further sweep attempts later, in a slot forced idle
(``record_in_ready`` 0) if the read edge before took a record, and its skip
count clears. If that read edge took none, the slot is not forced, since the
bank may be idle. An update that then takes the macro skips it again, its
count stays at 16 and the round-robin stays on it, so the next slot follows a
read edge that took a record and is forced for it. Traffic that leaves the
slot before each of a macro's turns empty therefore cannot starve the macro.
A0 to D1 force the slot at the macro's next turn on the skip count alone and
always move the round-robin on, so there a record that meets an idle bank can
wait one slot.

A sweep operation is issued at most once every two slots, a read edge with a
sweep operation being followed by one without. No sweep operation is issued
while the bank clears, while an age-out notice is pending, or while an
earlier operation that could still raise one is in flight. In a slot for
which no sweep is planned, because a notice is pending or a sweep operation
was read at the previous read edge, the round-robin pointer stays. A skip
count rises only when an update takes the planned macro. The sweep runs
whether or not age-out is enabled.

The sweep operation reads the entry under the macro's pointer, and the
pointer advances at that read edge. The operation goes through the read-data
register, forwarding and stage 1 like an update. Its age is
``(timestamp - time) mod 2^15``, and an age of 2^14 or more counts as 0. For a
sweep operation read at edge R, ``timestamp`` is the partition's input sampled
at R+1 and used in stage 1. In stage 2 it decides as follows:

* Valid, ``AGEOUT_EN`` 1 and age greater than ``AGE_LIMIT``: the entry is
  written back with valid 0 and every other bit unchanged, an age-out notice
  is raised for its destination and path, and AGEOUTS adds 1.
* Otherwise valid and age at least ``AGE_CLAMP`` (8,192 ticks): the time is
  written back as ``timestamp - AGE_CLAMP`` (mod 2^15), so that a later
  update sees its elapsed time saturate instead of wrap.
* Otherwise nothing is written.

Since ``AGE_LIMIT`` is at most 8,191 ticks, an enabled age-out always fires
before the clamp, and the clamp acts only while age-out is disabled.

An update and the sweep on one entry never meet in one slot, because they
would use the same macro. At other distances the update wins:

* Update read one slot before the sweep operation: the sweep sees the
  forwarded new entry, which is young, and does nothing.
* Update read one slot after the sweep operation: the sweep's write and notice
  are cancelled, and the update blends with the old entry as usual. The SRAM
  still holds that entry, since the update reads before the sweep's write
  edge.
* Update read while the entry's notice is pending: the notice is cancelled,
  and the update takes its samples as they are, since the entry is not valid.

AGEOUTS counts an entry once the sweep has written it not valid, so an entry
whose notice an update cancels is counted, while a sweep write that an update
cancels is not.

7.7 Age-out notice
------------------

The bank has one notice register. A notice is sent as ``score_value`` 0 at
edge R+4 of a slot whose read edge R took no update, the sweep's own slot
included. Once it has waited ``NOTICE_WAIT`` = 16 slots, the bank forces one
slot idle if the two read edges before took records and no update cancels
the notice in that cycle, and the notice leaves at that slot's edge R+4, two
slots later. Otherwise one of those two slots took no update, and the notice
leaves at this read edge or the next without a forced slot. A notice
therefore waits at most ``NOTICE_WAIT`` + 2 = 18 slots and never delays a
record that meets an idle bank (section 3), and the latency bound holds. Every forced
slot, for the sweep or a notice, follows a read edge that took a record, so a
queued record waits at most one slot in a row. A0 to D1 force the notice's
slot on its wait alone, also when the notice leaves at that edge or an
update has just cancelled it, so there a record can be refused at two read
edges in a row.

An update to the notice's entry cancels the pending notice at the write edge
after its read. A notice already sent at that update's read edge still goes
out, and the update's score follows it, so the shard ends with the update's
score. If a notice and an update to the same entry meet at one read edge, the
notice is sent first.

7.8 Sweep pass length
---------------------

The stored time must not alias. The age limit plus the longest sweep pass
must stay below half the wrap, 2^14 ticks. A pass ends when the slowest macro
has visited its 256 entries. Between two visits of one macro, updates can skip
it 17 times at most: 16 times, and once more at a turn after a read edge that
took no record, after which the hold forces the next slot (section 7.6).
Before each skipped turn each of the other three macros can spend an attempt
of two slots, on entries that the pass may already have visited, and each of
them can take one further held attempt in the interval. Each entry of the bank
ages out at most once in a pass, since the pass is far shorter than
``AGE_LIMIT``, and its notice then holds the sweep until it leaves (section
7.7). The table gives the contributions for the bank of E0, in slots of two
cycles.

==============================================================  =====  =====  ======
Contribution                                                    Slots  Count  Total
==============================================================  =====  =====  ======
Issue slot and the following slot without a sweep operation     2      256    512
Skips by updates on the slowest macro, 16 and one held          17     256    4,352
Attempts of the other three macros before each skipped turn     102    256    26,112
Held attempt of each other macro                                3      256    768
Notice waiting for an idle slot (``NOTICE_WAIT``)               16     1,024  16,384
Forced slot reached through the registered ``record_in_ready``  1      1,024  1,024
Forced idle slot and the slot whose score sends the notice      2      1,024  2,048
Total                                                                         51,200
==============================================================  =====  =====  ======

The worst pass of E0 is therefore 51,200 slots, 102,400 cycles. A0 to D1 skip
a macro 16 times at most, and the same count gives them 100,352 cycles. The
table converts both to ticks at each period.

==========  ========  ==============  ==========  =====  ==================
Revision    Period    Worst pass      Time        Ticks  Limit + pass
==========  ========  ==============  ==========  =====  ==================
E0          833.3 ps  102,400 cycles  85.3 us     83.3   8,191 + 84 = 8,275
B0 to D1    888.9 ps  100,352 cycles  89.2 us     87.1   8,191 + 88 = 8,279
A0          925.9 ps  100,352 cycles  92.9 us     90.7   8,191 + 91 = 8,282
==========  ========  ==============  ==========  =====  ==================

All lie far below 16,384 ticks. With an ``AGE_LIMIT`` below the pass, about
93 ticks, an entry can age out more than once in a pass. Charging every
attempt as an age-out then bounds the pass at 284,672 slots, at most 515
ticks, and limit plus pass stays at or below 8,706 ticks. The clamp keeps
every valid entry's age below ``AGE_CLAMP`` plus one pass by the same margin.

The measurement bench of the bank (``make sweep-pass``) preloads every entry
old and runs each traffic on the D1 and E0 banks. An update in every slot on
one entry gives a pass of 91,121 cycles on both. Traffic that also leaves the
slot before each of the hammered macro's turns empty gives 91,633 cycles on
E0, and none of that macro's 255 old entries ages out in 400,000 cycles on a
copy of E0's bank without the hold. The longest pass measured on E0, 100,239
cycles, comes from traffic that puts each visit of the hammered macro in a
slot that took a record, so that every notice waits its full 16 slots.

The typical pass is shorter. With no updates it is 1,024 x 2 slots, about
4,096 cycles. At full uniform load half of the slots carry an update, one
sweep attempt in eight is cancelled and retried in the next slot, and a pass
takes about 4,400 cycles. The reference model's slot-level estimate of these
rules gives 4,423 cycles at half load and 4,830 cycles with an update in every
slot (mean of 20 runs).

7.9 Clear
---------

On leaving reset the bank writes zeros to every row of all four macros, one
row of each macro per cycle, and holds ``busy`` at 1. Row 0 is already written
while reset is held, and rows 0 to 255 are written in the 256 cycles after the
partition's reset register releases. Meanwhile ``record_in_ready`` is 0 and
the sweep is stopped. ``record_in_ready`` can first be 1 in cycle 256 after
the release.

8 Score shard
=============

Each shard holds one row of eight 8-bit scores for each of its partition's 128
destinations in one 128x64 macro. Byte *j* of a row (bits ``8*j+7:8*j``) is
path *j*. A shard receives at most one score every two cycles. It reads the
row ``score_dest`` at the next edge, replaces byte ``score_path`` with
``score_value``, picks the best path and, at the following edge, writes the
row and registers the report. A following read always sees the write, so no
forwarding is needed.

The pick is a flat comparison of all 28 pairs of scores. The highest score
wins and the lowest path number wins a tie. A row with every score 0 reports
path 0 with score 0. The report gives ``{d[1:0], score_dest}`` as the
destination, and REPORTS[d] adds 1 for each report. After a core reset each
shard clears its 128 rows in 128 cycles, within the banks' longer clear, so a
score never reaches a clearing shard.

Bits [8:7] of the report destination come from registers that are loaded
from the shard's ``SHARD_INDEX`` parameter. It is set on each ``score_shard``
instance and never on ``telemetry_pipe``, which stays one design for all four
instances.

9 Configuration and counters
============================

APB is 32 bits wide with a 12-bit byte address. The APB slave and one half of
a four-phase request and acknowledge handshake run on ``pclk``. The other half,
the register file and the configuration bus to the partitions run on ``clk``.
Address, write data and read data are held stable while the handshake is open,
so they cross as qualified data. The configuration bus has two register
stages, one at the register file and one beside each partition, so that the
flight across the partition column and the partition's decode each have a
cycle. An access to a core register takes at least
three ``pclk`` wait cycles. The core half's held read data and error flag have
no reset, because the handshake qualifies them.

Configuration holds the weight table (16 weights of 8 bits), the age limit
(13 bits, ticks), the age-out enable and the three score shifts. A write goes
to all four partitions at once. Counters are 32 bits and are loaded by a
write. Up to D0 every counter wraps. In D1 the partition's MALFORMED and
DISCARDED stop at all ones, and the others still wrap (section 20). The
partition counts stacks, records, malformed and discarded stacks, updates
and age-outs, and its counters are read over the configuration bus.
The top counts drops by destination partition and reports by shard. The
interface specification gives the register map, the bus timing and the outcome
of every access that meets another event.

10 Scan and clock gating
========================

The design is full scan, and every flip-flop is on a chain. A chain never
mixes ``clk`` and ``pclk``, so no lockup latch is needed. Each partition has 4
chains. The top has 4 ``clk`` chains and 1 ``pclk`` chain. The 21 chains use
``scan_in`` and ``scan_out`` as follows: bits ``[4p+3:4p]`` for partition *p*,
bits ``[19:16]`` for the top's ``clk`` chains and bit 20 for its ``pclk``
chain. Chains are stitched in layout, and the RTL ties the ``scan_out`` bits
low. Scan shift runs at 100 MHz. The SRAM macros are not on chains.

The top's chains are stitched twice. After placement they join flops by
location, so that the placed design can be timed and checked. Once the clock
tree is built they are stitched again in tree order, depth first from the
clock port, with the nearest branch taken first at every branch point. The
flops of one leaf are then consecutive, and two consecutive leaves share the
deepest branch that the tree allows. A link between two leaves sees the 5%
derate only on the tree below their common branch, so far fewer links need
hold buffers. The ``clk`` order is cut into four chains of equal length, and
the ``pclk`` tree gives chain 20. No chain ends on the first stage of a
synchronizer.

Clock gating uses the kit's integrated clock gate behind the ``clock_gate``
wrapper. Its test enable comes from ``scan_en``, so every gated flip-flop
shifts in ``shift`` mode. ``test_mode`` forces the reset synchronizer outputs
inactive and has no other use.

11 Floorplan
============

The top outline is a rectangle about 155 um wide and 510 um tall, fixed at RTL
freeze. The four partitions stand in one column with ``u_pipe0`` at the north,
each about 115 by 115 um at 54% utilization. Their west edges lie one channel
from the die's west edge, so each pipe's pins run straight from the top's west
edge to the partition's pin field through one top buffer. Channels between
partitions, and between partitions and the die edges, are at most 12 um wide
and hold only top wiring, repeaters and port buffers.

The top's own logic stands in a region about 28 um wide along the east edge.
Each partition's crossbar queues, select, score shard and shard SRAM sit
beside that partition, so score traffic and path reports are local. The APB
slave, bridge, register file and timestamp register sit at the north end of
the region, near the APB and time pins.

The outline is built up as follows.

=========  ======================================================  ======
Direction  Parts                                                   Size
=========  ======================================================  ======
Width      west channel 12 um, partition 115 um, top region 28 um  155 um
Height     four partitions of 115 um, five channels of 10 um       510 um
=========  ======================================================  ======

Inside a partition the byte aligner sits under the west pin field, the hop
lanes and reducer in the middle, and the metric bank in the east half. The
four bank SRAMs (16.72 by 42.0 um each) stand in the east half in two pairs,
flush with the north and south core edges and with their pins facing the bank
logic. They leave about 31 um in the middle of the east edge for the record,
score, configuration and time pins. The shard SRAM (16.72 by 21.6 um) fits the
top region's width.

The pins of each level are placed on the sides given below.

=====  =======================================  ==================================================
Side   Top                                      Partition
=====  =======================================  ==================================================
West   pipe inputs, 2,336 pins                  ``pipe_*``, 584 pins
East   path reports                             ``record_*``, ``score_*``, ``config_*``, ``busy``,
                                                ``timestamp``, ``clk``, ``rst_n``
North  APB, ``timestamp``, clocks, resets       none
South  ``scan_en``, ``test_mode``, scan chains  ``scan_en``, ``test_mode``, scan chains
=====  =======================================  ==================================================

Partitions route signals on M1 to M6 and carry their supply straps on M5 and
M6, with supply pins on M6. The top routes signals up to M7 and carries its
power mesh on M7, M8 and M9. The static IR-drop limit of 3% per rail is shared
as 1.0% inside a partition and 2.0% at the top, because the drops of the two
levels add. For IR analysis each 256x64 macro is taken at 1.5 mW and each
128x64 macro at 1.0 mW, 28 mW for the 20 macros.

12 Sizes and margins
====================

12.1 Pins and buses
-------------------

A pipe has 584 inputs: valid 1, last 1, data 512, offset 6, hops 4, bitmap
16, destination 9, path 3 and time 32. The four pipes give 2,336 west pins
along the partitions' west edges, 4 x 115 um = 460 um, a pitch of 0.197 um.
That is more than four tracks of the 0.048 um horizontal M4 pitch for every
pin. The record bus is 78 bits and a valid, 79 wires out of each partition and
79 into it with ``record_in_ready`` beside them. The four source buses that
run the column, 316 wires, use about a third of the vertical M5 and M7 tracks
across the 28 um top region (583 and 437 tracks).

12.2 Port budgets
-----------------

The top's budgets are fixed by the requirements and stay in ps when the clock
rises: 440 ps input delay on the pipe inputs, 360 ps on ``timestamp``, 340 ps
output delay on the path reports and 4 ns each way on APB.

The partition's budgets are derived from them. Both levels count port delays
from the mean clock arrival at their own registers, and for the pipe inputs
the two references differ. The partition's input delay on ``pipe_*`` is
therefore the sum of four terms, measured at the slow corner on the worst
pipe pin. The A0 terms were measured on the routed layouts of commit 6de2c10,
and the C0 terms on the first routed C0 layouts of both levels (``make
report-pipe-budget``, worst pin ``u_pipe0/pipe_data[508]``).

==============================================================  ======  ======
Term                                                            A0      C0
                                                                (ps)    (ps)
==============================================================  ======  ======
Parser budget at the top port                                   440     440
Top port buffer and west channel, less the driver that the      40      40
partition's own timing already models (A0 measured 35 to 45,
C0 39.5)
Partition registers clocked before the top's register mean      35      37
(A0 measured 22 to 35, C0 36.3)
Derates on the top's clock path to the partition pin, which     30      30
the partition does not see (A0 measured 30, C0 29.1)
Input delay of ``pipe_*`` in the partition                      545     547
==============================================================  ======  ======

The rest of the cycle, less the setup uncertainty, is left to the partition,
which is 319 ps at B0, 317 ps at C0 and 356 ps at A0 to the beat capture
register at the pin field. An earlier split of 470 ps counted only the port
buffer, and left the top's worst pipe input (``pipe3_valid``) closing on the
partition's own margin. Measured in the same way on the layouts of release
run 2, the four instances see 547.7 to 552.7 ps at A0, because the top's
registers stand later against the partitions' than on the layouts of commit
6de2c10. The partition's own sign-off at 545 ps is therefore up to 7.7 ps
optimistic on those layouts, which flat timing across both levels covers
(+16.6 ps at A0). A0 and B0 keep 545 ps as released.

The minimum input delay on ``pipe_*`` is 0 at the partition's mean clock
arrival. Every register behind a pipe input, and every clock gate enable that
a pipe input reaches, therefore needs a little over the hold uncertainty of
delay, since the 5% derates on the partition's own tree stand against it.
Hold repair puts 1,611 delay cells behind the pipe inputs for this, 65% of
the partition's 2,482 hold cells (cell census of release run 2).
They cost no setup, because the pipe inputs have over 100 ps of slack beyond
the first registers.

The other ports between the partition and the top share the cycle between
the two levels. The port delay in the partition's constraints is the top's
part of the path, a fixed share of the period, and the partition's part is
the period less that delay. The table follows the partition's SDC. Every
delay is counted from the mean clock arrival, and every minimum delay is 0.
The ``pipe_*`` delay stays in ps at every period, and for C0 it is the
547 ps derived above. The C0 top's run from ``u_pipe0`` to its scan ports
on the south edge takes 296 ps besides the 250 ps outside, more than the
40% share leaves it, so C0 gives the top 65% of the scan ports' cycle.

====================  =====  =====  ===========  ===========  ===========  ==============================================
Partition port        Dir.   Top    A0 delay     B0 delay     C0 delay     Top side of the path
                             share  (925.9 ps)   (888.9 ps)   (888.9 ps)
====================  =====  =====  ===========  ===========  ===========  ==============================================
``pipe_*``            in     fixed  545          545          547          parser budget, port buffer, west channel and
                                                                           the clock terms above
``timestamp``         in     60%    556          533          533          timestamp register at the north, stack flight
``record_out_*``      out    65%    602          578          578          flight up to three partitions, queue write
``record_in_*``       in     45%    417          400          400          queue head, round-robin select, east wire
``record_in_ready``   out    50%    463          444          444          pop of the round-robin select
``score_*``           out    50%    463          444          444          shard SRAM address and data setup
``config_*``          in     35%    324          311          311          second configuration stage beside the
                                                                           partition
``config_rdata``      out    60%    556          533          533          stack flight, register file read multiplexer
``busy``              out    60%    556          533          533          stack flight into the status register
``rst_n``             in     50%    463          444          444          reset register of the partition, beside it
``scan_in``           in     40%    370          356          578 (65%)    top scan ports on the south edge
``scan_out``          out    40%    370          356          578 (65%)    top scan ports on the south edge
====================  =====  =====  ===========  ===========  ===========  ==============================================

At A0, for example, the partition keeps 925.9 - 602 = 324 ps from the
``record_out`` register to its pins, and 925.9 - 324 = 602 ps from the
``config_*`` pins to its registers. Every partition port is registered at
the partition's edge except ``record_in_*``, which steers the bank's SRAM
address, and ``config_*``, which is decoded into the configuration and
counter registers in the same cycle. Those two keep the larger share inside
the partition, and the top registers its configuration bus a second time
beside each partition for that reason (section 9). In ``shift`` mode the
same shares apply to the 10 ns period, so the scan ports get 4,000 ps
(6,500 ps at C0).

13 Protocol models
==================

Two explicit-state models, written in the Murphi language, check the bridge
handshake and the bank pipeline ahead of the RTL. ``make model`` runs both,
then runs each model's planted faults, which must fail. It runs outside CI.
The results of the last run are given below.

=============  =========  ===========  =====  ========
Model          States     Rules fired  Time   Result
=============  =========  ===========  =====  ========
Bridge            52,750      363,278  < 1 s  no error
Bank pipeline  5,695,146   19,329,713  30 s   no error
=============  =========  ===========  =====  ========

13.1 Bridge
-----------

The bridge model holds the APB master, both halves of the bridge and the
synchronizers of the request, the acknowledge and the core-reset level. Each
synchronizer passes a change after one or two edges of its receiving clock.
The clocks interleave freely, with at least two ``clk`` edges in every
``pclk`` cycle. Either reset can be asserted at any time, alone or with the
other, and ends only once the condition of section 2.4 is met.

The model checks that no access is performed twice, that ``pready`` without
``pslverr`` answers only a performed access with its own response, and that
``pslverr`` answers only an access that was not performed or whose effect a
core reset has cleared. It also checks that the held address and data never
change while the core half can take a request, that no state deadlocks after
the last reset, and that both halves can always return to idle.

The register file is reduced to an access of any length, and address and data
to a tag for each transfer. Errors for unmapped addresses, clock ratios below
two and resets shorter than section 2.4 allows are not modelled.

13.2 Bank pipeline
------------------

The bank model runs cycle by cycle with two macros of two rows, four entries.
It holds the queue head, ``record_in_ready``, both operations through the
read-data register, stage 1, stage 2 and forwarding, the score register, the
sweep with its pointers, skip counts, forced slot and hold (section 7.6),
the cancellation of a sweep write, and the notice register with its
cancellation and forcing (section 7.7). The
stored time has two bits, ``AGE_LIMIT`` is 0, and ``NOTICE_WAIT`` and
``SWEEP_WAIT`` are 2.

The model checks that no macro is read or written twice at one edge, that no
sweep write lands on an entry an update has already read, and that every
update starts from the entry as committed by all earlier operations. A notice
is never sent for a valid entry or while an update to it is in flight, the
scores of one entry reach the shard in update order, the queue head waits at
most one slot in a row, and a notice waits at most ``NOTICE_WAIT`` + 2 slots.
A slot is forced idle only after a read edge that took a record, a notice's
slot only after two, and a forced notice slot sends its notice unless an
update cancels it. A macro whose skip count has reached ``SWEEP_WAIT`` is
skipped at most once more before it is swept. Planted faults that restore the
forced-slot rule of A0 to D1, or remove the hold, each fail.

To finish within five minutes the model leaves out the averages and the
weight and score arithmetic, records to the fourth entry (which is still
swept), sample times older than the current time, age-out disabled and so the
clamp, the SRAM clear, configuration changes, the round-robin over the source
queues and the shard.

14 Planned and measured figures
===============================

Every figure in this specification is planned. The figures below are measured
by the runs and the testbench.

Status. The measured values are kept in the project README with the run that
gave each, and remain pending in this table.

========================================  ==========  ===================
Figure                                    Planned     Measured
========================================  ==========  ===================
Cells per partition                       25,000      pending (runs)
Cells at the top                          16,000      pending (runs)
Partition utilization                     54%         pending (runs)
Latency, first beat to report, bank idle  16 or 17    pending (testbench)
Records per cycle, sustained workload     1.0         pending (testbench)
Dropped records, sustained workload       0           pending (testbench)
West channel buffer and wire              40 ps       pending (runs)
Static IR drop, partition and top         1.0%, 2.0%  pending (runs)
WNS at 925.9 ps and 888.9 ps              0 ps        pending (runs)
========================================  ==========  ===================

15 Outlines and RTL freeze
==========================

The RTL is frozen. The first full pass of both levels called for one RTL
change: a second register stage of the top's configuration bus beside each
partition (section 9), because the held address and data could not cross
the partition column and meet the partition's decode in one cycle (setup
19.0 ps short at five endpoints of the top). With it the top meets the A0
period. From the freeze on, the RTL, the netlist function, the clock trees,
the macros, the pins and the power grid of A0 and B0 change only through an
ECO, as the B0 revision requires. The C0 derivative lays the same RTL out
again on outlines of its own (section 17).

The A0 and B0 outlines are fixed as below. The partition core was sized
from the synthesized area for 50% at placement, so as to land near 54% after
routing, and the top follows it. Release run 2 measured 52.57% (section
17.2). The top's channels are 11.66 um on the west side and
8.64, 6.48, 6.48, 6.48 and 10.26 um between the partitions from south to
north.

==============  ====================  ====================  ============
Level           Die                   Core                  Die area
==============  ====================  ====================  ============
telemetry_pipe  114.48 by 114.48 um   112.32 by 112.32 um   13,106 um2
dargaville      154.17 by 496.26 um   154.17 by 496.26 um   76,508 um2
==============  ====================  ====================  ============

16 B0 speed bin
===============

B0 runs ``clk`` at 1.125 GHz (888.9 ps) and is made from the routed A0
databases by timing ECO. The RTL, the netlist function, the clock trees,
the macros, the pins, the outlines and the power grid are those of A0. The
port budgets stay in ps (440 ps on the pipe inputs, 360 ps on
``timestamp``, 340 ps on the reports and 4 ns on APB), and ``pclk`` and the
scan shift clock stay at 10 ns. The partition keeps its own budgets of
section 12.2, the shares of the cycle taken at 888.9 ps.

The partition's ECO is made once and serves all four instances, so it
closes the partition against its own budgets at 888.9 ps. The top's ECO then
closes the top on the B0 partition's views. At each level, at most 3% of the
standard cells may be resized, changed in threshold voltage, added or moved,
and SLVT cells stay at or below 32%. Each round is a script on the routed
database. It swaps threshold voltages by slack first, because a swap keeps
every wire, then sizes and buffers with 20 ps (partition) or 30 ps (top) of
setup in hand, and repairs hold only where an edit broke it. It legalizes
only the new and resized cells and routes only the nets whose pins changed.
The rounds and their figures are recorded in 'B0 timing ECO, rounds of both
levels'.

A B0 top wire may not touch the B0 partition's metal. The top's wires may
enter a partition outline by the 200 nm left open at its pin edges, so a
partition ECO that routes near that edge can meet a top wire that A0 left
there. The top's second round routes such nets again.

17 C0 die-shrink derivative
===========================

C0 is the frozen RTL of A0, synthesized and laid out again at 888.9 ps
(1.125 GHz, the B0 speed bin), on outlines sized from the measured layouts so
that the routed partition meets the 54% utilization of section 11. A0 and B0
stay exactly as released, with their files and results. The figures of this
section name release run 2 (commit 353a875) where they are measured, and are
planned otherwise.

17.1 Differences from A0 and B0
-------------------------------

The table gives what C0 changes.

=================================  ============================================  ===========================================
Item                               C0                                            A0 and B0
=================================  ============================================  ===========================================
``clk`` period                     888.9 ps from synthesis on                    925.9 ps, and 888.9 ps by ECO at B0
Outlines                           re-derived (sections 17.2 and 17.4)           section 15
Clock trees, placement, routing    built afresh on the C0 outlines               A0's, changed only by the B0 ECO
Top shift-mode crossing bound      888.9 ps (section 17.6)                       925.9 ps
=================================  ============================================  ===========================================

Everything else is that of A0. The RTL is the frozen RTL with ``MAX_HOPS``
at 8, and the design is full scan with clock gating as in section 10. The
limits stay: the port budgets in ps of section 12.2, ``pclk`` and the scan
shift clock at 10 ns, 25 ps setup and 8 ps hold uncertainty, 5% OCV, SLVT at
most 32% of the cells at each level, a static IR drop of 1.0% in the
partition and 2.0% at the top, the routing layers of section 11, the outline
rules and pin sides of section 11 and channels of at most 12 um. C0 is laid
out afresh and not made by ECO, so the 3% limit on changed cells does not
apply to it.

17.2 Partition outline
----------------------

The partition keeps its core height of 112.32 um and takes the shrink in
width, for three reasons.

* The bank SRAMs (16.72 by 42.0 um each) stand in two pairs flush with the
  north and south core edges. They leave a gap of 28.32 um in the middle of
  the east edge, and a pin field of 27.24 um inside the 0.54 um keep-outs,
  for the 268 east pins: ``record_out_*`` and ``record_in_*`` (79 each),
  ``record_in_ready``, ``score_*`` (19), ``config_*`` (40),
  ``config_rdata`` (32), ``busy``, ``timestamp`` (15), ``clk`` and
  ``rst_n``. They alternate between M4 and M6, 134 on each. A0's global
  route ran one track over on a horizontal edge of that gap (capacity 14
  against 15) until M4 and M6 kept 80% of their tracks
  ('telemetry_pipe floorplan, run 2').
* A square core of about 110 um would narrow the gap. At 110.70 um, the 54%
  square on whole row pairs at the area estimated below, the gap is
  26.70 um and the pin field 25.62 um, 6.3% more pins per um; at 110.16 um
  they are 26.16 um and 25.08 um, 8.6% more. It would also bring the
  584-pin west field from a pitch of 0.196 um (114.48 um / 584) to about
  0.193 um, just over four M4 tracks of 0.048 um.
* A height cut gives the top little. The top places the partitions on an
  8.64 um step, so every partition die height from about 111 um to 119.6 um
  keeps the partition pitch of 120.96 um. The top then loses the cut only
  once, at its north end, and the middle channels widen: at a partition
  height of 111.24 um the top is 493.02 um tall and the three middle
  channels are 9.72 um. A cut of 3.24 um saves about 490 um2 of the top in
  height and about 1,608 um2 in width.

The core width is derived from the occupied area of a C0 trial layout after
routing, that is its standard cells, taps and SRAMs without fill and decap,
as the utilization check counts them:

.. code-block:: text

   core width = occupied area / (0.54 x 112.32 um)

The width must be a whole number of sites (0.054 um), and the outline script
takes a given core only in steps of ten sites (0.54 um). The partition's
vertical supply straps run on M5 at a pitch of 5.4 um from the west core
edge whatever the width (M6 carries the horizontal ones), and the bank SRAMs
carry their own M5 straps at 2.7 um, so any such width keeps every strap on
its pitch.

The first trial (run 'telemetry_pipe_c0, trial 1') took the width a whole
strap pitch below A0's, 106.92 um, on the estimate that the early clock of
section 17.3 would remove the delay cells behind ``pipe_*``. It removed
almost none and added others, so the estimate was replaced by that trial's
measured area without the early clock, which is A0's. The table gives the
derivation.

=====================================================  ============  ===================================================
Figure                                                 um2 or um     Source
=====================================================  ============  ===================================================
Occupied area of the A0 partition (52.57% of           6,632.3       cells 3,765.4, taps 57.9, SRAMs 2,809.0 um2
112.32 x 112.32 um)                                                  (release run 2)
Synthesized cell area, C0 against A0                   -4.3          3,109.8 against 3,114.1 um2 at 888.9 ps
Estimated C0 occupied area                             6,628.0
Core width at 54%                                      109.28        the formula above
Core width, whole tens of sites                        109.08        estimated utilization 54.1%
=====================================================  ============  ===================================================

The utilization check accepts 53.0% to 57.5% (54% less 1.0 point, plus 3.5
points, as derived in 'Checks', section 2.4). A core of 109.08 um stays in
the band for any occupied area from 6,493 to 7,045 um2. The second trial
(run 'telemetry_pipe_c0, trial 2') measures the area on this core.

17.3 Clock of the pipe input registers
--------------------------------------

In release run 2, 1,611 delay cells sit behind the pipe inputs of each
partition, 6.4% of its 25,118 cells and 6,444 on the chip (hold census of
the A0 layout). They follow from the minimum input delay of 0 on ``pipe_*``
at the mean clock arrival (section 12.2). Every register behind a pipe
input, and every clock gate enable that one reaches, needs a little over the
8 ps hold uncertainty of delay, plus the derates on the partition's own
tree.

C0 keeps that constraint. The plan was to clock those registers early
instead, within two bounds at the slow corner:

* sign-off's skew limit at port registers, 5% of the period, which is
  44.4 ps at 888.9 ps (A0 measured 10.3 ps), and
* the setup budget from the pipe inputs to the beat capture register,
  888.9 - 545 - 25 = 318.9 ps.

Both levels count the port delay from the mean arrival, so a register
clocked *t* ps early loses *t* ps of that setup budget and gains *t* ps of
hold, scaled to the fast corner by the tree's delay there. In release run 2
the partition's mean clock arrival is 183.7 ps at the slow corner and
107.5 ps at the fast corner, a ratio of 0.585.

The registers behind ``pipe_*`` (1,077 flip-flops) sit behind two clock
gates, ``u_extractor.capture_gate`` and ``u_extractor.second_gate``, which
the root buffer drives. The first trial took both gates' clock from the
clock port's net, one root buffer earlier. The port registers then stood up
to 32.6 ps before the mean at the slow corner and 22.0 ps at the fast
corner, inside the limit, but the delay cells on the pipe inputs fell only
from 1,160 to 1,098 after the tree (hold repair), while 459 new hold cells
went in front of ``u_extractor.flagged_word``. Two causes stand against the
plan:

* Hold repair after the clock tree and on global routes keeps a 10 ps
  margin, so each pipe input
  needs its register about 28 ps before the mean at the fast corner to go
  without a delay cell. At the tree's ratio that is about 48 ps at the slow
  corner, over the 44.4 ps limit. A smaller offset saves picoseconds but not
  cells, since one delay cell is the least that repair can add.
* The beat registers feed the byte aligner's first registers through a few
  gates. Clocking them early moves the same hold need from the pipe inputs
  onto those paths.

C0 therefore keeps the tree as built, like A0, and the delay cells stay
with their cause, the minimum input delay of 0 at the mean arrival.

17.4 Top outline
----------------

The top keeps its column and channel rules. The west channel of 12 um is
rounded down to 11.664 um on the 0.432 um grid, and the partitions stand on
the 8.64 um step, so the channels remain 8.64, 6.48, 6.48, 6.48 and 10.26 um
from south to north. The die height of 496.26 um holds while the partition's
height does. The die width is the sum below, rounded up to a whole site.

.. code-block:: text

   die width = west channel + partition die width + top region width

The top region's width is derived from the wiring and the cells that it
holds. The table gives the routed A0 top of release run 2, measured from its
final DEF.

==================================================  ===========================================================
Figure                                              A0 measured
==================================================  ===========================================================
Region                                              x = 126.144 to 154.170 um, 28.026 um wide
Vertical tracks across the region                   M3 778, M5 583, M7 437
Source-bus wires across each channel (316 bits)     316 to 318: M3 136 to 140, M5 118 to 131, M7 47 to 62
Vertical wires across the busiest cut               786 (M3 322, M5 278, M7 186), 44% of the tracks, at
                                                    y = 319.8 um beside ``u_pipe1``
Vertical wire length, share of the track length     M3 25.1%, M5 31.8%, M7 24.6%
==================================================  ===========================================================

Section 12.1 planned the four buses on M5 and M7, at about a third of their
tracks. The router put about 44% of their crossings on M3, and across a
channel they take about 18% of the M5 and M7 tracks. All vertical wiring
together fills about a third of M5 and a quarter of M7.

The cells are fenced into one region for each destination and a control
region at the north end. The table gives their contents. Each score SRAM
(``fakeram7_128x64``, 16.72 by 21.6 um, 361.2 um2) stands flush with the
east edge with a grid halo of 1.0 um.

=============  ======  =====  =========  =====  =====  ===========  ==========
Region         Height  Cells  Cell area  Taps   SRAM   Utilization  Width at
               (um)           (um2)      (um2)  (um2)  at 28.0 um   54% (um)
=============  ======  =====  =========  =====  =====  ===========  ==========
Control        36.00   3,232  517.6      8.7    0      52.2%        27.07
Destination 0  91.98   4,505  825.5      23.4   361.2  46.9%        24.36
Destination 1  120.96  5,340  892.7      31.0   361.2  37.9%        19.67
Destination 2  120.96  5,013  865.0      31.0   361.2  37.1%        19.25
Destination 3  126.36  4,030  784.8      31.9   361.2  33.3%        17.26
=============  ======  =====  =========  =====  =====  ===========  ==========

Fence density alone would allow a narrower region. At 54% in each fence
the north end binds: the control region and destination 0 hold
1,736.4 um2 in 127.98 um, which needs 25.13 um once the control region grows
from 36 to 39 um. The wiring does not allow it. Each score SRAM blocks M1 to
M4 over 16.72 um of the region's width, so within its 21.6 um of height the
vertical wires that stay below M5 must pass in the strip between the
partition's east edge and the SRAM. The table counts the vertical wires of
the routed A0 top across a cut through the middle of ``u_pipe1`` and across
cuts through the rows of two score SRAMs.

==============================  =====  =====  =====  =====
Cut (y, um)                     M3     M5     M7     Total
==============================  =====  =====  =====  =====
307.8, middle of ``u_pipe1``    324    267    158    749
287.28, shard SRAM 1            216    334    200    750
410.67, shard SRAM 0            213    299    180    692
==============================  =====  =====  =====  =====

At A0 the strip beside each score SRAM is 11.29 um wide, 313 M3 tracks or
219 after the top's M3 adjustment of 30%, and A0 already used 216 of them.
Its global route left 7 of its 19 congested gcells in the rows of shard
SRAM 1 and 6 in those of shard SRAM 0. The region width is therefore the
SRAM, its 0.02 um site rounding and A0's strip:

.. code-block:: text

   region width = 16.72 + 0.02 + 11.29 = 28.03 um, taken as 28.0 um

A first C0 top trial with the fence-density width of 25.2 um (and a 39 um
control region) confirmed this (run 'dargaville_c0, trials'). With the strip
cut to 8.48 um its global route left 100 congested gcells, most beside the
score SRAMs, against 18 at 28.0 um, and its setup slack after routing was
+5.1 ps against +17.2 ps. The region keeps 28.0 um and the control region
36.0 um, the A0 values, now derived. The region and control height are
settings of the top's plan.

The top die is 11.664 + 111.24 + 28.0 um, rounded up to 150.93 um, which
leaves a region of 28.026 um as at A0.

The 44 scan pins stay on the south edge, but C0 places them under the
partitions' own scan pins (x = 34.2 to 43.5 um) rather than under the top's
region (A0 x = 126.2 to 135.4 um). At 888.9 ps the chains of ``u_pipe0``,
from the south edge to the partition 372 um north, bound the top: with the
pins under the region their ports missed setup by 3.2 ps at the top's
sign-off and by 8.7 ps in flat timing, and under the partitions the wires
run straight up the column (run 'dargaville_c0, trials').

Each partition takes its whole register tree from one clock pin, so a pin
that the top's tree reaches late shifts every port path of that partition.
On the first C0 tops the tree reached ``u_pipe0/clk`` 16 to 28 ps after the
other partitions' pins, which cost flat timing 0.9 ps of hold on its pipe
inputs and 10.9 ps of setup on its scan outputs. After the tree, the C0 top
therefore sizes up the leaf buffer and the leaf's driver of every partition
clock pin more than 5 ps later than the earliest to the largest tree buffer. The width cut of 3.24 um in the
partition is the whole saving of the top. This width also keeps the top's
last M9 VDD strap, centred at 148.0 um, inside the die. At 148.122 um the
grid generator left that strap out.

17.5 Power grid, IR sources and pins
------------------------------------

The supply grids, the IR-drop sources and the pins of both levels are made by
the same scripts as at A0, computed from the C0 outlines, with the strap
layers and pitches of section 11. The partition's pin fields keep their
sides and counts (584 west, 268 east, 10 south), and the west pitch is
unchanged because the height is. A0 and B0 list the top's bumps for
sign-off by coordinate, for the 154.17 um die. For C0 a committed script
writes that list from the outline: a checkerboard on a 43.2 um pitch, one
bump on every fourth M9 strap pair (a 10.8 um strap pitch), VDD and VSS
alternating. On the C0 die the list is the same as A0's, 22 bumps of each
rail in four columns and eleven rows.

17.6 Timing
-----------

C0 is signed off at 888.9 ps directly, with the limits of section 17.1, and
has no ECO round and no frozen table. The top bounds each crossing between
``clk`` and ``pclk``, and each reset pin to its synchronizer, by one core
period. At C0 that bound follows the functional period, 888.9 ps, in both
modes. A0 and B0 keep 925.9 ps in ``shift`` mode, so sign-off reports the
``max_delays_ns`` of ``dargaville_b0`` as 0.8889 + 0.9259 ns (1.8148 ns).
C0 has mode constraints, sign-off configurations and plan settings of its
own and shares every script with A0. Each new script setting defaults to its
A0 value, so the A0 and B0 files stay as released.

17.7 Planned and measured figures
---------------------------------

The table compares A0 with the C0 plan and with C0 as release run 3 built
it (commit ce78884). The A0 figures are those of release run 2, which
release run 3 repeats.

======================================  =====================  =====================  =====================
Figure                                  A0                     C0 planned             C0 measured
======================================  =====================  =====================  =====================
Partition core                          112.32 by 112.32 um    109.08 by 112.32 um    as planned
Partition die                           114.48 by 114.48 um    111.24 by 114.48 um    as planned
Partition die area                      13,106 um2             12,735 um2             12,735 um2
Occupied area after routing             6,632.3 um2            6,628.0 um2            6,644.3 um2
Partition utilization after routing     52.57% (52.66% at B0)  54.1%                  54.23%
Delay cells behind ``pipe_*``, chip     6,444                  fewer                  6,738
Top region width                        28.026 um              28.026 um              as planned
Control region height                   36.0 um                36.0 um                as planned
Top die                                 154.17 by 496.26 um    150.93 by 496.26 um    as planned
Top die area                            76,508 um2             74,901 um2             74,901 um2
Channels, west and south to north       11.664, 8.64, 6.48,    the same               the same
                                        6.48, 6.48, 10.26 um
======================================  =====================  =====================  =====================

The delay cells behind the pipe inputs did not fall: each C0 partition holds
1,545 (A0 1,611), and the C0 top puts 558 more in front of the partitions'
pipe pins, where A0's top puts none (section 17.3 and 'Release run 3').

18 C1 counter-write ECO
=======================

C1 is a functional ECO of C0. It changes one outcome at the registers, a
counter write that meets an increment of the same counter, and keeps
everything else of C0 (section 17), which stays exactly as released. The
figures of this section are planned, except the C0 cell counts, which
release run 3 measured.

18.1 Change and reason
----------------------

Up to C0, a write to a counter at the edge of one of its increments loads
the written value, and the increment is lost. Software that clears a counter
by writing 0 at the start of a measuring interval therefore loses the event
of that cycle, and a ``DROPS[d]`` write can lose up to four drops. In C1 the
counter loads the written value plus the increment of that edge, modulo
2^32.

Reads, addresses, resets, the clock gates' enables (write, increment or
reset) and every other outcome of the interface specification stay as in
C0. No register, flip-flop, port, clock gate or macro is added, so the scan
chains are unchanged. The RTL change is a patch in ``eco/c1/`` that make
applies to a copy of the RTL (``make c1-source``), so the released RTL and
testbench stay as they are.

18.2 Counter outcome
--------------------

The table gives what a counter loads when a write meets an increment of the
same counter at the counter's edge. W is the written value and n the
increment at that edge. A write that meets no increment loads W in every
revision.

=================================  =========  ==========================  =========================  ================
Counter                            Increment  Edge of the increment       A0, B0 and C0              C1
=================================  =========  ==========================  =========================  ================
STACKS to AGEOUTS, each partition  0 or 1     the event's own edge        W, the increment is lost   (W + n) mod 2^32
``DROPS[d]``, top                  0 to 4     one cycle after the drops   W, the drops are lost      (W + n) mod 2^32
``REPORTS[s]``, top                0 or 1     one cycle after the report  W, the report is lost      (W + n) mod 2^32
=================================  =========  ==========================  =========================  ================

A write takes effect at the first ``clk`` edge after its access pulse for
``DROPS`` and ``REPORTS``, and at the third for a partition counter
(interface specification, section 4). Drops and reports are registered once
before their counters, so a top counter write meets the drops or the report
of the cycle before its edge. The interface specification, section 8, gives
the cases that verification checks.

18.3 One sum per level
----------------------

Only one counter is written in a cycle, so each level forms one 32-bit sum,
the write data plus the addressed counter's increment, and feeds it to every
counter's load path in place of the write data. A counter that is not
written ignores the sum, as it ignored the write data in C0, and the
configuration registers keep the plain write data. The table gives the
operands of each level's sum.

==============  ================  ===========================================  ====================
Level           Write data        Increment                                    Selected by
==============  ================  ===========================================  ====================
telemetry_pipe  ``config_wdata``  event of the addressed counter, 0 or 1       ``config_addr``
dargaville      ``access_wdata``  ``drop_increment[a]``, 0 to 4, or            ``access_address``
                                  ``report_increment[a]``, 0 or 1
==============  ================  ===========================================  ====================

The top's sum uses ``access_wdata``, the bridge's ``clk`` register, and
never the configuration bus's held write data. The bus loads its data only
for an access to a partition, so after a configuration write of 0x0000_1000
a sum taken from the bus would load 0x0000_1001 for a ``REPORTS[s]`` write
of 0 that meets a report. Because ``access_wdata`` is a ``clk`` register, the sum crosses no clock
domain. The add is a full 32-bit add at both levels. An adder on the low
bits alone gives wrong sums, for example 0x0000_0000 instead of 0x0000_0008
for a ``DROPS`` write of 0x0000_0007 that meets one drop.

18.4 ECO round
--------------

C0's layout is otherwise final, so C1 is made as a scripted round on the
routed C0 database of each level, as B0 was made on A0 (section 16). The
round finds by query the pins where the write data enters each counter
bit's load logic, inserts the adder and its increment select there, and
counts the changed cells before sign-off. It then repairs setup and hold
where the insertion broke them, legalizes the new and resized cells with
every unchanged cell locked in place, and routes only the nets whose pins
changed. Each level's C1 netlist is proved equal to the patched RTL.

Copying the changed registers' fan-in cones from a new synthesis is not
used. Every counter flip-flop changes (192 in the partition, 256 at the
top), so a cone copy would replace every counter's incrementer, load
multiplexer and decode. The table compares both methods with the limit of
3% of each level's standard cells, which counts added, removed, resized,
moved and threshold-swapped cells. The inserted cells are counted before
timing and hold repair.

==============  ========  =========  =====================  ===================
Level           C0 cells  3% limit   Cone copy, estimated   Inserted, estimated
==============  ========  =========  =====================  ===================
telemetry_pipe  25,233    757        1,400 to 2,000         100 to 120
dargaville      24,792    743        2,000 to 3,200         70 to 110
==============  ========  =========  =====================  ===================

18.5 Frozen against C0
----------------------

The table lists what C1 keeps from C0 and how each item is held. The
counter logic changes, so the frozen table of sign-off does not keep the
logic, and the 3% limit counts every change.

=====================================  ===============================================================
Item                                   Held by
=====================================  ===============================================================
Outline, ports, pins and pin order     the frozen table against the C0 database
Clock tree                             the frozen table
Placement of unchanged cells           the frozen table, since the round locks every unchanged cell
Macros                                 the round adds, removes and moves none
Flip-flops                             the round adds none, so the scan chains stay
Power grid                             the round touches no supply wiring, and the run record
                                       compares the special nets of C0 and C1
=====================================  ===============================================================

18.6 Levels and order
---------------------

The partition round is made once and serves all four instances. The top
round then takes the C1 partition's abstract and views. The partition's
reroute can reach its east pin field, where the ``config_wdata`` port
buffers sit and where the B0 partition round left a short against a top
wire (section 16). The top round therefore lists the overlaps between its
wires and the C1 partition's metal, and reroutes those nets before
sign-off.

Each level of C1 has its own sign-off configuration. It includes the C0
limits, holds the frozen table against the C0 database and runs the
testbench on the patched RTL.

18.7 Mask layers
----------------

C0 carries no spare cells, so the inserted cells need new base layers. C1 is
therefore an all-layer revision of C0.

18.8 Measured figures
---------------------

The changed cells, the timing and the sign-off results of both C1 rounds are
given in their run records.

19 D0 spin with spare cells
===========================

C0 and C1 hold no spare cells, so any later functional change to them takes
new base layers, as C1 did (section 18.7). D0 is the next all-layer spin. It
carries the C1 function, synthesized and laid out afresh at 888.9 ps on the
C0 outlines, and adds spare cells at both levels. D0 is the base of a later
change D1, which will alter metal and vias alone, keep every cell of D0 in
place and be planned from D0's spare map (section 20). The figures of this
section are planned, except where a run is named. The D0 run record gives
the measured results, among them the utilization, the slack and the hold
cells.

19.1 Source and differences from C0
-----------------------------------

The RTL is the C1 function, that is ``rtl/`` with the C1 patch applied to a
copy, as ``make c1-source`` writes it in ``build/c1/rtl``. Both levels are
synthesized from it afresh with the C0 settings, so the D0 netlists come
from a new synthesis and not from C1's rounds on the C0 netlists. The table
gives what D0 changes against C0.

=================================  ============================================  ===========================================
Item                               D0                                            C0
=================================  ============================================  ===========================================
Function                           a counter write keeps the increment of its    the write wins and the increment is lost
                                   edge (section 18.2)
RTL source                         ``build/c1/rtl``, the patched copy            ``rtl/``
Partition clock pins at the top    each fed so that its registers lead the       sized to even the pins out against each
                                   top's register mean by about 12 ps at the     other (section 17.4)
                                   fast corner (section 19.8)
SRAM channel mouths in the         soft blockages 3 um either side of each       none
partition                          mouth (section 19.5)
Partition hold after routing       repaired once more on the routed wires, to    none
                                   the flow's 10 ps margin
Spare cells                        at both levels (sections 19.2 to 19.7)        none
=================================  ============================================  ===========================================

Everything else is that of C0: the outlines, the floorplan and its regions,
the pins, the power grid and bump list, the clock plan, the settings of each
flow stage, the mode constraints and port budgets (547 ps on ``pipe_*``) and
the ``clk`` period of 888.9 ps. The clock plan's one change is that of the
partition pins above. D0 is laid out afresh and not made by ECO, so
the 3% limit on changed cells does not apply to it.

19.2 Design basis of the spares
-------------------------------

Once a block's base layers are taped out, a functional fix that needs only
metal and vias takes a few new masks instead of a full set, and wafers held
before the first metal can still take it. A production block therefore
carries unused cells that such a change can connect. D0's spares serve that
path alone. They have no function in D0, and they are not added to bring a
level to a planned size.

Their count and kinds follow from two classes of change.

* A change of the C1 class: one 32-bit datapath patch in the logic that
  software sees, beside the partition's configuration and counter block
  (``u_config``) or beside the top's register file (``u_registers``). C1
  added 178 cells in the partition, 80% of them within 13 by 4 um beside
  ``u_config``, and 127 cells at the top beside ``u_registers`` ('C1
  counter-write ECO, rounds of both levels', section 7). Each of the two
  blocks gets a cluster of spares of those kinds (section 19.4).
* A small fix of up to about 20 gates anywhere in the standard-cell area. A
  grid of modules of one fixed mix serves it (section 19.3).

A metal-only change can neither swap a threshold nor resize a cell, since
both change base layers. C1's partition round swapped 35 cells to a lower
threshold. The clusters therefore hold part of each kind at a larger drive,
for the paths where C1 needed a faster cell.

19.3 Grid module
----------------

Every grid module holds the cells below. All are LVT, the fastest threshold
that no limit of the specification restricts. Each gate has all of its
inputs on one of the module's two tie cells, chosen so that each tie cell
drives 15 inputs.

=======  =====================  ======  =======================
Kind     Cell                   Count   Inputs tied to
=======  =====================  ======  =======================
INV      ``INVx1``              1       TIEHI
INV      ``INVx4``              1       TIELO
BUF      ``BUFx2``              1       TIEHI
BUF      ``BUFx4``              1       TIELO
NAND2    ``NAND2x1``            1       TIEHI
NOR2     ``NOR2x1``             1       TIELO
AND2     ``AND2x2``             1       TIEHI
OR2      ``OR2x2``              1       TIELO
AOI21    ``AOI21x1``            1       TIEHI
OAI21    ``OAI21x1``            1       TIEHI
AO22     ``AO22x1``             1       TIELO
XOR2     ``XOR2x1``             1       TIELO
XNOR2    ``XNOR2x1``            1       TIELO
MAJ      ``MAJx2``              1       TIEHI
Flop     ``SDFHx1``             1       TIELO (D)
Tie      ``TIEHIx1``            1
Tie      ``TIELOx1``            1
=======  =====================  ======  =======================

That is 15 spare cells, one of them a scan flop, and one tie cell of each
polarity, 17 cells and 1.95 um2 a module. A module that reaches flops of
both clocks holds one more flop (section 19.6).

19.4 Clusters
-------------

Each cluster holds the kinds that C1 inserted at its level, with part of
each at a larger drive. The table sets the clusters against the cells that
C1 added ('C1 counter-write ECO, rounds of both levels', section 7), with
the count of larger drives in brackets.

=====================  ===========  =====================  ===========  =====================
Kind                   C1,          D0 cluster,            C1, top      D0 cluster, top
                       partition    partition
=====================  ===========  =====================  ===========  =====================
AO22                   37           36 (8 ``AO22x2``)      42           38 (8 ``AO22x2``)
XOR2                   31           30 (6 ``XOR2x2``)      33           32 (6 ``XOR2x2``)
AND2 to AND5           64           59 (14 of ``x2`` and   35           34 (8 of ``x2`` and
                                    ``x4``)                             ``x4``)
BUF                    36           30 (10 ``BUFx4``)      4            3 (3 ``BUFx4``)
INV                    8            8 (4 ``INVx3``)        9            7 (3 ``INVx3``)
OR2, NOR2, MAJ         1            2                      4            4
=====================  ===========  =====================  ===========  =====================

In all, C1 added 178 cells in the partition and 127 at the top. A tie pair
serves every 16 gates of a cluster, and the gates alternate between its high
and low cell. The partition's cluster is therefore 165 gates and 11 tie
pairs, 187 cells, and the top's 118 gates and 8 tie pairs, 134 cells. Each
cluster is a little smaller than C1's insertion. The grid modules within
reach of its block hold further AO22, XOR2, AND2 and buffers.

A cluster's cells are spread evenly over a box twice as wide as high,
sized so that they add a tenth to the density of the rows under it. That is
about 20 by 10 um in the partition and 18 by 9 um at the top. The box is
centred on the row site nearest the centre of its block's placed cells,
moved by an offset that the level's settings give. In the partition it
stands 7 um east and 9 um south of the centre of the 198 counter cells, under
the outer north SRAM and clear of the channel between the north SRAMs, into
whose mouth the bank's nets rise (section 19.5). At the top it is centred on
the register file. D0's placement of ``u_config`` is its own, so the cluster
follows it and not C1's place in C0.

19.5 Reach and count
--------------------

The grid is pitched so that every row site of the spare area lies within a
reach of 16.0 um of a module's centre: the half diagonal of a 22 um grid
square, 15.66 um, and the few tenths of a micron by which a grid point moves
onto a row. Grid points that fall on a row within a third of a pitch are
kept. Where a row site remains out of reach, a point is filled in within
reach of it, where it covers the most sites still out of reach. Every row
site of the spare area counts for the reach, but a module's centre keeps
out of every placement blockage and two row heights inside each core edge,
where the pin fields stand. ``flow/d0/spare_grid.py`` makes the points.

The partition's grid covers its whole core. The C1 counter logic pushes the
configuration block west into the mouth of the channel between the two
north SRAMs, where the bank's nets rise into the channel on M3. With the
spares, global routing there kept one to four edges a track over, wherever
the cluster stood (D0 run record). D0 therefore places a soft blockage
across each end of an SRAM channel that opens onto the core, 3 um to either
side of the SRAMs' edge, which keeps logic out while repair may still put
buffers there. The blockages are found from the SRAMs' places and count for
the reach like any other row site. The table gives the grid's derivation and
what the insertion placed.

==============================  ==============  ===================================================
Figure                          Value           Derivation
==============================  ==============  ===================================================
Spare area                      109.08 by       the core
                                112.32 um
Grid pitch                      22 um           5 by 5 squares of 21.82 by 22.46 um
Reach                           16.0 um         half the diagonal of a grid square, and the move
                                                onto a row
Grid points on a row            21              4 of the 25 fall on the bank SRAMs
Points filled in                3               beside the SRAMs
Grid modules                    24              408 cells
Cluster                         187 cells       beside the counters of ``u_config``
Spare cells                     595             2.2% of the partition's 26,720 routed cells
Spare cell area                 67.0 um2        0.55 points of utilization on the 12,252 um2
                                                core
==============================  ==============  ===================================================

The top's grid covers the east region alone, from the partitions' east edge
to the core's east edge, with one column of points along its middle. The
table gives the same figures for it.

==============================  ==============  ===================================================
Figure                          Value           Derivation
==============================  ==============  ===================================================
Spare area                      about 27 by     the east region, x 122.90 um to the core's east
                                494 um          edge
Grid pitch                      27 by 14 um     one column of 35 points; at 16 um the column left
                                                the east edge beside the score SRAMs out of reach
Reach                           16.0 um         as in the partition
Grid points on a row            35
Points filled in                0
Grid modules                    35              595 cells and 3 ``pclk`` flops
Cluster                         134 cells       beside ``u_registers`` at the north end
Spare cells                     732             2.9% of the top's 25,588 routed cells
West and horizontal channels    none            wiring, repeaters, port buffers and hold cells only
==============================  ==============  ===================================================

A change in the top's west channel or in a channel between the partitions
has no spares and needs new base layers. The spare check's reach report
(section 19.6) measures the reach again on each routed level, from every row
site to the centre of the module's cells as routed: 16.16 um in the
partition and 16.42 um at the top, at a corner of the core, with 99.5% and
98.7% of the sites within 15 um (release run 5).

19.6 Clocks, scan and ties
--------------------------

A module holds one spare flop for each clock that has flops within its
reach. The clock of every flop is traced back through the tree and any
clock gate to its port. The spare flop is connected to that port's net
before the tree is built, so the tree builder gives it a leaf of the ungated
tree. Its scan enable is that of the nearest flop of the same clock. Every
module of the partition holds one ``clk`` flop. At the top, the modules at
the north end that reach the ``pclk`` flops of the APB slave and its half
of the bridge hold a ``pclk`` flop besides their ``clk`` flop. A ``pclk``
spare joins the ``pclk`` chain, chain 20, since no chain mixes the clocks
(section 10).

A spare flop first joins the shortest chain of its clock, after that
chain's flop nearest to it, so that the chains stitched at placement stay
within one flop of each other. After the tree the chains are stitched again
in tree order (section 10), and the spare flops take their places there
like every other flop. D0's chains are therefore longer than C0's by the
spare flops.

Every spare gate has its inputs on a spare tie cell and its output open. A
spare flop has its D input on the module's TIELO cell, and its inverting
output drives only the scan input of the next flop of its chain. Every
spare is named ``spare_*``: ``spare_gridNN_KIND`` and
``spare_gridNN_flop_CLOCK`` in grid module NN, ``spare_cluster_KIND_N`` in a
cluster, and ``spare_gridNN_tiehi``, ``spare_cluster_tiehiNN`` and their
low counterparts for the tie cells.

The spares are inserted after legal placement and before the tree, and
every later stage keeps them. The table gives what holds each kind of cell
as ``dont_touch``.

=====================  =========================  ==================================================
Cells                  Held from                  Reason
=====================  =========================  ==================================================
Spare gates and tie    insertion                  no repair may size, buffer or remove them
cells
Tie nets               insertion, once every      no repair may split or buffer them
                       input is on them
Spare flops            the scan restitch after    the tree builder stops on a ``dont_touch`` flop,
                       the tree                   so the flops are held only once it has run
=====================  =========================  ==================================================

The scan restitch also removes every buffer, inverter and delay cell that
drives nothing, which would take each spare buffer and inverter. Its
``SPARE_CELLS`` setting names the spares that it must skip. The setting is
empty for A0 to C1, so those revisions rebuild unchanged.

The spare check (``make check-spares CHECKS_REVISION=d0``, part of ``make
checks-d0``) compares the spares of each routed level with the list written
at insertion, kind by kind, checks that every gate input is on a spare tie
and every gate output open, and traces each spare flop's clock and scan
enable to their ports. It then writes the spare map of the final layout,
``build/LEVEL/spare_map.csv``. ``make report-spares`` gives the worst reach
over the spare area and the spares of each kind near ``u_config`` and
``u_registers``. The cell census counts the spares as a class of their own
(``make report-census``).

19.7 Use in a metal-only change
-------------------------------

A metal-only change connects spares in metal and vias. It can move a spare
gate's inputs from the tie net to logic, take its output, and use a spare
flop with its D input taken off the tie. The flop keeps its clock and its
place in the scan chain, and gives only an inverting output, like every
scan flop of the kit. The tie cells can also tie the inputs of a changed
cell.

It cannot swap a threshold, resize, move or add a cell, since each of these
changes base layers. A spare's drive is the one that the mix gives it, and
its place is the one that insertion gave it. A change in which a path needs
more speed than an LVT spare of the given drive has, or needs more spares of
a kind than lie within reach, takes new base layers. A spare flop cannot
move to the other clock, because it would then sit in a chain of the wrong
clock.

19.8 Top clock at the partition pins
------------------------------------

The C0 top put 558 hold cells in front of the partitions' pipe pins, where
A0's top put none. Both levels count the pipe inputs' minimum input delay of
0 from their own mean clock arrival (section 12.2), so the top's hold slack
at a pipe pin rests on how long before the top's register mean the partition
clocks its own registers. The table gives that lead at the fast corner on
the C0 top of release run 3, with the hold cells that its pipe pins took
(run 'dargaville_c0, trials', section 6).

===============  ===========================  ================
Instance         Registers before the top's   Pipe hold cells
                 mean, fast corner (ps)
===============  ===========================  ================
``u_pipe0``      1.5                          49
``u_pipe1``      14.3                         0
``u_pipe2``      7.0                          0
``u_pipe3``      -3.8                         509
===============  ===========================  ================

C0's pin sizing evened the partition pins out against each other, while the
pipe pins need each partition pin placed against the top's registers. A
minimum input delay above 0 on the pipe ports would also remove the cells,
but it would break the top's locked port budget, which gives the pipe
inputs a minimum of 0.

D0 therefore drops the pin sizing and sets ``TOP_PARTITION_CLOCK_LEAD`` to
12 ps, the least lead that any A0 partition had. Once the top's tree is
built, the flow adds to each partition pin's fast-corner arrival the
partition's mean latency as its fast timing view gives it (the mean of the
view's shortest and longest clock tree paths at the middle of their slew
range, ``flow/top/view_latency.py``), and compares the sum with the mean
fast-corner arrival at the top's ``clk`` registers. This is the measure of
the C0 trials record, and on the C0 top it agrees with that record's figures
within 0.6 ps. A partition whose registers are clocked less than 12 ps
before that mean gets a chain of one to three tree buffers of one size at
its clock pin. Near the partitions the tree's branches lie about 35 ps
apart, so a single buffer on an earlier branch would overshoot, and the
chain's length and size take up the rest. The flow tries the six latest
branches that arrive early enough, within 200 um of the pin, with every
length and size, and keeps the chain that comes nearest the lead. Where no
chain from those betters the pin's own branch, it tries the six latest
within 400 um, which the far partition ``u_pipe3`` needed. Falling
short costs twice as much as passing it, a lead of more than 32 ps is never
taken, and the pin keeps its branch if no chain does better. Tree buffers
that the chains leave driving nothing are removed.

A first version, which fed the pin from the nearest early branch with one
buffer, put ``u_pipe0`` 49 ps earlier and took the top's setup slack after
the tree from +41.7 to +6.0 ps, on the paths into ``u_pipe0`` (D0 run
record). The lead is bounded above by the partition's pipe budget, which
counts 37 ps for its registers clocked before the top's mean at the slow
corner (section 12.2). At the tree's ratio of 0.585 between the corners
(section 17.3), 20 ps at the fast corner is about 34 ps at the slow corner,
inside that term.

The cost falls on setup of the paths from the top's registers and ports
into each partition (``record_in_*``, ``config_*``, ``timestamp`` and the
pipe inputs), whose capture edge comes earlier by the lead's change, and on
hold of the paths out of it. On the C0 layouts the top's paths into ``u_pipe0`` and
``u_pipe3`` kept 39.6 and 49.8 ps of setup at the slow corner, and the paths
out of them 30.8 and 42.1 ps of hold at the fast corner. The D0 run record
gives the hold cells on D0's pipe pins against C0's 558, and the slack that
the lead left.

The lead also moves the register mean of the flat design, from which the
top's port budgets count in flat timing, earlier than the top's own mean.
A top output whose path is long then misses in flat timing though the top's
own sign-off passes it: D0's chain 16 ended on a crossbar flop 560 ps of
wire and buffers from ``scan_out[16]``. D0's top therefore ends each chain
of its own flops at the flop of that chain nearest its scan output port
(``TOP_SCAN_END_NEAR_PORT``).

19.9 Sign-off
-------------

Each level of D0 has its own sign-off configuration. It includes the C0
locked limits (clock, period, outline and die area), takes the patched RTL,
runs the locked testbench and the counter-write bench with the C1 outcome,
and has no frozen table. Each final netlist is proved equal to the patched
RTL, guided by the stages of D0's own synthesis. The spares drive nothing
that the RTL has, so the proof does not observe them. ``make signoff-d0``
builds both levels, signs them off and runs the project's own checks, both
proofs and the hand-off views.

The utilization check accepts the partition from 53.0% to 57.5% (section
17.2). C0's 54.23%, 0.55 points of spares, the C1 logic and the hold repair
on the routed wires give 55.24% (release run 5).

20 D1 metal-only ECO
====================

D1 is a metal-only ECO of D0 and the block's first change made in metal and
vias alone. It starts from D0's routed databases at both levels and keeps
every cell of D0 in its place, with its size and threshold, the fill and tie
cells included. It makes two fixes that were requested after D0's base
layers had been taken as final, by connecting D0's spare cells (section 19).
The slack of section 20.2 was measured on D0's routed partition, and the
counts of sections 20.3, 20.5 and 20.8 come from the D1 rounds that release
run 6 built. The D1 run record gives the results of both rounds.

20.1 Fixes
----------

The first fix is in each partition. The error counters MALFORMED and
DISCARDED stop at 0xFFFF_FFFF when they count, instead of wrapping to 0, so
that software can tell a large error count from one that has wrapped. An
increment without a write that finds one of them at 0xFFFF_FFFF is lost.
STACKS, RECORDS, UPDATES and AGEOUTS in the partition, and ``DROPS[d]`` and
``REPORTS[s]`` at the top, still wrap.

The second fix is at the top. A write to STATUS, which is read-only, ends
with ``pslverr`` 1 and ``prdata`` 0 and has no effect, as an access to an
unmapped address does. D0 ignores such a write and completes it without
error. A read of STATUS, every other access, the reset behaviour and the
wait states of every access stay as in D0.

The table sets the changed outcomes against D0, where W is the written value
and n the increment. The interface specification gives the register map in
section 5 and the cases that verification checks in section 8.

==============================================  ==========================  ==========================
Case                                            D0                          D1
==============================================  ==========================  ==========================
MALFORMED or DISCARDED at 0xFFFF_FFFF, an       wraps to 0x0000_0000        stays at 0xFFFF_FFFF, the
increment without a write                                                   increment is lost
Write to MALFORMED or DISCARDED that meets one  (W + n) mod 2^32            (W + n) mod 2^32
of its increments                                                           (section 20.2)
Any other counter at 0xFFFF_FFFF, an increment  wraps to 0x0000_0000        wraps to 0x0000_0000
Write to STATUS                                 ignored, no error           ``pslverr`` 1, ``prdata``
                                                                            0, no effect
Read of STATUS                                  the status, no error        as in D0
==============================================  ==========================  ==========================

Every stack still adds 1 to STACKS and to exactly one of RECORDS, MALFORMED
and DISCARDED (section 4.3). Up to D0, STACKS therefore equals RECORDS +
MALFORMED + DISCARDED modulo 2^32 once no stack is in flight. In D1 this
holds only while neither error counter has stopped. Software that checks the
sum must treat a value of 0xFFFF_FFFF in either error counter as a count
that may have stopped.

No register, flip-flop, port, clock gate, SRAM or clock is added, so the scan
chains are D0's.

20.2 Write outcome
------------------

A write to an error counter that meets one of its increments can take one of
two outcomes in D1.

* Outcome (A) loads the written value plus the increment, except that a
  write of 0xFFFF_FFFF that meets an increment loads 0xFFFF_FFFF, so that a
  write saturates like the count.
* Outcome (C) loads the written value plus the increment modulo 2^32, as in
  C1 and D0.

Outcome (A) needs an all-ones detect of ``config_wdata`` in the write path.
That puts 32 new loads on nets that feed all six counters, and two or more
gate levels and a trip to the spare cluster in series with the C1 sum. C1's
partition round needed 35 threshold swaps to close that path (section 19.2),
and a metal-only change can neither swap a threshold nor resize a cell. (A)
was therefore to be taken only if D0's routed partition kept at least 100 ps
of setup slack from ``config_wdata`` to the count flops of all six counters.

The table gives the slack measured on D0's routed partition in ``func`` mode
at the slow corner, with sign-off's extracted wires (``make d1-slack``). The
last column is the slack into the clock gates' enables of the two error
counters, which carry the stop at all ones (section 20.3). Every worst path
from any start begins at a ``config_addr`` bit.

===========  ======================  ======================  =====================
Counter      From ``config_wdata``   From any start to the   From any start to the
             to the count flops      count flops (ps)        clock-gate enable
             (ps)                                            (ps)
===========  ======================  ======================  =====================
STACKS       95.7                    55.2
RECORDS      92.8                    63.8
MALFORMED    97.0                    51.1                    163.5
DISCARDED    89.8                    44.4                    223.7
UPDATES      66.6                    55.3
AGEOUTS      85.1                    60.1
===========  ======================  ======================  =====================

The worst slack from ``config_wdata`` is 66.6 ps, at UPDATES, well short of
the 100 ps rule. Outcome (A) would put the detect in series with that path,
since the one sum feeds every counter's load path (section 18.3), and no
choice of spares or routes can win back what sizing and threshold swaps
recovered in C1. D1 therefore takes outcome (C).

A write to MALFORMED or DISCARDED that meets one of its increments loads the
written value plus the increment modulo 2^32, as in C1. A write of
0xFFFF_FFFE that meets an increment loads 0xFFFF_FFFF, and a write of
0xFFFF_FFFF that meets an increment loads 0, from which the counter counts on.
Only an increment without a write of its own counter stops at all ones. An
increment that finds its counter at all ones while another word is written
is lost, as it is without any access.

20.3 Logic
----------

In the partition, each error counter's clock gate is enabled by the
counter's own write, by its event while its bits are not all ones, or by the
reset. Up to D0 the event enables it at any value. With the enable low the
count flops keep their value, so the count stops there, while the load path
and its C1 sum stay as in D0. The new term lies on the clock-gate enable,
which has the most slack in the table above, and adds no load to
``config_wdata``.

The all-ones detect of each error counter's own 32 bits is built from spare
cells. D0's synthesis shares one carry chain between the C1 write sum and
the increment, so no net of the netlist holds the carry into bit 31 alone.
One net equals the AND of bits 0 to 30 while the counter is not written,
and a write opens the clock gate whatever the detect says, so the first
round reused it. Its arrival follows ``config_addr`` through the write
select, however, and the clock gate's enable missed setup by 115.8 ps. The
detect therefore ANDs the 32 bits' true values in a tree of spare AND gates.
The kit's scan flops give only an inverted output (section 19.7), and the
true value is taken from an inverter of D0's own where one exists (21 bits
of MALFORMED, 15 of DISCARDED). The other 28 bits take a spare inverter or a
spare XOR2 with one input on a tie-high net. With one inverter and one AND2
a counter for the enable term, the two detects take 63 spares, 58 of them
from the cluster beside ``u_config`` (section 19.4) and 5 from two grid
modules.

At the top, the register file's registered error bit of the access,
``read_error``, also takes ``status_hit & access_write``. A STATUS write then
returns its error through the bridge's acknowledge like an access to an
unmapped address, with the same wait states. The decode's inputs are
registers. The STATUS hit enters the OR of the address misses that feeds
``read_error``, and that one input moves to ``status_hit &
~access_write``, from one spare AND2 beside ``u_registers`` whose other
input is an inverted copy of ``access_write`` that D0 already buffers
there. The hit's other loads, the read data among them, keep the plain
hit.

20.4 Source and testbench
-------------------------

The RTL is ``rtl/`` with the C1 patch (``eco/c1/rtl.patch``) and then
``eco/d1/rtl.patch`` applied to a copy, which ``make d1-source`` writes in
``build/d1/rtl``. The same target applies ``eco/d1/tb.patch`` to a copy of
``tb/`` and ``eco/d1/counters.patch`` to a copy of the counter benches.
``rtl/``, ``tb/`` and ``tests/`` stay as released.

The patched reference model stops both error counters at all ones. That
changes three released expectations of the testbench.

* A STATUS write ends with ``pslverr``.
* DISCARDED written as 0xFFFF_FFFF stays there on its next discard.
* Partition 1's MALFORMED, written as 0xFFFF_FFFD and then counting three
  malformed stacks, ends at 0xFFFF_FFFF instead of 0.

The main bench also gains a case in which a written 0xFFFF_FFFF then meets a
malformed or a discarded stack, because only the main bench counts for
mutants at a release. The counter benches take a third outcome,
``+outcome=error_stop``, besides ``write_wins`` and ``keep_increment``.

20.5 Kept from D0
-----------------

The table lists what D1 keeps from D0 and how each item is held.

======================================  =============================================================
Item                                    Held by
======================================  =============================================================
Outline, ports, pins and pin order      the frozen table against D0's routed database
Every cell with its place, size and     the round changes no cell, so sign-off counts no cell added,
threshold, fill and tie cells included  removed, resized or moved
Clock tree                              the frozen table
Base layers and the held metal layers   the frozen table (section 20.8)
Power grid                              the held layers, and the run record compares the special nets
                                        of D0 and D1
SRAMs                                   the round adds, removes and moves none
Scan chains                             the round adds no flip-flop
Constraints                             D0's, except the partition's pipe-input budget (below)
======================================  =============================================================

D1's partition constraints take the input delay on ``pipe_*`` that ``make
report-pipe-budget`` measures on D0's routed layouts, in place of the C0
figure of 547 ps that D0 kept (section 19.1). The worst instance pin,
``u_pipe3/pipe_data[5]``, takes 550.1 ps there, and its four terms rounded
up to whole picoseconds, as C0's were, give 551 ps. D1 changes no clock or
pipe-input wire, so the figure stands for D1's layouts too.

20.6 Rules of a metal-only change
---------------------------------

A metal-only change can do the following.

* Move a spare gate's inputs from its tie net to logic, and connect its
  output.
* Reroute the nets that it changes.
* Mend the timing of a changed net with spare buffers.

It cannot add, remove, move or resize a cell, swap a threshold, or add fill
or tie cells, since each of these changes base layers. Timing is therefore
recovered only by the choice of spares and by their routes. A change in the
top's west channel or in a horizontal channel between partitions has no
spares (section 19.5) and needs new base layers. Section 19.7 gives what
each kind of spare offers.

20.7 ECO round
--------------

One script for each level reads D0's routed database and finds by query the
nets that it taps (the error counters' bits and clock-gate enables in the
partition, the data input of ``read_error`` at the top) and the nearest free
spares of each kind. D0 holds every spare gate and tie net as
``dont_touch``, and the database refuses to change the pins of a held tie
net, as D0's first insertions showed. The round therefore lifts the hold
from the chosen spares and their tie nets alone, moves the inputs, connects
the outputs, and sets the hold again on the spares still free. It places,
legalizes, sizes, buffers and removes no cell.

The router rips up neighbouring nets and clock trunks whatever their
``dont_touch`` or ``FIXED`` state, so a reroute on the database would not
hold the other layers. The changed nets are routed by the held-nets method
instead. In a scratch session read from the DEF, every other net and the
grid are held as special wiring, the changed nets are routed on M2 to M4,
and their wiring is spliced into the patched DEF. A tapped net keeps its D0
wires and gains a branch to its new pin. A tie net that loses pins is routed
anew, since its old wire still lands on them, so a spare whose tie net rises
above M4 is passed over. The round writes the spares that it
used, with instance, kind and new function, and the spare map of those still
free, which the hand-off carries.

The partition round is made once and serves all four instances. The top
round takes the D1 partition's abstract and timing views. The partition's
reroute can reach its east pin field, where the B0 partition round left a
short against a top wire (section 16). The top round therefore lists the
overlaps between its wires and the D1 partition's metal, and reroutes those
nets within the held layers before sign-off, as C1's top round did (section
18.6).

20.8 Mask layers
----------------

The target is a change confined to M1 to M4 and vias V1 to V3 at both
levels. V4 and every layer above it then stay as in D0, and with them the
partition's supply straps on M5 and M6 and the top's mesh on M7 to M9. The
frozen table of each sign-off configuration holds ``base_layers`` and names
the held layers in ``layers``.

The rounds meet the target. The table gives the layers whose shapes differ
from D0's, compared shape by shape by ``make d1-layers``.

=========  ===========================  ===========================  ==================
Level      Changed layers               Held layers (``layers``)     Nets with changes
=========  ===========================  ===========================  ==================
Partition  M1 to M4, V1 to V3           V4, M5, V5, M6               146
Top        M1 to M3, V1 and V2          V4 and every layer to M9     4
=========  ===========================  ===========================  ==================

The masks of D1 therefore differ from D0's in M1 to M4 and V1 to V3 alone,
the cell layers and every layer from V4 up being D0's.

20.9 Sign-off
-------------

Each level of D1 has its own sign-off configuration,
``signoff/telemetry_pipe_d1.toml`` and ``signoff/dargaville_d1.toml``. Each
includes the C0 locked limits (clock, period, outline and die area), takes
the D1 RTL with its reference synthesis for the equivalence check, and runs
the patched testbench and the counter benches with ``+outcome=error_stop``.
Its frozen table against D0's routed database keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and ``base_layers``, and its
``layers`` entry names the held layers. Cells added, removed, resized and
moved are 0 by construction.

Each D1 netlist is proved equal to the D1 RTL, every compare point decided.
The run record compares the special nets with D0's. D1's own checks are
D0's, with flat timing at 888.9 ps, the netlist workload and the counter
benches on both D1 netlists, and the spare check on D1, which counts the
spares used and those still free.

21 E0 speed grade
=================

E0 is a faster speed grade of the block, with ``clk`` at 1.2 GHz (833.3 ps).
It is the D1 function (section 20) with the metric bank's forced idle slots
mended (section 21.7), synthesized and laid out afresh on the C0 outlines with D0's pins, pin order and floorplan at both levels, with
spare cells by D0's design basis (section 19). It replaces D1 at the chip
with the same function, pins and outline and a faster clock, and adds no
function. D0 and D1 stay exactly as released. The figures of this section
are planned or derived unless a run is named. Figures of the development
build come from its E0 trials ('E0, development runs'). Figures of release
runs 7 and 9 are of the E0 layout of releases 1.5 and 1.6, which set the
plan's budgets and grids. Release run 11 laid E0 out again with the bank's
mend (section 21.7), and sections 21.9 and 21.10 give its figures.

21.1 Source and differences from D0 and D1
------------------------------------------

The RTL is that of D1 with E0's own patch, ``eco/e0/rtl.patch`` (section
21.7): ``rtl/`` with the C1, D1 and E0 patches applied in turn to a copy,
which ``make e0-source`` writes in ``build/e0/rtl``. Both levels are
synthesized from it afresh at 833.3 ps. E0 runs the D1 testbench patch followed by its
own, ``eco/e0/tb.patch`` (section 21.8), and the counter benches with
``+outcome=error_stop``, as D1 does. The table gives what E0 changes
against D0 and D1.

=================================  ============================================  ===========================================
Item                               E0                                            D0 and D1
=================================  ============================================  ===========================================
``clk`` period                     833.3 ps from synthesis on                    888.9 ps
Function                           D1's, with the bank's forced idle slots       C1's at D0, D1's at D1
                                   mended (section 21.7)
Layout                             afresh, on D0's pins, pin order and           afresh at D0, D0's cells with changed metal
                                   floorplan                                     at D1
Mode constraints                   E0's, at both levels (section 21.2)           C0's, except D1's partition
Input delay of ``pipe_*``          550 ps                                        547 ps at D0, 551 ps at D1
Top share of the scan ports        66%                                           65%
Partition clock lead target        2 ps in the top's clock tree stage, and each  12 ps
                                   instance at or above a floor derived from
                                   its hold at the pipe inputs (section 21.3)
SLVT share                         at most 20% at each level (section 21.4)      at most 32%
Partition hold repair              only at endpoints that miss the margin, at    also pads endpoints that meet the margin
                                   every stage (section 21.5)                    narrowly
Partition routing, M3 and M5       0.15 of the tracks held back                  0.25 held back
Spare grids                        18.5 um in the partition, two columns at the  22 um in the partition, one column at the
                                   top, for a routed reach of 15 um (section     top, for 16.0 um
                                   21.6)
Top counter bench                  clock choice mended (below)                   as released
Testbench                          D1's patch, then E0's for counter reads       released, with D1's patch at D1
                                   (section 21.8)
=================================  ============================================  ===========================================

Everything else is that of D0: the C0 outlines, the floorplan with its
regions and soft blockages, the pins and pin order, the power grid and bump
list, the clock plan apart from the lead's target, the settings of every
flow stage apart from those above, ``pclk`` and the scan shift clock at
10 ns, 25 ps setup and 8 ps hold uncertainty, and 5% OCV. E0 is laid out
afresh, so the 3% limit on changed cells does not apply, and its sign-off
has no frozen table.

The top's counter bench (``tests/counters/counter_top_tb.sv``) runs m
``pclk`` periods in n ``clk`` periods, with n odd and the ``pclk`` period
within 0.5% of 10 ns. As released it tried only the nearest whole n, which
at 833 ps is 12m, an even count, for every m up to 104, so the bench stopped
at 833.3 ps before its first check. E0 mends that choice: an even nearest n
gives way to the odd count beside it on the side of the exact ratio, for m
up to 32. At 833.3 ps the bench then takes 16 ``pclk`` periods in 193
``clk`` periods, a ``pclk`` period of 10.048 ns (0.48% long). At 925.9 and
888.9 ps it keeps 4 in 43 and 4 in 45, and every check and expected value
stays as released. The testbench and its D1 patch are locked and unchanged.

21.2 Clock and port budgets
---------------------------

``clk`` is 833.3 ps in ``func`` mode, 0.8333 ns in the E0 locked limits.
``pclk`` and the scan shift clock stay at 10 ns. The bridge sees about 12
``clk`` edges in each ``pclk`` cycle, and the minimum reset of 80 ns
(section 2.4) lasts 96 ``clk`` cycles. The top bounds each crossing between
``clk`` and ``pclk``, and each reset pin to its synchronizer, by one core
period, 833.3 ps in both modes, as C0 does at 888.9 ps (section 17.6).

The top's port delays stay in ps: 440 ps on the pipe inputs, 360 ps on
``timestamp``, 340 ps on the reports and 4 ns each way on APB. The scan
ports take 250 ps outside the top in ``func`` mode and 2 ns in ``shift``
mode.

The partition's ports other than ``pipe_*`` and the scan ports keep the
shares of section 12.2. The table gives E0's delays beside D0's, in ps.
Every minimum delay is 0, and in ``shift`` mode the shares apply to the
10 ns period.

====================  =====  =====  ===========  ===========
Partition port        Dir.   Top    E0 delay     D0 delay
                             share  (833.3 ps)   (888.9 ps)
====================  =====  =====  ===========  ===========
``pipe_*``            in     fixed  550          547
``timestamp``         in     60%    500          533
``record_out_*``      out    65%    542          578
``record_in_*``       in     45%    375          400
``record_in_ready``   out    50%    417          444
``score_*``           out    50%    417          444
``config_*``          in     35%    292          311
``config_rdata``      out    60%    500          533
``busy``              out    60%    500          533
``rst_n``             in     50%    417          444
``scan_in``           in     66%    550          578 (65%)
``scan_out``          out    66%    550          578 (65%)
====================  =====  =====  ===========  ===========

The partition therefore keeps 833.3 - 542 = 291 ps from its ``record_out``
register to its pins, for example, and 833.3 - 292 = 541 ps from the
``config_*`` pins to its registers.

The input delay on ``pipe_*`` is the sum of the four terms of section 12.2,
measured on E0's final layouts of both levels at the slow corner with
sign-off's extraction (``make report-pipe-budget CHECKS_REVISION=e0``). The
partition's sign-off takes a delay at least as large as the worst effective
delay of every instance, and a rebuild that raises that figure lays the
partition out again with it. E0 takes 550 ps, which leaves the partition
833.3 - 550 - 25 = 258.3 ps from the pipe pins to the beat capture registers
and to the enable of the capture clock gate, which ``pipe_valid`` reaches
through one or two gates. The report fails where the margin of an instance,
550 ps less its worst effective delay, is below 0. The table gives the terms
at each instance's worst pin on the layouts of release run 7, in ps.

==========  ====================  ======  ======  ======  ======  =========  ======
Instance    Worst pin             Term 1  Term 2  Term 3  Term 4  Effective  Margin
==========  ====================  ======  ======  ======  ======  =========  ======
u_pipe0     ``pipe_data[238]``    440     35.9    29.8    25.5    531.2      +18.8
u_pipe1     ``pipe_offset[4]``    440     34.1    39.4    24.6    538.1      +11.9
u_pipe2     ``pipe_time[16]``     440     32.2    41.5    24.6    538.3      +11.7
u_pipe3     ``pipe_data[488]``    440     46.4    11.9    26.5    524.8      +25.2
==========  ====================  ======  ======  ======  ======  =========  ======

Term 1 is the parser budget at the top port. Term 2, the top's port buffer
and west channel less the driver that the partition's own timing models,
comes to 32 to 36 ps at three instances against D0's 42.5 to 44.7 ps,
because the top's repair at 833.3 ps moved 1,930 of the 2,336 pipe port
buffers to LVT, where D0 kept 2,238 in RVT. Term 3, the time by which
the partition's registers are clocked before the top's register mean at the
slow corner, follows the partition clock lead (section 21.3). Term 4, the
derates on the top's clock path to the partition pin, falls only with a
shorter top tree as a whole, since a shorter branch to one partition pin
raises that instance's lead by as much.

The scan ports' share is set from E0's top layout, as C0's was. C0's run
from ``u_pipe0`` to the south scan ports takes 296 ps besides the 250 ps
outside, 4.4 ps more than 65% of 833.3 ps. E0 therefore gives the top 66% of
the scan ports' cycle, 550 ps at 833.3 ps and 6,600 ps in ``shift`` mode. On
E0's top that run takes 261.6 ps besides the 250 ps outside, from
``u_pipe0``'s ``scan_out[1]`` pin to the port, 61.4% of the period, and
flat timing keeps 128.9 ps of slack there. The rounded sum of the worst
pin's terms, 440 + 33 + 42 + 25 = 540 ps, lies under the 550 ps that the
partition was laid out with, so E0 keeps 550 ps.

21.3 Partition clock lead
-------------------------

Both levels count the pipe inputs' minimum input delay of 0 from their own
mean clock arrival, so the top's hold slack at a pipe pin rests on how long
before the top's register mean the partition clocks its own registers at the
fast corner (section 19.8). The same lead at the slow corner is term 3 of
the pipe budget, so the lead must be large enough for the top's hold at the
pipe inputs without hold cells there, and no larger than the pipe budget
allows.

The floor of each instance's lead is derived from E0's flat timing at the
fast corner, with sign-off's extraction and the 8 ps hold uncertainty. A
smaller lead clocks the instance's capture registers later by the same
amount, so the floor is the lead less the worst hold slack through the
instance's pipe inputs, the lead at which that slack would reach 0. The
floor holds only where no hold cell of the top stands on those inputs,
since such a cell's delay would be counted as margin. ``make
report-partition-lead`` derives the floor per instance for E0, counts the
top's hold cells between its registers and each instance's pipe pins, and
fails on an instance whose lead lies below its floor or that has hold cells
there. ``make report-partition-lead-case`` runs the same check with the
top's hold uncertainty raised past the smallest hold slack of the check's
own run and must see it fail.

The plan first set a floor of 12 ps at every instance, on the ground that
C0's top had no hold cell on its pipe inputs at a lead of 7.0 ps. C0's top
has 558 there (49 at ``u_pipe0`` and 509 at ``u_pipe3``), so that floor had
no basis and is replaced by the derived one.

The top's clock tree stage sets the lead with D0's chains of one to three
tree buffers at each partition clock pin (section 19.8), judged on the
stage's estimate after the tree. On the first E0 top, with D0's target of
12 ps, ``u_pipe0`` led by 6.4 ps in flat timing, the top's hold repair put a
``BUFx2`` hold cell on each of its 324 pipe inputs, and its effective pipe
delay rose to 577.8 ps. On the final partition the stage's estimate read 9.5
to 18.9 ps below flat timing with sign-off's extraction, so the same target
put three instances at 18.8 to 30.3 ps in flat timing and left ``u_pipe2``
0.04 ps over the budget of 550 ps. E0 therefore gives the stage a target of
2 ps (``TOP_PARTITION_CLOCK_LEAD``). In the same trials that target gave
leads of 8.4, 19.2, 22.1 and 5.2 ps on the flow's wires, with no hold cell
on a pipe input (E0 trials of the development build, 'E0, development
runs', sections 1 and 3). Trials that chose the chains otherwise, by a wider
search or again after the tree's clean-up, moved the top's register mean
once the unused branch buffers were removed, and were dropped.

The table gives, for each instance in release run 9, the lead in flat
timing, the top's hold cells on its pipe inputs, the worst hold slack
through them and the derived floor, beside D0's figures from the same
report on release run 7's D0 layouts (which release run 9 rebuilt equal).

==========  =========  ==========  ===========  =========  =========  ===========  =========
Instance    E0 lead    Hold cells  Hold slack   E0 floor   D0 lead    Hold slack   D0 floor
==========  =========  ==========  ===========  =========  =========  ===========  =========
u_pipe0     8.5 ps     0           +6.8 ps      1.7 ps     13.2 ps    +6.0 ps      7.1 ps
u_pipe1     20.4 ps    0           +19.7 ps     0.7 ps     25.4 ps    +20.2 ps     5.2 ps
u_pipe2     21.2 ps    0           +20.1 ps     1.1 ps     16.4 ps    +9.5 ps      6.8 ps
u_pipe3     2.1 ps     0           +1.7 ps      0.5 ps     16.5 ps    +9.7 ps      6.8 ps
==========  =========  ==========  ===========  =========  =========  ===========  =========

Every E0 instance meets its floor, ``u_pipe3`` by the smallest margin
(1.7 ps), which is also the top's worst hold slack in flat timing. The
pipe inputs take no hold cell of the top, since the partition's own repair
already delays each pipe input (section 21.5). The floors differ by
instance because the top's paths to the four partitions differ in length.

21.4 Threshold voltage rule
---------------------------

Flops and clock buffers are LVT, as at every revision: the flow keeps RVT
and SLVT flops out of synthesis, and both clock trees are built of LVT
buffers. Synthesis and repair choose among LVT, RVT and SLVT for every other
cell, as before. E0 plans at most 20% SLVT at each level, so that a later
timing ECO keeps room below the 32% limit, and the targets check holds each
level to both figures. The table gives the shares.

=========  ======================  ==========================  ======================
Level      D0 (release run 6)      E0 first layouts (trials)   E0 (release run 7)
=========  ======================  ==========================  ======================
Partition  5.58%                   10.86%                      9.45%
Top        7.95%                   13.36%                      12.21%
=========  ======================  ==========================  ======================

21.5 Hold repair
----------------

In the partition, hold is repaired to the flow's margin of 10 ps, and E0
repairs only the endpoints that miss that margin, at every stage
(``PIPE_HOLD_MISSED_ONLY``). Without that option the repair also pads
endpoints that already meet the margin narrowly: D0's repair on the routed
wires added 420 delay cells, 409 of them at endpoints that met it. In the E0
trials the option cut the partition's inserted hold cells from 1,619, with
the option at the routed stage alone, to 795 ('E0, development runs',
section 2).

The top keeps D0's repair, with its padding on global routes. In a trial,
repair at missed endpoints alone at every top stage left the top's routed
repair 1,937 hold cells, 1,081 of them on pipe inputs, and 7 endpoints
failing by up to 5.6 ps, since the padding on global routes is what keeps
that last repair small. The table gives the hold cells by class in the hold
census of release run 7 (``make report-hold``, inserted cells and cells
sized down to delay cells, on sign-off's fast wires) beside D0's of release
run 6.

======================================  ==============  ==============
Hold cells                              E0              D0
======================================  ==============  ==============
Partition, all                          1,703           2,785
Partition, behind the pipe inputs       1,051           1,623
Partition, register to register         268             629
Partition, on scan links                13              41
Partition, added on the routed wires    28              420
Top, all                                591             613
Top, on the partitions' pipe inputs     0               0
======================================  ==============  ==============

The routed repair found 27 endpoints under the margin and added 28 cells,
one or two at each, where D0's added 420 for 12 such endpoints.

21.6 Spares
-----------

The spares keep D0's design basis and module mix, its clusters, and its
rules for clocks, scan, ties, names and ``dont_touch`` (sections 19.2 to
19.4 and 19.6), and a metal-only change uses them as section 19.7 gives.
Their count and arrangement follow from a routed reach of 15 um instead of
from D0's count. D0's grids could not reach it: the partition's 22 um pitch
has a half diagonal of 15.7 um before legalization, one column along the
top's east region reaches 15.2 um at best, and the routed D0 layouts reach
16.16 um and 16.42 um (section 19.5). Legalization moves a module's cells,
so insertion aims at 14.3 um. In the E0 trials an insertion reach of 15.0 um
left a routed reach of 15.47 um in the partition, where a spare flop was
legalized 22 um from its point, and 15.21 um at the top. The spare check
fails on E0 where a row site of a level's spare area lies more than 15 um
from the centre of the nearest grid module on the routed layout (``make
check-spares CHECKS_REVISION=e0``).

The table gives the partition's grid and what release run 7 placed.

==============================  ==============  ===================================================
Figure                          Value           Derivation
==============================  ==============  ===================================================
Spare area                      109.08 by       the core
                                112.32 um
Grid pitch                      18.5 um         6 by 6 squares of 18.18 by 18.72 um
Reach at insertion              14.3 um         half the diagonal of a grid square, 13.1 um, and
                                                the move onto a row
Grid points on a row            28              8 of the 36 fall on the bank SRAMs and halos
Points filled in                2               beside the SRAMs
Grid modules                    30              17 cells each, 510 cells
Cluster                         187 cells       beside the counters of ``u_config``, as in D0
Spare cells                     697             2.7% of the partition's 25,680 routed cells
Routed reach                    14.86 um        worst row site to the nearest module, at most 15 um
==============================  ==============  ===================================================

The partition holds 30 grid modules and 697 spare cells against D0's 24
modules and 595 cells.

At the top D0 placed one column of modules on a 27 by 14 um pitch. At a
14 um pitch one column reaches 15.2 um at best across the region's width, so
E0 sets two columns 13.5 um apart, with rows 25 um apart, which the squares'
half diagonal of 14.2 um allows. The table gives the same figures for the
top.

==============================  ==============  ===================================================
Figure                          Value           Derivation
==============================  ==============  ===================================================
Spare area                      east region     from the partitions' east edge to the core's east
                                                edge, as in D0
Grid pitch                      13.5 by 25 um   two columns, each square's half diagonal 14.2 um
Reach at insertion              14.3 um         as in the partition
Grid points on a row            37              3 of the 40 fall on the score SRAMs
Points filled in                3               beside them
Grid modules                    40              680 cells and 4 ``pclk`` flops
Cluster                         134 cells       beside ``u_registers`` at the north end, as in D0
Spare cells                     818             3.1% of the top's 25,995 routed cells
Routed reach                    14.59 um        worst row site of the region to the nearest module,
                                                at most 15 um
West and horizontal channels    none            wiring, repeaters, port buffers and hold cells only
==============================  ==============  ===================================================

The strips between each score SRAM and the partitions' east edge carry most
of the region's vertical wiring below M5 (section 17.4), so their congestion
is read before modules go there. On the E0 top's global routes the strips
beside the score SRAMs of shards 0 to 2 use 59 to 68% of their capacity
(M3, M5 and M7 at 82 to 89%), against 29% over the whole east region, and
the strip of shard 3, at the south end, 17%. Each strip takes one module of
the west column, as each took one of D0's column, and the east column's
points that fall on the SRAMs are filled in beside them. The E0 top routes
with no violation, so the strips take their modules.

21.7 RTL
--------

E0's RTL patch, ``eco/e0/rtl.patch``, changes the metric bank alone and
mends its forced idle slots (sections 7.6 and 7.7). The sweep's forced slot
also needs a record at the read edge before (``op0_update_valid``), and the
notice's a record at the two read edges before (``op0_update_valid`` and
``s1_update_valid``), a wait of at least 16, since the wait stops at 17, and
no cancellation of the notice in that cycle. ``sweep_macro`` stays on a
macro whose skip count is at 16 when an update takes it again. The terms
feed the ``record_in_ready`` and ``sweep_macro`` registers, add a few gates
on paths that already end there and no register, and leave the pipeline of
section 3 unchanged. An assertion in the bank checks that no slot is forced
after a read edge that took no record. A0 to D1 keep the released bank.

The plan also allowed a retiming patch for a path that layout could not
close at its cause, and the one register that section 3 reserves in the
crossbar flight within the bound of 18 cycles, if the top's crossbar paths
could not close otherwise. Neither was needed, since every path closed in
layout. The top's worst path family is D0's, from ``u_pipe0`` to
``u_crossbar.drop_count``, which D0's sign-off put at about -13.9 ps when
scaled to 833.3 ps. The latency on both E0 netlists is 17 cycles, as on the
RTL. In release run 11 the top's sign-off reads +13.6 ps of setup slack and
the partition's +9.7 ps.

21.8 Testbench
--------------

E0 runs the locked testbench with the D1 patch and then its own,
``eco/e0/tb.patch``, which ``make e0-source`` applies to a copy in
``build/e0/tb``. The E0 patch changes how a counter read is judged and adds
two tests of the bank's forced idle slots (below). ``tb/`` and
``eco/d1/tb.patch`` stay as locked, and A0 to D1 keep the testbench that
signed them off.

The released testbench compares each counter read with its model's count
when the APB transfer ends, about 50 ``clk`` cycles after the edge at which
the register file samples the counter. A read of a top register returns the
value at the first ``clk`` edge after the access pulse, a partition counter
the value at the third (interface specification, section 4), and
``REPORTS[s]`` and ``DROPS[d]`` count each event one cycle after it
(section 5.3). An event counted between the sample edge and the end of the
transfer therefore shows at the next read, not at this one (interface
specification, section 8, a counter read and an increment). The rate test
leaves age-out on (CONTROL = 1, AGE_LIMIT = 40 ticks) through its last
counter check, and at 833.3 ps an age-out notice of shard 3 leaves its
report port three cycles after the ``REPORTS[3]`` read sampled. The read
returns 0x0000_1582, as the interface specifies, and the released check
expects 0x0000_1583, the model's count with the notice. The released RTL
without the C1 and D1 patches reads the same, and no report is lost. The
same check stands in the released testbench at A0 to D1, where no counted
event happens to fall inside a read at 925.9 or 888.9 ps.

With the E0 patch a counter read passes only with a count that the model's
counter held at one of the ``clk`` edges at which the core may have sampled
it. The testbench keeps the history of each model counter by edge and takes
the window of sample edges from what it sees at the ports:

- The slave registers ``psel`` at the first rising ``pclk`` edge of the
  setup phase, so its request rises at the second edge at the earliest, and
  the request's synchronizer can pass it at the next ``clk`` edge, which
  starts the access pulse. The earliest sample edge is the second ``clk``
  edge after that ``pclk`` edge for DROPS and REPORTS and the fourth for a
  partition counter.
- The access completes at the third edge after the pulse and before
  ``pready`` rises. A partition counter is sampled at the last ``clk`` edge
  before ``pready`` rises at the latest, and a top counter two edges
  earlier.
- A report at the port in cycle N is counted by ``REPORTS`` at edge N + 2 of
  the history. The ports do not show the edge at which a partition counter
  or DROPS counts, since the model learns of those events at a later report
  or at stack acceptance, so for those counters the window runs from the
  model's count at the earliest edge to its count at the end of the
  transfer, as released.

A read with no counted event inside its window is judged exactly, and
every increment shows at the next read, since the model keeps counting. A
failing read prints the accepted span, for example "read of 21c gave
00001581, expected 00001582 to 00001583". Every other register read, every
write, every other check and every stimulus are those of the D1 testbench,
and the rate test's last counter check keeps age-out on. At the end of each
test the testbench prints the number of counter reads and how many had a
span wider than one count.

The window is as wide as the interface specification allows, since it does
not state the extra ``pclk`` cycle before the request or the acknowledge's
``pclk`` cycles before ``pready``. On the RTL the core's real sample edge
fell 12 to 15 edges after the earliest edge of the window and 26 to 34
before the latest, at every judged counter read of every test at 833.3 ps
and of the rate test at the other periods. That was found by a monitor bound
into the development runs alone. The table gives the rate test at ten periods
with the released check and with E0's, and the counter reads whose span
was wider than one count.

===========  ==================  ================  ===============
Period       Released check      E0 patch          Reads widened
===========  ==================  ================  ===============
750 ps       fails               passes            1 of 32
800 ps       passes              passes            0 of 32
820 ps       passes              passes            0 of 32
830 ps       passes              passes            0 of 32
833.3 ps     fails               passes            1 of 32
840 ps       fails               passes            1 of 32
850 ps       fails               passes            0 of 32
860 ps       passes              passes            0 of 32
888.9 ps     passes              passes            0 of 32
925.9 ps     passes              passes            0 of 32
===========  ==================  ================  ===============

At 850 ps the notice is counted after the latest edge of the window, so the
read is judged exactly and passes. The table was run on the D1 RTL, before
E0's RTL patch. Every other test at 833.3 ps passes with E0's patch and
widens no read (section 21.9 gives the sign-off runs). A copy of the RTL whose ``REPORTS[3]`` misses one age-out notice of
the rate test fails it with "after the rate run read of 21c gave 00001581,
expected 00001582 to 00001583". A lost increment that no later read sees,
such as one at the rate test's last ``REPORTS[3]`` read, is not detected
by the rule, since the test reads that counter no more.

The two tests of the forced idle slots judge partition 2's
``record_in_ready`` from the report ports, since the testbench does not
reach inside the design: a record read at bank edge R reports at R+6, as
does a notice sent from an idle slot R, and a record can first be read at
edge 10 of its stack (section 3). The bank's slot phase is learned from the
reports after each reset.

- The latency test also sends, from a core reset, a burst on bank macro 2 of
  partition 2 from pipes 0 and 1, one stack every four cycles on each, and
  then a lone one-beat stack from pipe 2, 8 to 18 cycles after the burst's
  last stack, to path 3 and to the burst's own macro, at 8 burst starts one
  slot apart across the sweep's round: 176 cases. Each lone record meets an
  idle bank and must report 16 or 17 cycles after its first beat, and its
  latency counts in the test's latency figure.
- ``+test=forced_slots`` makes the 768 entries of macros 0 to 2 of
  partition 2 stale with age-out on, keeps a record at every read edge on
  macro 3 from pipes 0 and 1, and leaves one read edge without a record
  after each notice. It checks that no waiting record is refused at two read
  edges in a row and that every forced notice slot sends its notice at its
  edge R+4, besides the model, counter and drop checks of every test.

On the D1 RTL the latency test fails ("record 639 (pipe 2, dest 354)
reported after 19 cycles, bound 18"), and ``+test=forced_slots`` fails
("partition 2 forced read edge 3628 idle for a notice that left at edge
3628", "partition 2 refused a waiting record at read edges 4882 and
4884"). Both pass on E0's RTL, where all 176 lone records report in 16 or
17 cycles and 28 slots are forced, 25 for a notice and 3 for the sweep.

21.9 Sign-off and own checks
----------------------------

Each level of E0 has its own sign-off configuration,
``signoff/telemetry_pipe_e0.toml`` and ``signoff/dargaville_e0.toml``. Each
includes the E0 locked limits (``clk`` at 0.8333 ns in ``func`` mode, the C0
die areas, the top's port delays by mode and its throughput and latency
goals), takes E0's RTL (section 21.1) with E0's synthesis of it as the
reference, runs
E0's testbench (section 21.8) and the counter benches with
``+outcome=error_stop`` at 833.3 ps, and has no frozen table. Each E0
netlist is proved equal to E0's RTL, every compare point decided (``make
equiv-final-pipe-e0`` and ``equiv-final-top-e0``). ``make signoff-e0`` lays
out D0 and both E0 levels, signs E0 off, and runs its ``--release`` runs,
the project's checks, the sweep pass bench (section 7.8), both proofs and
the hand-off (``make handoff-e0``). No E0 item stands in
``signoff/pending``.

``make checks-e0`` runs the project's own checks on E0's final layouts at
833.3 ps with E0's constraints. The table gives what each holds on E0, and
the sweep pass bench beside them, with the results of release run 11.

================================  ====================================================  ==============
Check                             Holds on E0                                           Release run 11
================================  ====================================================  ==============
``check-scan``                    every chain traced and shifted through, every flop    pass
                                  on a chain
``check-xprop``                   no unknown control output after reset                 pass
``check-targets``                 SLVT at most 20% and 32% at each level, partition     pass
                                  utilization 53.0% to 57.5%, channels at most 12 um
``check-flat-timing``             setup and hold in both modes at both corners, at      pass
                                  833.3 ps
``check-netlist-workload``        the workload and latency tests on both E0 netlists    pass
                                  at 833.3 ps
``check-counter-netlists``        the counter benches on both E0 netlists at 833.3 ps,  pass
                                  ``error_stop``
``check-spares``                  spares by kind, ties, clocks and scan enables, and a  pass
                                  routed reach of 15 um
``check-pins``                    pins, pin order and die area of both levels against   pass
                                  D0's
``report-pipe-budget``            a margin of at least 0 at every instance              pass, +21.4 ps
``report-partition-lead``         each instance's flat lead at or above its derived     pass, margin
                                  floor, with no hold cell of the top on its pipe       4.3 ps
                                  inputs (section 21.3)
``report-partition-lead-case``    the lead check fails with the hold uncertainty        fail, then
                                  raised past the smallest hold slack                   pass
``sweep-pass``                    every traffic's pass within section 7.8's bound, and  pass
                                  the copy without the hold starved
================================  ====================================================  ==============

In release run 11 the lead check's failing case still raised the hold
uncertainty by a fixed 2 ps, which no lead fell under, since the smallest
hold slack is +4.3 ps, so the case failed. It now raises the uncertainty
past that slack, and on the same layouts it refuses ``u_pipe0`` and
``u_pipe3``. ``check-pins`` was seen to fail on a DEF with ``pipe_data[1]``
moved along its edge and on a DEF that does not exist (``make
check-pins-case``). The netlist workload and counter benches run at each
revision's own period: A0 at 925.9 ps, B0 to D1 at 888.9 ps and E0 at 833.3
ps.

21.10 Planned and measured figures
----------------------------------

The table compares D0 and D1 as release run 6 built them with the E0 plan
and with E0 as release run 11 built it (commit 5be6c83), with the bank's
mend.

======================================  ============================  ======================  ======================
Figure                                  D0 and D1                     E0 planned              E0 measured
======================================  ============================  ======================  ======================
``clk`` period                          888.9 ps                      833.3 ps                833.3 ps
Setup slack, partition                  +36.5 ps                      0 ps or more            +9.7 ps
Setup slack, top                        +41.7 ps (D0), +36.8 ps (D1)  0 ps or more            +13.6 ps
Hold slack, partition and top           +9.8 and +5.6 ps              0 ps or more            +8.3 and +6.1 ps
Flat timing, setup and hold             +31.3 and +5.6 ps (D0)        0 ps or more            +18.8 and +4.3 ps
Input delay of ``pipe_*``               547 ps (D0), 551 ps (D1)      550 ps                  550 ps
Worst pipe budget margin                n/a                           0 ps or more            +21.4 ps
Partition clock lead, flat timing       13.2 to 25.4 ps (D0)          its floor or more       0.0 to 12.2 ps
Hold cells on pipe inputs, top          0 (D0)                        0                       0
Hold cells, partition                   2,785 (D0)                    fewer than D0's         1,634
SLVT share, partition and top           5.58% and 7.95%               20% at most             10.94% and 13.86%
Partition utilization                   55.24%                        53.0% to 57.5%          55.39%
Routed cells, partition and top         26,720 and 25,438             n/a                     26,151 and 25,378
Spare cells, partition and top          595 and 732                   section 21.6            697 and 816
Spare reach, partition and top          16.16 and 16.42 um            15 um at most           14.86 and 14.68 um
Records per cycle, workload             1.00                          0.99 or more            1.00
Dropped records, workload               0                             0                       0
Latency, first beat to report           17 cycles                     18 cycles at most       17 cycles
Power on the workload, TT, top          116.9 mW                      about 7% more           123.0 mW (+5.2%)
Static IR drop, partition and top       0.50% and 1.61%               1.0% and 2.0%           0.53% and 1.69%
Sign-off verdict, both levels           PASS                          PASS                    PASS, 28 and 29 passed
======================================  ============================  ======================  ======================

E0's floors of the partition clock lead are -4.3 to -2.9 ps in release run
11, since every instance's hold slack at its pipe inputs exceeds its lead
(section 21.3). The latency figure includes the 176 lone records of the
latency test's idle-bank case (section 21.8). The top holds 816 spare cells
against the 818 of release run 7, since a grid module takes a ``pclk`` flop
only where a ``pclk`` register lies within its reach, and on the new layout
two modules do so where release run 7 had four.
