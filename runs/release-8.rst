.. ==========================================================================
.. release-8.rst
.. Release run 8: stopped on a full disk
.. ==========================================================================

=============
Release run 8
=============

Release run 8 started the four parts of ``make signoff`` from clean
checkouts of commit 3e783fe side by side at 16:41:29 on 2026-12-27, as
release run 7 did (``release-7.rst``), each with ``build/`` a link to a new,
empty folder and ``SIGNOFF_RECORD=1 PIPE_SIGNOFF_CORES=3
TOP_SIGNOFF_CORES=3``. A clean checkout of the same commit ran the test
command beside them.

1 Failure
=========

About four minutes in, the machine's disk filled while the four parts
routed their first tops. The router could no longer write its databases,
so the top of every revision failed at routing or global routing, and each
part went on through the stages that did not need them and failed those
that did. Every part had ended by 16:45:50 with failed steps, and the test
command failed as well. No sign-off verdict was reached, and nothing of
the run is a result. The router's lines are quoted in ``tools/README.rst``,
section 6.

===========  ===================================  =====================================
Part         First stage that failed              Cause
===========  ===================================  =====================================
released     A0 top, routing                      no space left for the routed database
derivatives  C0 top, routing                      no space left for the routed database
spares       D0 top, global routing               no space left for the database
e0           D0 top, global routing               no space left for the database
===========  ===================================  =====================================

2 Cause and fix
===============

The disk held the builds of release runs 6 and 7, the E0 trial builds and a
16 GB swap file beside the four new builds, which together need about 50 GB
while they run. The builds of release run 6 and the trial builds were
removed, and release run 7's sign-off and hand-off folders were reduced to
their reports (its layouts stay for the comparison), which left 74 GB
free. Release run 9 then started from the same commit
(``release-9.rst``). No file of the project changed between the two runs.
