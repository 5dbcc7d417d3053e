..
   ===========================================================================
   interface.rst
   Ports, registers and concurrent requests of Dargaville-INT
   ===========================================================================

===============================
Dargaville-INT Interface
===============================

1 Top-level ports
=================

The top level ``dargaville`` has the ports below. N is the pipe or report
index, 0 to 3. Every input of the pipe, time and APB groups is registered
before any logic, and every output comes straight from a register.

=================  ===  =====  =====  ===========================  ======================================
Port               Dir  Width  Clock  Side                         Description
=================  ===  =====  =====  ===========================  ======================================
``clk``            in   1             north                        core clock
``rst_n``          in   1      async  north                        core reset, active low
``pclk``           in   1             north                        APB clock
``presetn``        in   1      async  north                        APB reset, active low
``pipeN_valid``    in   1      clk    west                         beat present
``pipeN_last``     in   1      clk    west                         final beat of the stack
``pipeN_data``     in   512    clk    west                         beat, byte i at ``data[511-8*i -: 8]``
``pipeN_offset``   in   6      clk    west                         stack start in beat 0, bytes (0 to 63)
``pipeN_hops``     in   4      clk    west                         hop count
``pipeN_bitmap``   in   16     clk    west                         instruction bitmap
``pipeN_dest``     in   9      clk    west                         destination
``pipeN_path``     in   3      clk    west                         path tag
``pipeN_time``     in   32     clk    west                         ingress time, ns
``timestamp``      in   32     clk    north                        current time, ns
``reportN_valid``  out  1      clk    east                         one report per score update
``reportN_dest``   out  9      clk    east                         ``{N[1:0], local destination[6:0]}``
``reportN_path``   out  3      clk    east                         best path
``reportN_score``  out  8      clk    east                         best score, 0 for no valid path
``psel``           in   1      pclk   north                        APB select
``penable``        in   1      pclk   north                        APB enable
``pwrite``         in   1      pclk   north                        APB write
``paddr``          in   12     pclk   north                        byte address, bits [1:0] ignored
``pwdata``         in   32     pclk   north                        write data
``prdata``         out  32     pclk   north                        read data
``pready``         out  1      pclk   north                        transfer done
``pslverr``        out  1      pclk   north                        transfer error
``scan_en``        in   1             south                        scan enable, 0 in func mode
``test_mode``      in   1             south                        test mode, 0 in func mode
``scan_in``        in   21            south                        chain inputs
``scan_out``       out  21            south                        chain outputs
=================  ===  =====  =====  ===========================  ======================================

The scan bits are assigned as follows: ``[4p+3:4p]`` are the chains of
partition *p*, ``[19:16]`` the top's ``clk`` chains and ``[20]`` the top's
``pclk`` chain. The RTL ties every ``scan_out`` bit low, and the chains are
stitched in layout.

2 Partition ports
=================

The partition ``telemetry_pipe`` has the ports below. All are on ``clk``.

====================  ===  =====  =====  ===================================================================
Port                  Dir  Width  Side   Description
====================  ===  =====  =====  ===================================================================
``clk``               in   1      north  core clock
``rst_n``             in   1      north  synchronized core reset, registered once more inside
``scan_en``           in   1      south  scan enable, also the clock gates' test enable
``test_mode``         in   1      south  test mode
``scan_in``           in   4      south  chain inputs
``scan_out``          out  4      south  chain outputs, tied low in RTL
``pipe_valid``        in   1      west   as ``pipeN_valid``
``pipe_last``         in   1      west   as ``pipeN_last``
``pipe_data``         in   512    west   as ``pipeN_data``
``pipe_offset``       in   6      west   as ``pipeN_offset``
``pipe_hops``         in   4      west   as ``pipeN_hops``
``pipe_bitmap``       in   16     west   as ``pipeN_bitmap``
``pipe_dest``         in   9      west   as ``pipeN_dest``
``pipe_path``         in   3      west   as ``pipeN_path``
``pipe_time``         in   32     west   as ``pipeN_time``
``timestamp``         in   15     east   current time in ticks (``timestamp[24:10]``, registered at the top)
``record_out_valid``  out  1      east   record present, registered at edge 8
``record_out_dest``   out  9      east   destination
``record_out_path``   out  3      east   path
``record_out_mask``   out  3      east   [0] utilization, [1] occupancy, [2] latency present
``record_out_util``   out  16     east   maximum utilization, 16'hFFFF if absent
``record_out_occ``    out  16     east   maximum occupancy, 16'hFFFF if absent
``record_out_lat``    out  16     east   summed latency, 16'hFFFF if absent
``record_out_time``   out  15     east   ``pipe_time[24:10]`` of beat 0
``record_in_valid``   in   1      east   record offered by the top's round-robin select
``record_in_dest``    in   9      east   as ``record_out_dest``, likewise for the six fields below
``record_in_path``    in   3      east
``record_in_mask``    in   3      east
``record_in_util``    in   16     east
``record_in_occ``     in   16     east
``record_in_lat``     in   16     east
``record_in_time``    in   15     east
``record_in_ready``   out  1      east   registered, 1 in the cycle before a read edge that takes a record
``score_valid``       out  1      east   score or age-out notice, registered at edge 14
``score_dest``        out  7      east   local destination
``score_path``        out  3      east   path
``score_value``       out  8      east   score, 0 for an age-out notice
``config_valid``      in   1      east   one-cycle configuration request
``config_write``      in   1      east   1 for a write
``config_addr``       in   6      east   word address (section 6)
``config_wdata``      in   32     east   write data
``config_rdata``      out  32     east   read data, registered
``busy``              out  1      east   registered, 1 in reset and while the SRAMs clear
====================  ===  =====  =====  ===================================================================

The ``pipe_*`` data and header pins go straight into flip-flops.
``pipe_valid`` and ``pipe_last`` pass one or two gates into the enable of the
capture clock gate and into the framing flip-flops, which the partition's
input budget must allow for. The score outputs reset to 0.

3 Data interfaces
=================

3.1 Pipe input
--------------

A stack is one beat with ``pipeN_last`` 1, or two beats on consecutive cycles
with ``pipeN_last`` 0 then 1. The header fields (offset, hops, bitmap, dest,
path, time) are sampled from beat 0 and ignored on beat 1. A pipe sends at
most one stack every four cycles, and the block is not specified for closer
stacks. Stacks are dropped as malformed by the rules of the specification,
section 4.3, and a beat 1 with ``last`` 0 is consumed as beat 1.

The extractor itself can start a stack two cycles after the previous stack's
first beat. A stack that starts in the cycle right after a one-beat stack
corrupts the earlier stack's record. The core reset and the bank's clear are
sampled in beat 0's cycle. Framing runs through reset, so the second beat of a
stack begun in reset is consumed and never starts a stack of its own.

3.2 Path report
---------------

``reportN_valid`` is 1 for one cycle for each report. The other report
fields are loaded with the report and hold their values until the next one. Each report port carries the
destinations of partition N and gives at most one report every two cycles.
Every score that reaches shard N gives one report, including the score 0 of an
age-out notice. With the bank idle, a report leaves in cycle 16 or 17 after
its stack's first beat (cycle 0). The bank is idle when no other record waits
for it or reaches it at the same read edge, and it took no record at its two
read edges before.

3.3 Record handshake
--------------------

``record_in_valid`` and the record fields come from the head of the source
queue that the round-robin select offers, combinationally from the queue
registers. ``record_in_ready`` is registered and is 1 only in the cycle before
a bank read edge. A record is transferred at the read edge when
``record_in_valid`` and ``record_in_ready`` are both 1, and the top pops it at
that edge. At other edges the offer may change freely, since the bank samples
it only at a read edge. ``record_in_ready`` is 0 during reset, during the SRAM
clear and in a slot forced idle for the sweep or a notice. A slot is forced
idle only after a read edge that took a record (a notice's slot only after
two), so a record that meets an idle bank is never refused and a waiting
record is never refused at two read edges in a row. Up to D1 the skip count
or the notice's wait alone forces the slot. ``record_in_ready`` can first be 1
in cycle 256 after the partition's own reset register releases.

3.4 Score
---------

``score_valid`` is 1 for one cycle, at most once every two cycles, for each
update and for each age-out notice. The shard reads at the next edge and
reports at the edge after.

4 APB interface
===============

APB is 32 bits wide with a 12-bit byte address, and bits [1:0] of ``paddr``
are ignored. A transfer has a setup phase (``psel`` 1, ``penable`` 0) and an
access phase (``penable`` 1) held until ``pready`` is 1. ``prdata`` and
``pslverr`` are valid in the cycle in which ``pready`` is 1. Every register is
behind the clock-domain bridge, so an access takes at least three wait cycles
while it crosses to ``clk`` and back.

The APB inputs are registered before the slave uses them. The APB half takes
a transfer when ``psel`` is 1 while it is idle, even if it did not see the
setup phase, and performs it once. This lets an access whose
setup phase falls while the synchronized ``presetn`` still holds the slave in
reset complete normally, with extra wait cycles.

Through the bridge the core half performs each access exactly once. Every
access completes 3 ``clk`` cycles after its access pulse in the core, before
``pready`` rises. A write to DROPS or REPORTS takes effect at the first of
these edges, and a write to a configuration register or a partition counter
at the third, the edge that ends its request on the configuration bus
(section 6). A read of a top register returns the value at the first edge,
and a read of a partition register the value at the third, each without the
increment that the counter takes at that edge.

5 Registers
===========

5.1 Map
-------

Every register is 32 bits wide. Unlisted bits read 0 and ignore writes. The
map gives byte addresses.

====================  ==================  ======  =========================  ===================================================
Address               Name                Access  Reset                      Contents
====================  ==================  ======  =========================  ===================================================
0x000                 CONTROL             RW      0x0000_0000                age-out enable
0x004                 AGE_LIMIT           RW      0x0000_1FFF                age limit in ticks
0x008                 SCORE_SHIFT         RW      0x0002_0100                score shifts
0x010 to 0x01C        WEIGHT0 to WEIGHT3  RW      0x2020_2020                weight table, four weights in each
0x100 + 0x40*p + 4*k  COUNTER[p][k]       RW      0x0000_0000                counter k of partition p (section 5.3)
0x200 + 4*d           DROPS[d]            RW      0x0000_0000                records dropped at a full queue towards partition d
0x210 + 4*s           REPORTS[s]          RW      0x0000_0000                reports sent by shard s
0x300                 STATUS              RO      core in reset or clearing  bit 0, SRAM clear in progress (section 5.4). A
                                                                             write is ignored up to D0 and ends with
                                                                             ``pslverr`` in D1
====================  ==================  ======  =========================  ===================================================

Every other address is unmapped: 0x00C, 0x020 to 0x0FC, counter words with
k = 6 to 15 in each partition's 0x40-byte block, 0x220 to 0x2FC and 0x304 to
0xFFC. An access to an unmapped address completes with ``pslverr`` 1 and
``prdata`` 0, and has no effect. Up to D0 a write to STATUS is ignored and
completes without error. In D1 a write to STATUS ends in the same way as an
access to an unmapped address, with ``pslverr`` 1 and ``prdata`` 0, and has
no effect. A read of STATUS completes without error in every revision.

Configuration writes (0x000 to 0x01C) go to all four partitions at once, and
reads return partition 0's copy. Configuration and counters are reset by the
core reset only.

5.2 Configuration fields
------------------------

The configuration fields are listed below.

===========  =======  ==============================================  ======================================================
Register     Bits     Field                                           Meaning
===========  =======  ==============================================  ======================================================
CONTROL      0        AGEOUT_EN                                       1 lets the sweep age out entries older than AGE_LIMIT
AGE_LIMIT    12:0     AGE_LIMIT                                       age limit in ticks of 1,024 ns (reset 8,191)
SCORE_SHIFT  4:0      SHIFT_U                                         right shift of the utilization average (reset 0)
12:8         SHIFT_O  right shift of the occupancy average (reset 1)
20:16        SHIFT_L  right shift of the latency average (reset 2)
WEIGHTi      8j+7:8j  WEIGHT[4i+j]                                    weight for index 4i+j, j = 0 to 3, in 1/256 (reset 32)
===========  =======  ==============================================  ======================================================

A shift of 16 or more removes its average from the score. ``WEIGHT[k]``
applies to an elapsed time of 0 for k = 0 and of 2^(k-1) to 2^k - 1 ticks
otherwise. ``WEIGHT[15]`` is never used.

5.3 Counters
------------

Every counter is 32 bits wide. A write loads the written value, so writing 0
clears it. Up to D0 every counter wraps. In D1 MALFORMED and DISCARDED stop
at 0xFFFF_FFFF when they count, and an increment without a write that finds
one of them there is lost. Every other counter still wraps in D1. The
counters of each partition are listed by index k.

==  =========  ==================================================================
k   Name       Counts
==  =========  ==================================================================
0   STACKS     stacks whose beat 0 arrived outside reset
1   RECORDS    records sent to the crossbar
2   MALFORMED  stacks dropped as malformed
3   DISCARDED  stacks dropped because the bank was clearing
4   UPDATES    entries written by an update
5   AGEOUTS    entries written not valid by the sweep, also when an update then
               cancels the notice, but not when an update cancels the write
==  =========  ==================================================================

STACKS equals RECORDS + MALFORMED + DISCARDED once no stack is in flight. In
D1 this holds only while neither MALFORMED nor DISCARDED has stopped at
0xFFFF_FFFF. A malformed stack whose beat 0 arrives during the clear counts
as DISCARDED.
``DROPS[d]`` adds 1 for each record dropped at a full queue towards partition
d, up to 4 in one cycle. ``REPORTS[s]`` adds 1 for each report on
``reportS``. Drops and reports are registered once before these counters, so
each counts one cycle after the event. The sum of RECORDS over the partitions equals the sum of UPDATES
plus the sum of DROPS once no record is in flight.

A write and an increment can meet at a counter's edge. Up to C0 (A0, B0 and
C0) the write wins and the increment is lost. In C1 the counter loads the
written value plus the increment of that edge, modulo 2^32, so a write of 0
clears it without losing the event. D0 has the interface of C1, this outcome
included, and where this specification names C1 it covers D0 as well. D1
keeps the same sum for every counter, MALFORMED and DISCARDED included, so a
write of 0xFFFF_FFFF that meets an increment of one of them loads 0. Only an
increment without a write of its own counter stops at 0xFFFF_FFFF. E0 has
the interface of D1, and where this specification names D1 it covers E0 as
well. Section 8 gives the cases.

5.4 Status
----------

STATUS bit 0 is 1 while any bank or shard clears its SRAMs. It cannot be read
during the core reset itself, since every access then ends with ``pslverr``.

6 Partition configuration bus
=============================

The top's register file reaches each partition over ``config_*``, through
two register stages: one at the register file, loaded at the first edge after
the access pulse, and one beside the partition, loaded at the second. A
request is ``config_valid`` 1 for one cycle. A write takes effect at the edge that
ends the request cycle. Read data is loaded into ``config_rdata`` at that edge
and is valid in the following cycle. ``config_rdata`` is loaded only by a read
and holds its value otherwise. The words are listed below.

=========  =======================================================
Word       Register
=========  =======================================================
0x00       CONTROL
0x01       AGE_LIMIT
0x02       SCORE_SHIFT
0x04-0x07  WEIGHT0 to WEIGHT3
0x10-0x15  STACKS, RECORDS, MALFORMED, DISCARDED, UPDATES, AGEOUTS
=========  =======================================================

Every other word reads 0 and ignores writes. The top never sends them.
Requests may come in consecutive cycles.

7 Resets at the ports
=====================

The effects of the resets on the ports are listed below. Each reset must be
held low for at least 8 ``pclk`` cycles (80 ns) with ``clk`` at a period of
925.9 ps or less.

========================================  ================================================================
Condition                                 Outcome at the ports
========================================  ================================================================
``rst_n`` low                             Pipe beats are ignored and not counted. ``reportN_valid`` is 0.
                                          Every APB access ends with ``pslverr`` 1 and no effect, in its
                                          second access-phase cycle.
``rst_n`` high, SRAMs clearing            Stacks are discarded and counted in DISCARDED. Registers and
                                          counters work normally, and STATUS reads 1.
First APB access after ``rst_n`` rises    It either ends with ``pslverr`` and no effect, or completes
                                          normally. An access answered with ``pslverr`` has no effect.
                                          Accesses whose setup phase begins 4 or more ``pclk`` cycles
                                          after ``rst_n`` rises complete normally. In D1 a STATUS write
                                          ends with ``pslverr`` in either case (section 8).
``presetn`` low                           ``pready`` and ``pslverr`` are 0 and no access is taken. The
                                          data path and the registers are unaffected.
First APB access after ``presetn`` rises  It completes normally (section 4), with extra wait cycles while
                                          the synchronized reset and the bridge's acknowledge clear.
``rst_n`` and ``presetn`` together        Both domains reset. The first access after both rise completes
                                          normally or, while the core is still in reset, with ``pslverr``.
========================================  ================================================================

A core reset in the middle of an APB transfer ends that transfer with
``pslverr``. This includes a transfer whose acknowledge reaches ``pclk`` in
the same cycle as the core reset, so ``pslverr`` after a core reset means
that a write may have been performed. The core reset then returns its
register to the reset value, so no effect remains. An APB reset in the middle
of a transfer abandons it on the APB side. The core half completes an access
that it has already performed, and an abandoned write can still take effect
once after the APB reset. No access is ever performed twice.

8 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept every
order listed.

========================================  ======================================================================
Case                                      Outcome
========================================  ======================================================================
Two updates to one entry 2 cycles apart   The second sees the first's result through forwarding. The result is
                                          exactly that of applying the two in the order of their reads.
Update and sweep on one entry             The update wins. Sweep one slot before the update: its write and
                                          notice are cancelled. Update one slot before the sweep: the sweep
                                          sees a young entry. Update while the notice is pending: the notice
                                          is cancelled and the update takes its samples as they are.
Update and sweep in one macro, one slot   The update is performed. The sweep operation is cancelled for that
                                          slot and retried later (at most 16 times in a row).
Age-out notice and an update              A notice uses an idle slot, or forces one after waiting 16 slots while
                                          updates fill the slots, and leaves within 18 slots. It never delays a record that meets an idle
                                          bank. A notice sent at or before the read of an update to its entry
                                          goes out first, and the update's score follows it.
Four queue drops in one cycle             ``DROPS[d]`` adds 4 when all four sources drop towards partition d.
                                          Within the pipe rate at most three drops meet in a cycle, since a slot
                                          forced idle (specification, sections 7.6 and 7.7) can leave a third
                                          queue full, and forced slots are never consecutive.
Record at a full queue being popped       The record is dropped. Fullness is judged at the start of the cycle.
Records of several pipes, one partition   Served round-robin. The pointer moves past the source served. Records
                                          from one pipe stay in order. The select offers the first non-empty
                                          source queue at or after the pointer, which points at source 0 after
                                          reset.
Counter increment and a write, one cycle  Up to C0 (A0, B0 and C0) the write wins and the increment is lost.
                                          In C1, D0 and D1 the counter loads the written value plus the increment
                                          of that cycle, modulo 2^32. For DROPS and REPORTS both apply at the
                                          counter's own edge, one cycle after the drop or report. The C1 sum
                                          takes the write data of the counter's own access (cases below the
                                          table).
Error counter increment at 0xFFFF_FFFF    Applies to MALFORMED and DISCARDED with no write of the same counter
                                          at that edge. Up to D0 the counter wraps to 0. In D1 it stays at
                                          0xFFFF_FFFF and the increment is lost, also while another word is
                                          written in the same cycle.
Counter read and an increment             The read returns the counter's value at the edge that section 4 names
                                          (the first ``clk`` edge after the access pulse for DROPS and REPORTS
                                          and the third for a partition counter), without the increment that
                                          the counter takes at that edge. An increment that the counter
                                          takes after that edge shows at the next read, even when its event
                                          comes before ``pready``. DROPS and REPORTS take each drop or report
                                          one cycle after it (section 5.3).
Configuration write during traffic        An update whose stage 1 falls at least 3 ``clk`` cycles after the
                                          write reaches the partition uses the new value. At the ports: a stack
                                          whose beat 0 arrives after the write's ``pready`` uses the new value,
                                          one whose report left before the write's setup phase used the old
                                          value, and any other may use either.
Configuration write and read, one cycle   The bridge performs one access at a time, so they never meet.
APB access during a core reset            Ends with ``pslverr`` 1 and ``prdata`` 0, with no effect.
Core reset and acknowledge, one cycle     The reset wins and the transfer ends with ``pslverr``. A write may
                                          have been performed, and the core reset clears it (section 7).
APB access during an APB reset            Not taken. ``pready`` stays 0 until the slave leaves reset.
Unmapped address                          ``pslverr`` 1, ``prdata`` 0, no effect.
STATUS write                              Up to D0 the write is ignored and completes without error. In D1 it
                                          ends with ``pslverr`` 1 and ``prdata`` 0 and has no effect. Its wait
                                          states are those of every core register access in both.
STATUS read                               Completes without error and returns STATUS in every revision.
STATUS write, first ``pclk`` cycle after  Up to D0 it ends with ``pslverr`` and no effect or completes without
``rst_n`` rises                           error, as any access in that cycle may (section 7). In D1 it ends
                                          with ``pslverr`` 1 and ``prdata`` 0 and has no effect either way.
Reports of several shards                 Each shard has its own port, so reports of different ports have no
                                          mutual order. Within one port, reports follow the shard's scores.
========================================  ======================================================================

The cases below fix the counter outcome for verification. Each row gives the
value of the named counter after the edge of the increment shown. A write
meets that increment at the counter's own edge, and "no access" means that
no APB access meets it.

==============================================================================  =================  ===========  ===========  ===========
Access                                                                          Increment          A0, B0, C0   C1 and D0    D1 and E0
==============================================================================  =================  ===========  ===========  ===========
STACKS write of 0x0000_0000                                                     1 stack            0x0000_0000  0x0000_0001  0x0000_0001
``DROPS[d]`` write of 0x0000_0007                                               1 drop             0x0000_0007  0x0000_0008  0x0000_0008
``DROPS[d]`` write of 0xFFFF_FFFF                                               4 drops            0xFFFF_FFFF  0x0000_0003  0x0000_0003
``REPORTS[s]`` write of 0x0000_0000 after an AGE_LIMIT write of 0x0000_1000     1 report           0x0000_0000  0x0000_0001  0x0000_0001
No access, MALFORMED at 0xFFFF_FFFE                                             1 malformed stack  0xFFFF_FFFF  0xFFFF_FFFF  0xFFFF_FFFF
No access, MALFORMED at 0xFFFF_FFFF                                             1 malformed stack  0x0000_0000  0x0000_0000  0xFFFF_FFFF
No access, DISCARDED at 0xFFFF_FFFF                                             1 discarded stack  0x0000_0000  0x0000_0000  0xFFFF_FFFF
DISCARDED at 0xFFFF_FFFF, MALFORMED written with 0x0000_0000                    1 discarded stack  0x0000_0000  0x0000_0000  0xFFFF_FFFF
DISCARDED write of 0xFFFF_FFFF                                                  1 discarded stack  0xFFFF_FFFF  0x0000_0000  0x0000_0000
MALFORMED write of 0xFFFF_FFFE                                                  1 malformed stack  0xFFFF_FFFE  0xFFFF_FFFF  0xFFFF_FFFF
MALFORMED write of 0x0000_0005                                                  1 malformed stack  0x0000_0005  0x0000_0006  0x0000_0006
No access, UPDATES at 0xFFFF_FFFF                                               1 update           0x0000_0000  0x0000_0000  0x0000_0000
==============================================================================  =================  ===========  ===========  ===========

The top counters take the write data of their own access. The configuration
bus still holds the AGE_LIMIT data in the ``REPORTS[s]`` case, and a counter
must never load it (0x0000_1001).
