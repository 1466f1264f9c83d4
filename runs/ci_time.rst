===========================
Continuous integration time
===========================

1 Runs
======

CI (``.ci/run``) was run alone on clean clones of main with an empty
``build/``, on the developers' machine of 15 cores and 48 GiB. Its steps and
their times are given below. The layout steps run one after another, and
every other step runs in the background beside them.

======================================  ===========  ==========  ==========  ==========  ==========
Step                                    25c36a4      0fce7ad     5647657     720b218     10b7987
======================================  ===========  ==========  ==========  ==========  ==========
Packages and vectors                    0.5 min      0.4 min     0.3 min     0.2 min     0.3 min
Tile to its final stage, views          6.0 min      5.3 min     4.1 min     3.6 min     3.7 min
Top to its final stage                  17.3 min     19.6 min    11.6 min    9.1 min     10.6 min
Top's routed checks, after the top      29.5 min     34.0 min    37.4 min    32.7 min    35.2 min
Tile's routed checks, after the tile    30.9 min     32.0 min    32.6 min    24.7 min    29.8 min
Bench, coverage and mutants, top        22.9 min     23.5 min    23.8 min    21.4 min    23.8 min
Whole run                               53.4 min     59.3 min    53.5 min    45.6 min    49.8 min
Peak used memory, 10 s samples          not sampled  38.0 GB     39.2 GB     39.4 GB     37.5 GB
======================================  ===========  ==========  ==========  ==========  ==========

From 5647657 on, the bench, mutant and clock gate runs start once the top's
layout has ended. The top's layout then took 11.6 minutes instead of 17 to
20, but the runs moved beside the top's routed checks and slowed those by
about as much, so the whole run stayed at 53.5 minutes. That run was alone
on the machine, passed 19 of 19 steps, and peaked at 39.2 GB of used
memory (21:01, with the top's routed checks, both levels' mutant runs and
the two clock gate builds side by side), against the machine's 48 GiB.

The run of 720b218 (22:00 to 22:46 on 24 December) passed 19 of 19 steps
with the same steps as 5647657. Two bench builds of the working tree, of
about 1 GB each, shared the machine from 22:11 to 22:35, and the peak of
39.4 GB fell in that time. Its shorter layout steps and checks are the
spread between runs on this machine: no flow setting or check changed.

The run of 10b7987 (23:15 to 00:05), alone on the machine, passed 19 of
19 steps; its ``core_reset`` runs hold the new reset that no slot touches.
It took the disk's used space from 42 to 51 GB.

The run of 35f866b (05:44 to 06:29 on 25 December), with the spare cells
at both levels and the two new steps of the spare report, passed 21 of 21
steps in 45.2 minutes. It was not alone: the release run of 33bb3d7 ran its
own checks beside it, and then its power breakdown, cell counts and
hand-off views. The machine's used memory peaked at 40.1 GB, and the top's
routed checks took 33.6 minutes. The disk held 88 GB free at the start and
70 GB at the end.

The run of 8bdcb0d (11:42 to 12:35 on 25 December), with the release 1.2
steps, passed 28 of 28 steps in 53.6 minutes. It ran beside the release
run's own checks on the changed design and, for its first half hour, the
patched bench build of a clean clone. The machine's used memory peaked at
45.5 GB (12:09, with both levels' ECO mutant runs, the top's routed checks
and the release run's power sessions side by side), so a bench build of
that clone was stopped and started again after the peak. Its steps are
listed below.

=======================================  ==========
Step                                     Time
=======================================  ==========
Tile to its final stage, views           4.2 min
Patched copy, ECO stage of the tile      1.4 min
Top to its final stage                   9.8 min
Kept top with the changed tile's GDS     1.2 min
Tile's routed checks, after the tile     31.9 min
Top's routed checks, after the top       37.9 min
Changed tile's equivalence               3.0 min
Bench of release 1.1's RTL, top, tile    15.9 min, 13.7 min
Bench, coverage, mutants, ECO top, tile  26.5 min, 17.4 min
Whole run                                53.6 min
=======================================  ==========

The ECO steps add 2.6 minutes to the layout chain, and the mutant runs
moved from the base configurations to the ECO ones, which keeps the
number of runs in the background as before.

The run of fa1cd2b (17:58 to 18:39 on 25 December), on release 1.3,
passed 23 of 23 steps in 41.0 minutes. It judges the constraints of both
levels on the placed layouts alone, in sign-off's early run, and the routed
layouts on placement, macros, supplies and routing, since the constraint
checks of the routed top had taken about 30 of the run's 50 minutes. It was
not alone: the release run of 5863102 signed off the top and then ran its
own checks beside it, and the machine's used memory peaked at 40.3 GB.
Its steps are listed below.

=======================================  ==========
Step                                     Time
=======================================  ==========
Tile to its final stage, views           7.0 min
Top to its final stage                   13.7 min
Tile's early check, routed checks        2.3 min, 3.5 min
Top's early check, routed checks         2.4 min, 18.1 min
Equivalence of the tile, the top         4.1 min, 0.7 min
Bench, coverage, mutants, top, tile      19.9 min, 10.7 min
Clock gate check, its bad enables        9.4 min, 10.1 min
Whole run                                41.0 min
=======================================  ==========

The run of 599f7a2 (04:40 to 05:05 on 26 December), on release 1.4,
passed 23 of 23 steps in 25.5 minutes. The top's layout is the release 1.4
layout, and the bench runs of the top play ``mbist_tap``. It was not alone:
the release run of 599f7a2 ran its last own checks beside it, and the
hand-off views were built from that run's build during it. The machine's
used memory, sampled every 30 s, peaked at 36.2 GB (04:54). The commits
after 599f7a2 change only records and documents. Its steps are listed
below.

=======================================  ==========
Step                                     Time
=======================================  ==========
Tile to its final stage, views           2.3 min, 0.2 min
Top to its final stage                   5.1 min
Tile's early check, routed checks        0.9 min, 1.5 min
Top's early check, routed checks         2.0 min, 13.8 min
Equivalence of the tile, the top         1.8 min, 0.6 min
Bench, coverage, mutants, top, tile      17.6 min, 8.9 min
Clock gate check, its bad enables        7.4 min, 7.3 min
Whole run                                25.5 min
=======================================  ==========

In the run of 0fce7ad a bench build of another worktree shared the machine
for its first 30 minutes, and the peak of 38.0 GB fell in that time
(17:45, the start of the top's layout beside the tile's routed checks and
the mutant proofs of both levels). That run passed 17 of 17 steps.

2 Critical path
===============

The top's layout starts only from the tile's final views, and the top's
routed checks start only from the top's final stage, so the run cannot end
before about 24 minutes plus the time of those checks. The checks of
constraints (``sdc``, ``constrained`` and ``exceptions``) set that time. They
extract the top once, run six timing sessions (two modes at three corners),
and then audit the constraints of each mode in a session of one thread.
The stages of that chain in the run of 0fce7ad are listed below.

=======================================  ==========
Stage                                    Time
=======================================  ==========
Layout read and written                  0.8 min
Extraction, SS                           2.0 min
Six timing sessions, four at a time      10.4 min
Audit of the func mode                   20.5 min
Audit of the shift mode                  18.3 min
=======================================  ==========

3 Split of the routed checks
============================

The top's routed checks were run on the release build of c981704 in two
groups side by side, each with its own output folder: the constraint checks
with ``-j 8`` and again with ``-j 12``, and the placement, grid, macro and
routing checks with ``-j 4``. Simulations of other worktrees shared the
machine during both. The results are given below.

==========================================  ==========  ==========
Group                                       -j 8        -j 12
==========================================  ==========  ==========
Constraint checks                           31.0 min    29.3 min
Placement, grid, macros and routing         17.0 min    not run
Timing sessions at once                     4           4
Audit of the func mode                      18.4 min    17.4 min
==========================================  ==========  ==========

The constraint checks alone took as long as all seven checks together in
CI, because their timing sessions start four at a time whatever the core
count, and each mode's audit runs on one thread. Splitting the routed checks
therefore shortens CI by less than the spread between runs, and
``.ci/run`` keeps them in one run.

4 Not met
=========

CI takes about 46 to 59 minutes, against the 35 minutes that were sought.
Its last run, of 10b7987, took 49.8 minutes.
Reaching 35 minutes would need the top's constraint checks to end within
about 11 minutes of the top's final stage. That needs either fewer or
shorter constraint audits, which depends on the sign-off command and the
top's constraints, or a top that reaches its final stage sooner, which
changes the flow's settings. Neither was changed. Every check that CI ran
before still runs, and the clock gate enable check and its bad enables were
added in the background.

5 Disk
======

A CI run of e0b1e47 failed after 1408 s. The tile's constraint checks
ended with ``openroad exited with 1: no output``, and the top's routed
checks, both levels' bench runs and both clock gate builds failed too, the
builds on ``Varu_tb__pch.h.slow.gch`` with ``Error 1``. The run's own log
gives no cause. On the developers' machine the disk then had 8.6 GB free,
since release and CI builds of earlier runs filled ``/var/cache``, and a
whole CI run writes about 10 GB under ``build/`` (the run of 720b218 took
the disk's used space from 39 to 49 GB, 10 s samples). A full disk is
therefore the likely cause; the failing run's disk was not seen.

From 720b218 on, ``.ci/run`` prints the free disk under ``build/`` at its
start and end, and stops at once, with that reason, when under 20 GB are
free. The check was seen to fail once: with its bound raised to 1,000 GB
it printed ``ci: a run needs 20 GB free under build/`` and exited 1. The
run of 720b218 started with 92 GB free and ended with 81.7 GB.
