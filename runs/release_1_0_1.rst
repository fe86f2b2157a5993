Release runs for 1.0.1
======================

Release 1.0.1 needs one ``make signoff`` run from a clean checkout in which
every step passes. R2 was the first such run; its build folder was lost with
its machine before the run could be resumed, so R2 is void. R3 was stopped
after its first session, and its build folder was lost before the next one
could resume it, so R3 is void too and 1.0.1 was not made. The RTL has since
changed (commit 600278e), so no release run of 903fb6c follows.

Release run R3
--------------

``make signoff`` started at 15:12:56 from a fresh clone of commit 903fb6c in
``/work/release``, with ``build/`` linked to an empty folder, on a 15-core,
47 GB machine. Commit 903fb6c differs from R2's commit e727d34 in documents,
the ``make well-points`` target and the release plan alone: no RTL, floorplan,
flow setting or bench changed. Its plan reserves 17 GB for each slice's
sign-off run and 18 GB for each top's, from R2's measured 16.5 GB, and keeps 5
GB of the machine free in place of 7, so that the ECO slice (25 GB) and the
slice's sign-off (17 GB) still run side by side. The planned minutes of the
steps that R2 measured are R2's. The dry run gives 8 h 01 min, with 42 GB
reserved at most. At R2's pace the run does not fit one session: it resumes
at the same commit, path and build folder in the next one, as described in
the release notes.

The run was stopped at 20:57:41, 5 h 45 min in, ahead of the session's end.
Its build folder under ``/var/cache`` was gone when the next session began,
so the resume described below could not be made. The state at the stop:

=================  =======  ===  =======  ========  =======  ====================================
step               threads  GB   planned  measured  peak GB  status
=================  =======  ===  =======  ========  =======  ====================================
slice-gds          6        24   210      136.8     22.7     passed
eco-synth          1        2    6        2.8       0.7      passed
xcheck             1        1    1        0.2       0.0      passed
gate-idle          2        2    4        2.2       1.5      passed
eco-slice          8        25   90       90.1      23.2     passed
slice-signoff      7        17   33       23.0      20.4     passed, SIGNOFF PASS, 29 checks
top-gds            4        12   70       66.4      10.9     passed
eco-top            4        11   30       25.0      9.0      passed
eco-slice-signoff  4        17   40       28.2      17.7     passed, SIGNOFF PASS, 30 checks
slvt-share         1        2    1        0.2       0.0      passed
layout-figures     1        2    1        0.2       0.0      passed
well-taps          1        4    2        0.8       1.1      passed, 5,611 pieces, none untapped
top-signoff        7        18   60       50.9      18.4     tool-open: SIGNOFF FAIL, 29 passed,
                                                             held by ``rpu_top:lvs:wells`` alone
top-eco-signoff    8        18   50       47.0      19.8     tool-open: SIGNOFF FAIL, 30 passed,
                                                             held by ``rpu_top_eco:lvs:wells``
                                                             alone
flat-timing-eco    2        8    28       19.8      6.6      passed, ECO figures of the README
idle-power-eco     3        16   62       -         -        running since 20:15, cut by the stop
idle-power         3        16   62       -         -        running since 20:16, cut by the stop
flat-timing        2        8    28       21.5      6.3      passed, frozen figures of the README
handoff            2        4    8        -         -        started at 20:57:23, cut by the stop
scan-shift         2        6    18       -         -        not started
release-figures    1        1    1        -         -        not started
=================  =======  ===  =======  ========  =======  ====================================

Each final DEF has the recorded layout's checksum:

=====================  ================================  ======
layout                 MD5 of ``6_final.def``            run
=====================  ================================  ======
slice                  20b9402414edadb5c14bc749679563b2  S10
top                    f1496ae28346206f1e91913bfcb8b815  T15
ECO slice              5dec6187a1066455810645b2acd3f343  E5
ECO top                7543a05255f4c0f4a8af8274e4c8a5fc  TE1
=====================  ================================  ======

Both slices' release runs ended in SIGNOFF PASS, and each record check passed
19 of 19 items against the committed ``runs/signoff.csv``, which the run did
not change. Both tops' release runs ended in SIGNOFF FAIL on the LVS well
item alone, which the release figures judge as held open by its ``tool:`` row
(tried again here, with the same 5,448 n-wells reported); their record checks
passed 20 of 20 items, and their figures are T15's and TE1's (top setup
0.043814 ns, hold 0.009910 ns, 482.759 mW; ECO top setup 0.042862 ns, hold
0.009893 ns, 483.774 mW; mutants 26 of 30 and 19 of 20 in both). The five
points that the well item names, and the n-well piece and tap cell at each,
are listed in the top's record (``rpu_top_t15.rst``). Their figures are S10's and E5's (slice setup 0.020569 ns, hold
0.006527 ns, 59.469 mW; ECO slice setup 0.021370 ns, hold 0.009344 ns,
59.597 mW). Mutants: slice 28 of 30 and 18 of 20 (survivors 4, 28, 97, 100),
ECO slice 29 of 30 and 18 of 20 (survivors 4, 99, 103), the figures that the
bench's ``edges`` sweeps of symbols 160 to 167 gave in the function checks.

This machine routed faster than R2's: the slice's detailed routing took
1 h 45 min at 6 threads (R2 2 h 26 min, S10 73 min). With the ECO slice and
the slice's sign-off running (42 GB reserved), the least free memory was
22.2 GB, at 17:51, although the two steps' summed peaks were 23.2 and 20.4
GB: the sum counts pages that a step's processes share more than once. The
sign-off runs' summed peaks (17.7 to 20.4 GB) pass their reservations of 17
and 18 GB for that reason at least in part. The least free memory of the
session was 6.7 GB, at 20:35, with both idle power builds and the ECO
design's flat timing running (40 GB reserved). Nothing was killed.

Resuming R3
~~~~~~~~~~~

Clone the repository to ``/work/release``, check out 903fb6c, link
``build/`` to ``/var/cache/maladra-rpu/release-build`` and run ``make
signoff`` there. The run keeps the sixteen steps that passed or are
tool-open and runs the rest: both idle power checks, the hand-off, scan
shift and the figures table.
``build/release/run.json`` then records the second session with the steps
that it kept and ran again. If that folder is lost, R3 is void and a new run
starts from an empty folder; at this machine's pace a run takes about 6 h 30
min.

Release run R2 (void)
---------------------

The rest of this record is R2 as it stood at 14:35, when the session that
started it ended. The next session found neither the build folder nor the
release checkout, so R2 could not resume and none of its results count for
1.0.1. Its measured figures set R3's plan.

``make signoff`` started at 09:54:55 from a fresh clone of commit e727d34 in
``/work/release``, with ``build/`` linked to an empty folder, on a 15-core,
47 GB machine. It is the first run of the plan with reservations and of one
``signoff run --release`` a design. The session that started it ended while
the run was going, so this record gives the run as far as it had come at
14:35. The run resumes at the same commit and path in the same build folder
(see Resuming below), and this record will be completed then.

Steps so far
~~~~~~~~~~~~

=================  =======  ===  =======  ========  =======  ========================================
step               threads  GB   planned  measured  peak GB  status at 14:35
=================  =======  ===  =======  ========  =======  ========================================
slice-gds          6        24   110      208.4     22.9     passed
eco-synth          1        2    3        6.3       0.7      passed
xcheck             1        1    1        0.3       0.0      passed
gate-idle          2        2    2        4.3       1.5      passed
slice-signoff      7        13   20       32.7      16.5     passed, SIGNOFF PASS, 29 checks
eco-slice          8        25   90       -         -        running since 13:23, stage B (detailed
                                                             routing of every net)
top-gds            4        12   70       -         -        running since 13:56, detailed
                                                             routing
=================  =======  ===  =======  ========  =======  ========================================

Every other step waits for one of these. The peak is the largest resident
memory of the step's processes, summed every 10 s.

The slice's final DEF has S10's checksum (``20b9402414edadb5c14bc749679563b2``).
Its release run ended in SIGNOFF PASS with 29 checks and S10's figures (setup
0.020569 ns, hold 0.006527 ns, 59.469 mW), and its record check passed all 19
items against the committed ``runs/signoff.csv``, which the run did not
change. Its mutants were 28 of 30 and 18 of 20, survivors 4, 28, 97 and 100,
the same as before the ``edges`` run's new sweeps.

Time
~~~~

The slice took 208 minutes against R1's 104. Its detailed routing took
2 h 26 min at 6 threads (10:46 to 13:20, peak 23.5 GB in the router's own
report), twice S10's 73 minutes. The first iteration took 50 minutes, as in
earlier runs, so the later ones were the slow part.
Clock tree and global routing took 11 and 19 minutes against 9 each, beside a
bench and mutant run of 4 threads that was not part of the release run. At
this pace the plan's 5 h 45 min becomes about 9 h, so the run needs at least
one resume. The thread counts of the slice and the ECO slice cannot change
without new layouts.

Memory
~~~~~~

The slice's release sign-off reached 16.5 GB at 7 threads, above its
reservation of 13 GB. The least free memory so far was 16.5 GB, at 14:33,
with the ECO slice and the top being routed (37 GB reserved). From 12:50 to
13:41 a landing check of 4 to 6 threads ran outside the run, beside the
slice's last routing iterations, the ECO slice's first stage and the slice's
sign-off. A top sign-off run was not yet measured. If it grows as the
slice's did, the two top sign-off runs that the plan overlaps (from 3:52 to
4:20) could take more than the 14 GB that each reserves. The plan at commit
e727d34 stays as it is until R2 ends, since a resume needs the same commit.

Resuming
~~~~~~~~

To resume, clone the repository to ``/work/release``, check out e727d34, link
``build/`` to the same folder and run ``make signoff`` there. The run keeps
the seven steps above that passed and runs every other step, and its record
``build/release/run.json`` then shows the second session with the steps that
it kept and ran again. If the build folder is lost, R2 is void and a new run
starts from an empty folder.

Not yet checked
~~~~~~~~~~~~~~~

The top, the ECO slice, the ECO top, their sign-off runs and the LVS well
item, flat timing, idle power of both designs, scan shift, the hand-off and
the figures table have not run in R2. The three reported points of the LVS
well item and the n-well pieces that ``make well-points`` finds there wait for
the top's sign-off run.
