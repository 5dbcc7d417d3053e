.. ==========================================================================
.. equivalence-final-1.rst
.. Equivalence of the final netlists of release run 2
.. ==========================================================================

==========================================
Equivalence of the final netlists, run 1
==========================================

The sign-off command's RTL comparison (check ``rtl``) passed at both levels
and both revisions in release run 2, but at the partition it proves only part
of its compare points and covers the rest with 64 random runs of 20,000
cycles. Equivalence run 1 checks the final netlists of release run 2 (commit
353a875) against the RTL with the project's own equivalence check, proves
every compare point at both levels and both revisions, and finds why the
sign-off check leaves some open.

1 Sign-off figures
==================

The table gives the items of check ``rtl`` in release run 2, as each
configuration's sign-off report gives them. Outputs, clocks and resets of
registers were proved in full at every configuration. A point on random
cycles is one that the check neither proved nor refuted, and that 64 random
runs of 20,000 cycles then found no difference at.

======================  ====================  ===============  =================  ========
Configuration           Registers' next       Macro inputs     Points on random   Seconds
                        states proved         proved           cycles
======================  ====================  ===============  =================  ========
``telemetry_pipe``      4,477 of 4,553        108 of 300       268 of 14,091      463
``telemetry_pipe_b0``   4,478 of 4,553        108 of 300       267 of 14,091      461
``dargaville``          6,363 of 6,363        3,200 of 3,200   none               1,024
``dargaville_b0``       6,363 of 6,363        3,200 of 3,200   none               394
======================  ====================  ===============  =================  ========

The partition counts 14,091 compare points: 132 outputs, the next state,
clock and reset of each of the 4,553 registers, and 300 macro inputs. The
partition's note reads as follows (A0; B0 gives 267 and 264):

.. code-block:: text

   not a full proof: 268 of 14091 compare points rest on 20000 random cycles
   (u_bank.g_macro[3].u_sram.macro/wd_in[0], u_bank.g_macro[3].u_sram.macro/wd_in[1],
   u_bank.g_macro[3].u_sram.macro/wd_in[2] and 265 more)

The check's list of points names all of them. They fall into the groups
below.

==============================================  =====  =====  ==========================================
Points                                          A0     B0     Logic in the cone
==============================================  =====  =====  ==========================================
``u_bank.g_macro[0..3].u_sram.macro/wd_in``     192    192    stage 2: weight times difference plus
bits 0 to 47 of each macro                                    base, the three new averages
``u_bank.forward_entry`` bits 0 to 47           48     48     the same averages, forwarding copy
``u_bank.score_value`` bits 0 to 2              3      2      penalty sum of the forwarded averages
``u_extractor.decode_count`` bits 0 to 3        4      4      bitmap population count
``u_extractor.shift_stack_end`` bits 5 to 9     5      5      hop count times record words, plus offset
``u_reducer.lat_quad``, 16 bits                 16     16     sums of latency pairs
Total                                           268    267
==============================================  =====  =====  ==========================================

Registers and macro inputs are counted apart in the report: 76 registers and
192 macro inputs at A0, 75 and 192 at B0. The only difference between the
revisions is ``score_value[2]``, which the B0 run proved. The B0 round adds
buffers, resizes cells and swaps threshold voltages, which leaves the
function unchanged, so the point moved with the netlist's structure alone.
The top holds no product outside its partitions, which its check treats as
black boxes, and proves all its points.

2 Equivalence runs
==================

Each final netlist of release run 2 (``build/CONFIG/final.v``) was checked
with ``tools/equivalence.sh``, the script behind ``equiv-telemetry_pipe``,
with 4 threads and at most two runs at once. Results were written outside
the checkout, in a folder for each configuration. As in the placed
partition's rule, ``scan_out`` is left out of the reference and of a copy of
the netlist, because layout rewires the chains, and ``scan_en`` is held at 0.
The synthesis stages of the level guide the proof, and B0 takes those of
A0, whose synthesis it keeps.

.. code-block:: text

   EQUIV_THREADS=4 tools/equivalence.sh OUT/telemetry_pipe_b0 telemetry_pipe \
     build/telemetry_pipe_b0/final.v build/telemetry_pipe/stages scan_out \
     -- SLOW_LIBS fakeram_256x64.lib -- RTL_OF_THE_PARTITION

   EQUIV_THREADS=4 tools/equivalence.sh OUT/dargaville_b0 dargaville \
     build/dargaville_b0/final.v build/dargaville/stages scan_out \
     -- SLOW_LIBS fakeram_256x64.lib fakeram7_128x64.lib \
        build/telemetry_pipe_b0/telemetry_pipe_slow.lib -- RTL_OF_THE_TOP

At the top, the partition is a black box, given by the slow timing view of
the same revision, as the top's synthesis and its sign-off configuration
treat it. The reference reader then puts the library cell in place of the
partition's RTL, so both sides hold the same four boxes, which are compared
at their pins. The partition's own netlist is proved at its level, so the two
proofs together cover the whole design.

The script names ``clk`` as the only clock. The top also runs on ``pclk``,
and with ``pclk`` left out the check found no relation between the
registers and ended without an answer (exit 2) at both revisions, after
413 s (A0) and 447 s (B0). A first B0 attempt was stopped at 372 s to free
its slot. The top was then checked again from the same reference and netlist
copy, with ``pclk`` named as a clock and, as a job with several clocks must,
without the check's guard against glitches on clocks and resets. Clock
domain crossings are therefore not judged here. Sign-off's ``crossings``
check covers them.

3 Results
=========

The table gives each run's result. Every run that passed was proved
equivalent, every compare point was proved, and the certificate of the
proof was checked. Its compare points are the outputs, the pins of the
boxes and the register inputs that the check keeps as points, which is not
the count of the sign-off check.

======================  =========  ===================  ==========  ===========  ===========  ===========
Configuration           Clocks     Result               Compare     Open         Time         Peak memory
                                                        points
======================  =========  ===================  ==========  ===========  ===========  ===========
``telemetry_pipe``      clk        equivalent           507         none         10 s         0.8 GB
``telemetry_pipe_b0``   clk        equivalent           507         none         10 s         0.8 GB
``dargaville``          clk        no answer (exit 2)   3,591       no verdict   413 s        1.3 GB
``dargaville_b0``       clk        no answer (exit 2)   3,591       no verdict   447 s        1.4 GB
``dargaville``          clk, pclk  equivalent           3,591       none         4 s          0.7 GB
``dargaville_b0``       clk, pclk  equivalent           3,591       none         4 s          0.7 GB
======================  =========  ===================  ==========  ===========  ===========  ===========

The partition's 507 points are its 132 outputs, the 300 inputs of its four
bank SRAMs and 75 register inputs. The top's 3,591 are its 118 outputs, 3,200
pins of its eight boxes (four partitions and four score shard SRAMs) and 273
register inputs. The write data of the bank SRAMs, every bit of which the
sign-off check left to random cycles, is among the proved box pins of both
partition runs. Registers are matched by their behaviour, not paired one to
one, so ``forward_entry``, ``lat_quad`` and the other registers of the list
are proved through the outputs and SRAM pins that they drive, not each on
its own.

4 Cause
=======

The sign-off check compares cones of logic between register pairs with a
SAT sweep that gives up after 3,000 conflicts at the partition (its command
line in the check's folder), without the synthesis stages. Every open point
is the output of an arithmetic cone. The largest are the three
multiply-and-add units of the bank's stage 2 (``accumulate`` in
``metric_bank``), each an 8-bit weight times a 17-bit signed difference
plus the 16-bit base, which synthesis reads as a 17 by 9 signed product and
builds from full adders. Their 48 result bits feed the write data of all
four SRAMs and ``forward_entry``, which gives 240 of the 268 points. Bits 48
to 63 of the same write data (valid and time), which hold no product, were
proved. The rest are a second product (hop count times record words, into
``shift_stack_end``), the population count before it and two adder trees.

A split at the stage-2 registers is no remedy, because the cones already
start at the stage-1 registers. A register-paired run of the check on the A0
partition, with the same hints and kept only as a diagnosis, ended without an
answer, because one register of the reference has no partner by name, and
listed 241 points as not decided. Its four largest were bits 47 to 44 of the
write data of macro 0, cones of 3,348 to 3,703 gates over 40 to 43 registers
and inputs. These match the stage-1 registers of one field (weight,
difference and base) with the sweep data and its select. What decides the
product is a proof in steps that follow synthesis from its word-level
product through the adders to the mapped cells, which the synthesis stages
give as hints. With them the partition's proof took 8 s, and without them
it had not ended after 1,492 s (section 6).

5 What closes the points
========================

The final netlists of release run 2 are closed by this run. Every compare
point at both levels and both revisions is proved, the write data of every
bank SRAM among them, so no point of either revision rests only on random
cycles. The measures below keep it so.

- The equivalence check of the final netlist of each level and revision runs
  in ``make signoff`` after sign-off (``make equiv-final-pipe-a0`` and so on,
  commit df39bcd), and the run record gives its result beside the sign-off
  verdict.
- The script takes the list of clocks of the level (``EQUIV_CLOCKS``, commit
  97f054d), so that the top is checked with ``clk`` and ``pclk`` as in
  section 2. With ``clk`` alone the top gets no answer. The script with that
  change found the B0 top equivalent in 7 s and the B0 partition in 9 s, and
  ``make equiv-final-pipe-a0`` on release run 2's build proved the A0
  partition again.
- The sign-off check itself is not expected to prove these points on the
  same netlists. A boundary that it could compare at, such as the stage-2
  multiply-and-add in a module of its own kept apart in synthesis, needs a
  change of RTL and netlist, which the B0 freeze rules out for this
  release.

6 Diagnosis without hints, and what was not run
================================================

The A0 partition was checked once more without the synthesis stages as
hints, as a diagnosis. The job was otherwise the same. It ran out of its
1,500 s wall budget after 1,492 s with 176 compare points not decided and a
peak of 5.1 GB, where the same job with the hints proved all 507 points in
8 s. The proof of the partition's arithmetic therefore rests on the
synthesis stages, which every run of the check must be given.

A flat check of the top with the partition's netlist in place of the box was
not run, because the box pins are proved at the top and the partition's
netlist at its level. The register-paired and unguided runs are diagnoses
only and take no part in the results of section 3.
