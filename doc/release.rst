Maladra-RPU release
===================

Release 1.0
-----------

Release 1.0 is the frozen design and its one-tick-inside ECO variant, each
at both levels, with the hand-off views that ``make handoff`` writes and the
notes in the Maladra-RPU hand-off. It was made by release run R1 of commit
20a0ed6, from a fresh clone with an empty build folder. R1 rebuilt every
layout to the same final DEF as the recorded runs below, and each of its
figures equals theirs.

==============  ====================================  =====================  =======================
design          contents                              recorded sign-off      ``signoff run
                                                                             --release`` in R1
==============  ====================================  =====================  =======================
``rpu_slice``   the slice, frozen RTL (f5cd243)       S10, SIGNOFF PASS      SIGNOFF PASS
``rpu_top``     the top on S10's views                T15, SIGNOFF OPEN on   SIGNOFF FAIL on its
                                                      its ``tool:`` row      ``tool:`` row alone
``rpu_slice``   the slice with the one-tick-inside    E5, SIGNOFF PASS       SIGNOFF PASS
ECO             rule, on S10's layout
``rpu_top``     T15's layout on E5's views, with      TE1, SIGNOFF OPEN on   SIGNOFF FAIL on its
ECO             repeaters on the tick size's wires    its ``tool:`` row      ``tool:`` row alone
==============  ====================================  =====================  =======================

The slices are signed off. The tops are not, because a release allows no open
item and the LVS well item stays open as a fault of the sign-off command.

Changes since the frozen design:

- The one-tick-inside rule: a locking or crossing order rests one tick inside
  the far side, chosen at build time by the ECO patch (``make eco-rtl``), with
  ``cfg_tick_size`` read by the slice in the ECO variant alone.
- The top drives ``cfg_tick_size`` to the slices through repeaters in the ECO
  variant, since the ECO slice reads it.
- The bench's ``ticks`` run moves levels into the price range's stops in every
  slice.

Known limits of 1.0:

- The top's LVS well item is open as a fault of the sign-off command at both
  tops, with ``make well-taps`` standing in for it, so ``signoff run
  --release``, which allows no open item, cannot pass on either top.
- Paths at the SRAM pins, power and IR drop rest on the typical-only SRAM
  views, and are estimates.
- The DRC deck of the top runs on 601 of the die's 3,002 windows.

The release run
---------------

A release is built by ``make signoff`` from a clean checkout with an empty
build folder. The run builds the slice, the top on the slice's views, the ECO
slice and the top that carries it, each to GDS. It then signs off each of the
four with ``signoff run --record``, runs ``signoff run --release`` after each
recorded run, and runs the project's checks and the hand-off. It stops before
anything is built when the checkout has changes or untracked files or
``build/`` is not empty. Set ``SIGNOFF_REUSE_BUILD=1`` to go on in a used
tree, and note that such a run is no release run, since make rebuilds only
what changed.

The run is planned for one session of 15 cores and 47 GB with nothing else
running. Its steps run in three lanes, each a background shell that takes its
steps in order. Every step uses at most its lane's cores, and the lanes add up
to the 15 cores:

====  =====  ============================================================
lane  cores  steps
====  =====  ============================================================
A     8      the slice, its sign-off, the ECO slice and the top that
             carries it, the ECO's sign-off
B     5      the ECO's synthesis, the top, its sign-off, the hand-off
C     2      the project's checks, then the figures table
====  =====  ============================================================

A step waits until every step that it needs has ended. If one of them did
not pass, the step is skipped with ``skipped: STEP failed`` (or ``skipped:
STEP skipped``). A few steps wait for another step without needing it: idle
power waits for the ECO's detailed routing to end, and the figures table
waits for every other step. A step also waits until its peak memory fits in
the free memory, for at most two hours.

The plan below gives each step's expected duration and its start and end in
hours and minutes from the start of the run. ``SIGNOFF_DRY_RUN=1 make
signoff`` prints the same plan with every command, and starts nothing.

=================  ====  =======  ======  =======  ======  =====  ==========================================
step               lane  threads  GB      minutes  start   end    source of the estimate
=================  ====  =======  ======  =======  ======  =====  ==========================================
slice-gds          A     6        24      115      0:00    1:55   S10, with detailed routing 1 h 13 min at
                                                                  22.8 GB, clock tree and global routing
                                                                  9 min each, other stages about 20 min
slice-signoff      A     8        12      22       1:55    2:17   S8 at 8 cores and S10 at 6 cores, 22 min
eco-slice          A     8        25      75       2:17    3:32   E5: stage A 11 min, detailed routing of
                                                                  every net 50 min in E4 (67 min in E5
                                                                  beside another job, 24.4 GB), stage C,
                                                                  GDS and chain list 2 min each
eco-top            A     8        12      40       3:32    4:12   TE1: views 2 min, tick size stage 25 min
                                                                  (detailed routing 19 min at 10.0 GB),
                                                                  timing sessions 3 min, GDS 1 min
slice-release      A     8        12      22       4:12    4:34   as slice-signoff
eco-slice-signoff  A     8        12      25       4:34    4:59   slice-signoff and the frozen check
top-eco-signoff    A     8        12      45       4:59    5:44   T8 at 8 cores, 41 min
top-eco-release    A     8        12      45       5:44    6:29   as top-eco-signoff
eco-synth          B     1        1       3        0:00    0:03   synthesis 1 min 44 s
top-gds            B     4        12      70       1:55    3:05   T15, with detailed routing 28 min at 7.9
                                                                  GB, repair 24 min at 11.2 GB, clock tree
                                                                  5 min, other stages about 10 min
top-signoff        B     5        12      70       3:05    4:15   T15 took 45 min at 11 cores, and its DRC
                                                                  deck ran 601 windows of about 25 s each,
                                                                  so about 50 min at 5 cores
top-release        B     5        12      70       4:15    5:25   as top-signoff
eco-slice-release  B     5        12      30       5:25    5:55   eco-slice-signoff at 5 cores
handoff            B     2        4       10       5:55    6:05   2 min a variant in T15's hand-off
xcheck             C     1        1       2        0:00    0:02   its time limit
gate-idle          C     2        2       3        0:02    0:05   build 65 s, runs 28 s
slvt-share         C     1        2       2        3:05    3:07   under a minute in T15
layout-figures     C     1        2       2        3:07    3:09   under a minute in T15
well-taps          C     1        4       3        3:09    3:12   not measured
scan-shift         C     2        3       17       3:12    3:29   slice 69 s, top 766 s
flat-timing        C     2        6       25       4:15    4:40   16 min at 4 threads in T15
idle-power         C     2        18      70       4:40    5:50   55 min at 3 threads in T15, 17 GB
flat-timing-eco    C     2        6       25       5:50    6:15   as flat-timing
release-figures    C     1        1       1        6:29    6:30
=================  ====  =======  ======  =======  ======  =====  ==========================================

The run is expected to take 6 h 30 min. Its longest chain is the slice, the
top, the top's sign-off, the ECO slice's sign-off, the ECO top's sign-off and
its release run. The recorded runs follow one another (slice, top, ECO slice,
ECO top), since each writes ``runs/signoff.csv``. The top's sign-off also
needs the slice's run to say PASS, and the ECO top's needs the ECO slice's.
The slice's sign-off runs beside the top's build.

Memory
~~~~~~

The two detailed routes of about 23 GB never run at once, because the ECO
slice starts from the slice's final database. The ECO's routing also waits
for 25 GB of free memory (``ROUTE_MIN_FREE_GB``). The slice's and the top's
routing stages do not wait, and the top's needs 7.9 GB and its repair stage
11.2 GB, so they fit beside the ECO's route. The memory of a sign-off run was
not measured. It is taken as 12 GB, since its largest process (a Yosys run of
the top's mutants) reached 9.2 GB. With every step at its peak at once, the
most memory that the plan takes is 42 GB, at 4:40. ``build/release/memory.log``
records the free memory once a minute, so that you can correct the figures
after a run.

Verdicts
~~~~~~~~

A recorded sign-off step passes on SIGNOFF PASS, or on SIGNOFF OPEN when
every open item stands on a row of ``signoff/pending`` whose reason starts
with ``tool:``. ``scripts/release_figures.py verdict`` reads this from the
run's ``report.json``, so a stale record or an open item of the design fails
the step. Each release run writes into ``build/release/signoff/NAME``, so that
the recorded runs stay in place for the checks and the hand-off, and it passes
only on SIGNOFF PASS. A release allows no open item, so the release runs of
both tops fail while the LVS well item is open as a fault of the tool. The ECO
top has its own row for that item (``rpu_top_eco:lvs:wells``). A release run
that fails on such rows alone is counted as held open by ``tool:`` rows, apart
from the failures, in the summary.

Results
~~~~~~~

The run exits with a nonzero status when any step failed or was skipped. It
writes these files under ``build/release/``:

=====================  ======================================================
file                   contents
=====================  ======================================================
``plan.txt``           the plan as printed at the start
``logs/STEP.log``      each step's output
``summary.txt``        each step's lane, threads, status, start, end and
                       minutes
``memory.log``         free memory in GB, once a minute
``signoff/NAME/``      the release run of each level and variant
=====================  ======================================================

``make release-figures`` prints one table of the headline figures of the four
recorded runs and of the checks, for comparison with the README. It fails on
a missing file or figure, and ``make release-figures-bad`` shows it failing
on a bad case.

These variables change the run:

===============================  ==========================================
variable                         effect
===============================  ==========================================
``SIGNOFF_DRY_RUN=1``            print the plan and commands, start nothing
``SIGNOFF_REUSE_BUILD=1``        go on in a used checkout or build folder
``SIGNOFF_RUN_DIR``              folder of the logs (``build/release``)
``SIGNOFF_POLL_SECONDS``         how often a waiting step looks (30)
``SIGNOFF_MEMORY_WAIT_MINUTES``  longest wait for free memory (120)
===============================  ==========================================

The durations above are estimates from the runs named in the table. Run R1
took 6 h 14 min, and its measured minutes are in its record. In R1 the idle
power step's Verilator build was stopped by the kernel for memory, since two
top sign-off runs grew beside it and the free memory fell to 0 GB. The plan
checks the free memory only when a step starts, so run ``make idle-power``
alone after the release run until the plan is changed.
