.. ==========================================================================
.. README.rst
.. Run table of both levels
.. ==========================================================================

====
Runs
====

1 Run table
===========

Each row is one run of a level's flow that decided something, with the stage
it reached. Slack is at the A0 period (925.9 ps), or at the B0 period
(888.9 ps) for the B0 ECO rounds (B0-N), setup at the slow corner and hold at
the fast corner. Figures marked (s) come from the sign-off command's
own extraction, the others from the flow's reports of the same layout. DRC
counts the router's markers. The record named in the last column gives the
paths, the diagnosis and the fix.

==============  =====  =============  =========  =====  =========  ========  ====  ==========  ====================================
Level           Run    Stage reached  WNS        TNS    Hold       Overflow  DRC   Die area    Record
==============  =====  =============  =========  =====  =========  ========  ====  ==========  ====================================
telemetry_pipe  1      sign-off       +50.3 (s)  0      +8.5 (s)   0         0     12,135 um2  telemetry_pipe-cts-1,
                                                                                               -route-1, -signoff-1
telemetry_pipe  2      routed         +36.8      0      +6.4       0         0     13,106 um2  telemetry_pipe-floorplan-2
telemetry_pipe  3      global route   n/a        n/a    n/a        1         n/a   13,106 um2  telemetry_pipe-floorplan-2 (section 5)
telemetry_pipe  4      global route   n/a        n/a    n/a        36        n/a   13,106 um2  telemetry_pipe-floorplan-2 (section 5)
telemetry_pipe  5      sign-off PASS  +49.7 (s)  0      +8.3 (s)   0         0     13,106 um2  telemetry_pipe-floorplan-2 (section 5)
telemetry_pipe  6      sign-off PASS  +37.0 (s)  0      +9.0 (s)   0         0     13,106 um2  telemetry_pipe-route-2, release-1, -2
telemetry_pipe  B0-1   sign-off PASS  +17.7 (s)  0      +9.0 (s)   0         0     13,106 um2  b0-eco (section 2), release-1, -2
dargaville      1-2    clock tree     +43.5      0      +5.7       n/a       n/a   74,041 um2  dargaville-cts-1
dargaville      3-10   routed         +45.3      0      +5.5       0         5     76,508 um2  dargaville-route-1 to -3 (last run)
dargaville      s1     sign-off       +62.8 (s)  0      +4.3 (s)   0         22    76,508 um2  dargaville-signoff-1
dargaville      s2     sign-off       +67.1 (s)  0      +4.3 (s)   0         22    76,508 um2  dargaville-signoff-1
dargaville      11     routed         +2.4       0      +7.5       n/a       0     76,508 um2  dargaville-route-4
dargaville      s3     sign-off       +2.4 (s)   0      +7.1 (s)   n/a       0     76,508 um2  dargaville-route-4
dargaville      12     routed         -131.2     -289   +5.7       46        0     76,508 um2  dargaville-route-4
dargaville      13     routed         -18.5      -44    +4.9       1         0     76,508 um2  dargaville-route-4
dargaville      14     routed         -219.9     -7622  +3.7       58        0     76,508 um2  dargaville-route-4
dargaville      s4     sign-off       -19.0 (s)  -52    +5.1 (s)   1         0     76,508 um2  dargaville-signoff-2
dargaville      15     routed         -319.6     -5547  +3.9       n/a       n/a   76,508 um2  dargaville-route-5
dargaville      16     routed         -41.4      -281   +5.8       n/a       n/a   76,508 um2  dargaville-route-5
dargaville      17     routed         +25.8      0      -4.0       n/a       0     76,508 um2  dargaville-route-5
dargaville      18-21  ECO            +25.8      0      +3.1       n/a       0     76,508 um2  dargaville-route-5
dargaville      22     routed         +27.6      0      +6.3       19        0     76,508 um2  dargaville-route-5
dargaville      s5     sign-off       +27.6 (s)  0      +6.1 (s)   19        0     76,508 um2  dargaville-route-5 (section 4)
dargaville      23     routed         +26.4      0      +6.2       n/a       0     76,508 um2  dargaville-route-5 (section 4)
dargaville      24     routed         +25.3      0      +6.0       n/a       0     76,508 um2  dargaville-route-5 (section 4)
dargaville      25     routed         +17.3      0      +8.3       n/a       0     76,508 um2  dargaville-route-6
dargaville      26     routed         +23.7      0      +8.3       n/a       0     76,508 um2  dargaville-route-6
dargaville      27     routed         +21.5      0      +5.7       0         0     76,508 um2  dargaville-route-6
dargaville      s7     sign-off       +8.0 (s)   0      +5.7 (s)   0         0     76,508 um2  dargaville-route-6 (section 2)
dargaville      28     routed         +33.2      0      +5.7       0         0     76,508 um2  dargaville-route-6
dargaville      s8     sign-off PASS  +25.5 (s)  0      +5.7 (s)   0         0     76,508 um2  release-1, -2
dargaville      B0-1   sign-off FAIL  +31.1 (s)  0      +5.7 (s)   0         4     76,508 um2  b0-eco (section 3), release-1
dargaville      B0-2   sign-off PASS  +31.1 (s)  0      +5.7 (s)   0         0     76,508 um2  b0-eco (section 4), release-1, -2
pipe C0         1      global route   +29.5      0      +10.2      0         n/a   12,487 um2  telemetry_pipe_c0-trials (trial 1)
pipe C0         2      sign-off       +32.4 (s)  0      +10.8 (s)  0         0     12,735 um2  telemetry_pipe_c0-trials (trial 2)
pipe C0         3      sign-off PASS  +40.1 (s)  0      +10.0 (s)  0         0     12,735 um2  telemetry_pipe_c0-trials (trial 3),
                                                                                               release-3
top C0          1      routed         +5.1       0      +8.3       100       0     73,507 um2  dargaville_c0-trials (trial 1)
top C0          2      routed         +17.2      0      +6.7       18        0     74,901 um2  dargaville_c0-trials (trial 2)
top C0          3      sign-off       -3.2 (s)   -3     +5.6       9         0     74,901 um2  dargaville_c0-trials (trial 3)
top C0          4      routed         +17.5      0      +5.7       n/a       0     74,901 um2  dargaville_c0-trials (trial 4)
top C0          5      sign-off PASS  +25.8 (s)  0      +5.4 (s)   8         0     74,901 um2  dargaville_c0-trials (trial 5),
                                                                                               release-3
top C0          6      routed         +26.1      0      +4.5       6         0     74,901 um2  dargaville_c0-trials (trial 6)
pipe C1         1a     routed         +0.5       0      +11.0      n/a       0     12,735 um2  c1-eco (section 2.3)
pipe C1         1b     routed         +7.3       0      +11.0      n/a       0     12,735 um2  c1-eco (section 2.3)
pipe C1         1      sign-off       +19.6 (s)  0      +10.0 (s)  n/a       0     12,735 um2  c1-eco (section 5), release-4
top C1          1-2    sign-off       +13.7 (s)  0      +5.4 (s)   n/a       0     74,901 um2  c1-eco (sections 3, 5), release-4
pipe D0         1-2    placement      n/a        n/a    n/a        n/a       n/a   12,735 um2  telemetry_pipe_d0-trials (section 2)
pipe D0         3      global route   n/a        n/a    n/a        1         n/a   12,735 um2  telemetry_pipe_d0-trials (sections 2, 3)
pipe D0         4      global route   n/a        n/a    n/a        4         n/a   12,735 um2  telemetry_pipe_d0-trials (section 3)
pipe D0         5      sign-off FAIL  +24.1      0      +10.6      0         0     12,735 um2  telemetry_pipe_d0-trials (sections 3, 4)
pipe D0         6-8    global route   +27.9      0      n/a        2 to 3    n/a   12,735 um2  telemetry_pipe_d0-trials (section 3)
pipe D0         9      sign-off       +25.6 (s)  0      +9.9 (s)   0         0     12,735 um2  telemetry_pipe_d0-trials (sections 3, 4)
pipe D0         10     sign-off FAIL  +23.7      0      -0.2 (s)   0         0     12,735 um2  telemetry_pipe_d0-trials (section 5),
                                                                                               release-5
pipe D0         11     sign-off PASS  +36.5 (s)  0      +9.8 (s)   0         0     12,735 um2  release-5
top D0          1-4    clock tree     n/a        n/a    n/a        n/a       n/a   74,901 um2  dargaville_d0-trials (sections 2, 3)
top D0          5      clock tree     +6.0 (t)   0      n/a        n/a       n/a   74,901 um2  dargaville_d0-trials (section 3)
top D0          6      routed         +34.2      0      +5.0       n/a       0     74,901 um2  dargaville_d0-trials (sections 3, 4)
top D0          7      routed         +13.1      0      +3.3       n/a       0     74,901 um2  dargaville_d0-trials (section 4)
top D0          8      routed         +27.3      0      +3.8       18        0     74,901 um2  dargaville_d0-trials (section 5)
top D0          9      sign-off PASS  +32.8 (s)  0      +5.4 (s)   n/a       0     74,901 um2  dargaville_d0-trials (sections 5, 6),
                                                                                               release-5
top D0          10     sign-off PASS  +41.7 (s)  0      +5.6 (s)   n/a       0     74,901 um2  dargaville_d0-trials (section 6),
                                                                                               release-5
pipe D1         1a     routed         n/a        n/a    n/a        n/a       0     12,735 um2  d1-eco (section 3): V4 and M5 changed
pipe D1         1b     routed         -115.8     n/a    +12.0      n/a       0     12,735 um2  d1-eco (section 3)
pipe D1         2      routing        n/a        n/a    n/a        n/a       n/a   12,735 um2  d1-eco (section 3): no access point
pipe D1         3      routing        n/a        n/a    n/a        n/a       n/a   12,735 um2  d1-eco (section 3): M5, M6 moved
pipe D1         4      sign-off PASS  +36.5 (s)  0      +9.8 (s)   n/a       0     12,735 um2  d1-eco (sections 3, 7), release-6
top D1          1      sign-off PASS  +36.8 (s)  0      +5.6 (s)   n/a       0     74,901 um2  d1-eco (sections 4, 7), release-6
pipe E0         1      global route   n/a        n/a    n/a        1         n/a   12,735 um2  e0-trials (section 1)
pipe E0         2      sign-off FAIL  +18.1 (s)  0      +9.1 (s)   0         0     12,735 um2  e0-trials (sections 1, 4)
pipe E0         3      routed         +10.2      0      +10.0      0         0     12,735 um2  e0-trials (section 2)
pipe E0         4      routed         +10.7      0      +10.1      0         0     12,735 um2  e0-trials (section 2)
pipe E0         5      global route   n/a        n/a    n/a        1         n/a   12,735 um2  e0-trials (section 2)
pipe E0         6      sign-off PASS  +13.7 (s)  0      +6.3 (s)   0         0     12,735 um2  e0-trials (sections 2, 4), release-9
pipe E0         7      sign-off FAIL  +25.1 (s)  0      +8.3 (s)   0         0     12,735 um2  release-10: scan_en fanout 25
pipe E0         8      sign-off PASS  +9.7 (s)   0      +8.3 (s)   0         0     12,735 um2  release-11
top E0          1      sign-off FAIL  +35.8 (s)  0      +5.7 (s)   n/a       0     74,901 um2  e0-trials (sections 1, 3, 4)
top E0          2-4    routed         n/a        n/a    n/a        n/a       0     74,901 um2  e0-trials (section 3): lead trials
top E0          5-6    routed         n/a        n/a    n/a        n/a       0     74,901 um2  e0-trials (section 3): lead targets
top E0          7      sign-off PASS  +26.8 (s)  0      +6.4 (s)   n/a       0     74,901 um2  e0-trials (section 3), release-9
top E0          8      routed         n/a        n/a    n/a        n/a       0     74,901 um2  release-10: stopped at sign-off
top E0          9      sign-off PASS  +13.6 (s)  0      +6.1 (s)   n/a       0     74,901 um2  release-11
==============  =====  =============  =========  =====  =========  ========  ====  ==========  ====================================

The rows from partition run 6 and top run 25 on were made at these commits.
Top runs 25 and 26 ran on the work tree ahead of commits 5f51f11 and
2efaea6, which hold their changes. Partition run 6, top run 27 and top
sign-off run s7 ran at commit 2efaea6, and top run 28 at commit 0d173a2.
Release run 1 rebuilt all of them from a clean checkout of commit 355dc10
(partition run 6, top run 28 as s8, both B0-1 rounds), and the top's B0-2 ran
at commit 5b88298 in the same build. Release run 2 rebuilt the same rows in
one ``make signoff`` from a clean checkout of commit 353a875, with equal
layouts and figures (``release-2.rst``), and release run 3 again at commit
ce78884 (``release-3.rst``).

The C0 rows are at 888.9 ps, and their overflow column gives the congested
gcells of the router's final table. Partition trial 1 ran at commit f26d4c7,
trial 2 on the work tree that commit a23781e holds and trial 3 at commit
df39bcd. Top trials 1 to 4 and 6 ran on the work trees between commits
f26d4c7 and ce78884 that ``dargaville_c0-trials`` names, and top trial 5 is
commit ce78884, which release run 3 rebuilt and signed off with the
partition's trial 3.

The D0 rows are at 888.9 ps; (t) marks a figure after the clock tree. They
ran on the work trees between commits 2714c6b and 3fb2fb3 that the two D0
trial records name. Partition run 10 is commit 9b71004, whose sign-off in
release run 5 missed hold by 0.2 ps, and run 11 adds the hold repair on the
routed wires (commit e63bbf5). Top run 9 is that commit's top on run 11's
partition, whose flat timing missed setup by 14.0 ps, and top run 10 ends
each chain near its port (commit 3fb2fb3). Release run 5 signed off all
three (``release-5.rst``).

The D1 rows are the metal-only rounds at 888.9 ps on the D0 databases of
release run 5, which change no cell. Partition trial 1a ran at commit
559cd82 and the later trials on the work trees up to commit af14288, which
holds trial 4; release run 6 rebuilt trial 4 and the top's round from
commit a7e9c80 (``release-6.rst``). The routed figures of trials 1b and 4
are the flow's extraction after the splice.

The E0 rows are at 833.3 ps. They ran in development builds between
commits a05e5dc and fe7a5d2, and release run 7 rebuilt partition run 6 and
top run 7 from commit fe7a5d2 with equal layouts (``release-7.rst``). The
sign-off verdicts of partition run 2 and top run 1 failed on the rate test
and on the reasons of two case analyses, which the later constraints give,
and the top's also on its levels item, since the partition's run had
failed, and on its record item, since no run had been recorded yet. In
release run 7 the rate test's items stood in ``signoff/pending``, so runs 6
and 7 read OPEN. Release run 9 rebuilt both from commit 3e783fe with equal
layouts and E0's own testbench patch, and signed them off
(``release-9.rst``); release run 8, from the same commit, stopped on a full
disk (``release-8.rst``). Partition run 7 and top run 8 are E0 laid out
with the metric bank's mend in release run 10 from commit 9396a01, whose
partition the floorplan check refused (``release-10.rst``). Partition run 8
and top run 9 are release run 11 from commit 5be6c83, which signed both off
(``release-11.rst``).

The C1 rows are the ECO rounds at 888.9 ps on the C0 databases of release
run 3. Partition tries 1a and 1b, which the round's later rules replaced,
ran on the work trees before commit 025240b. The kept rounds of both levels
ran on the work tree that commit 025240b holds, and release run 4 rebuilt
them from commit 4f7dfce (``release-4.rst``). The C1 rows' sign-off figures are those of the
development runs; release run 4's are in its record.

2 Sign-off figures
==================

``signoff.csv`` holds the main figures of the last recorded whole run of
each level, written by ``signoff run --record``. The sign-off command
compares every later run with it.
