.. ==========================================================================
.. telemetry_pipe_d1-budget.rst
.. D1 partition: the pipe input delay from the D0 layouts
.. ==========================================================================

========================================
telemetry_pipe_d1, pipe input budget
========================================

The partition's input delay on ``pipe_*`` is the sum of four terms,
measured at the slow corner on the worst pipe pin in the flat design
(specification, section 12.2). C0 took its 547 ps from its own layouts and
D0 kept it. On the D0 layouts of release run 5 (commit 3fb2fb3) the four
instances see 540.6 to 550.1 ps, so D0's own sign-off is up to 3.1 ps
optimistic at ``u_pipe3``. D1 changes metal alone and no clock or pipe input
wire, so its budget is measured on those same layouts.

1 Rule
======

C0's figure was taken from its worst pin, ``u_pipe0/pipe_data[508]`` at
544.9 ps, with each measured term rounded up to a whole ps: 440 + 40
(39.5) + 37 (36.3) + 30 (29.1) = 547 ps. D1 takes the same rule on the D0
layouts. The worst pin is the one with the largest effective delay over all
four instances.

2 Terms
=======

``make report-pipe-budget CHECKS_REVISION=d0`` read both final netlists
with sign-off's slow-corner extraction and the C0 constraints. The table
gives the four terms at the worst pin of each instance, in ps. Term 1 is
the parser budget at the top port, term 2 the top's port buffer and west
channel less the driver that the partition already models, term 3 the time
by which the partition's registers are clocked before the top's register
mean, and term 4 the derates on the top's clock path to the partition pin.

==========  ==================  ======  ======  ======  ======  =========
Instance    Worst pin           Term 1  Term 2  Term 3  Term 4  Effective
==========  ==================  ======  ======  ======  ======  =========
u_pipe0     ``pipe_data[5]``    440     44.7    36.0    26.8    547.6
u_pipe1     ``pipe_data[16]``   440     42.5    39.6    26.5    548.5
u_pipe2     ``pipe_data[5]``    440     44.4    28.7    27.5    540.6
u_pipe3     ``pipe_data[5]``    440     43.5    39.9    26.7    550.1
==========  ==================  ======  ======  ======  ======  =========

.. code-block:: text

   instance   pin                top top path  model  at pin   edge  term 2  term 3  term 4 effective   sdc  margin   timed
   u_pipe3    pipe_data[5]       440     43.2    4.7    38.5    5.1    43.5    39.9    26.7     550.1   547    -3.1   550.1

3 Value
=======

The worst pin is ``u_pipe3/pipe_data[5]``, and D1's input delay on
``pipe_*`` is 440 + 44 (43.5) + 40 (39.9) + 27 (26.7) = 551 ps. The rounded
terms leave 0.9 ps over the measured 550.1 ps. Each instance then keeps a
margin, the budget less its own worst effective delay, as the table gives.

==========  ==========  ======
Instance    Effective   Margin
==========  ==========  ======
u_pipe0     547.6       +3.4
u_pipe1     548.5       +2.5
u_pipe2     540.6       +10.4
u_pipe3     550.1       +0.9
==========  ==========  ======

``constraints/telemetry_pipe_d1_func.sdc`` and
``constraints/telemetry_pipe_d1_shift.sdc`` set 551 ps and keep every other
value of the C0 mode files, the top's 65% share of the scan ports among
them. The same report with the D1 files (``PIPE_SDC_PREFIX`` set to them)
reads the D0 partition alone at +49.0 ps of worst setup slack on the pipe
inputs (``pipe_valid``), against +53.0 ps at 547 ps.

4 Not checked here
==================

The value rests on D1 leaving every clock and pipe input wire of D0 as it
is. No D1 layout, partition sign-off or flat timing has read these files
yet, and the 17 ``pipe_time`` pins that no register loads are not timed.
