Maladra-RPU release
===================

Next release: the mended ports
------------------------------

The next release is the RTL of commit 600278e and later, with three faults at
the ports of ``rpu_top`` mended (the reject buffer, the TICK_SIZE guard and
urgent scan work ahead of updates) and the transfers between ``clk`` and
``axi_aclk`` timed with 100 ps of pin skew. Every level has been laid out
and run through sign-off on it: the slice (run S11) and the ECO slice (run E6) in
SIGNOFF PASS, the top (run T19) and the ECO top (run TE2) in SIGNOFF OPEN on
the LVS well item's ``tool:`` rows alone. The hand-off views of these four
layouts are written by ``make handoff`` and described in the Maladra-RPU
hand-off. Release run R4 of commit bc88266 has begun and must resume in a
later session, so this RTL is not yet a release, and the layouts of release
1.0 no longer match the RTL.

Release 1.0.1
-------------

Release 1.0.1 was to be made by release run R3 of commit 903fb6c, with the
layouts of 1.0. R3 rebuilt all four layouts to S10's, T15's, E5's and TE1's
files, both slices' release runs ended in SIGNOFF PASS against the committed
record, both tops' were held open by the LVS well item's ``tool:`` rows alone,
and both designs' flat timing gave 1.0's figures. It was stopped after 5 h 45
min with idle power, scan shift, the hand-off and the figures table still to
run, and its build folder was lost before it could resume, so R3 is void, as
R2 was. Release 1.0.1 was not made.

Changes since 1.0:

- The release run reserves each step's threads and peak memory while it
  runs, runs one ``signoff run --release`` a design against the committed
  record in place of a recorded run and a release run, runs ``make
  idle-power-eco`` as a step, and resumes after a stop at the same commit.
- The bench's ``edges`` run ends with sweeps of symbols 160 to 167 in slice 0,
  which catch ECO slice mutant 29 (an inverted offset bit of the pending
  pick's encoder for symbols 166 and 167).
- ``make release-figures`` shows the ECO variant's idle power beside the
  frozen design's, and ``make well-points`` lists the n-well piece and tap
  cell at each point that the LVS well item reports.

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
slice and the top that carries it, each to GDS. It runs ``signoff run
--release`` on each of the four, then the project's checks, both idle power
checks and the hand-off, and last ``make release-figures``. It stops before
anything is built when the checkout has changes or untracked files, or when
``build/`` holds anything but a release run of the same commit (see Resuming a
run). Set ``SIGNOFF_REUSE_BUILD=1`` to go on in a used tree, and note that
such a run is no release run, since make rebuilds only what changed.

Sign-off runs
~~~~~~~~~~~~~

Each design gets one sign-off run, ``signoff run --release``, which writes
into the design's own folder ``build/signoff/NAME``. The run carries no
``--record``, so its record check compares the layout's figures with the
committed ``runs/signoff.csv``. A recorded run before it, as in release 1.0,
would rewrite that file first, and the release run would then compare the
layout with figures that the same run had just written. The release run gives
every file that the later steps read: the final netlists (``layout/final.v``)
and parasitics (``parasitics/CORNER.spef``) for flat timing, idle power and the
hand-off, the slice's record that the ECO top's sign-off reads as its macro's
report, and the IR maps for the pictures. At the end the run checks that the
checkout is still clean, so a run that changed ``runs/signoff.csv`` or any
other committed file fails.

A sign-off step passes on SIGNOFF PASS. ``scripts/release_figures.py
verdict`` reads the run's ``report.json`` and fails the step on a stale record
or an open item of the design. A release allows no open item, so both tops'
runs end in SIGNOFF FAIL while the LVS well item is open as a fault of the
tool. Such a step is counted as ``tool-open``, apart from the failures, when
every open item stands on a row of ``signoff/pending`` whose reason starts with
``tool:``. The ECO top has its own row for that item
(``rpu_top_eco:lvs:wells``). A step that needs a sign-off step starts when that
step passed or is ``tool-open``.

Plan and reservations
~~~~~~~~~~~~~~~~~~~~~

The run is planned for one machine of 15 cores and 47 GB with nothing else
running. A step starts when every step that it waits for has ended and its
threads and memory fit in what the running steps leave. It holds that
reservation until it ends. The reservations never add up to more than 15
threads or 42 GB, which leaves 5 GB for the system, the page cache and peaks
between two samples. Steps are taken in the order of the plan, and a step that
is ready but does not fit claims its share, so no step further down takes the
cores or memory that it waits for.

Each reservation is the step's measured peak with a small margin:

=================  ===  =================================================
step               GB   source of the reservation
=================  ===  =================================================
slice-gds          24   S11, detailed routing at 23.1 GB
eco-slice          25   E5, detailed routing at 24.4 GB
top-gds            12   T15, repair at 11.2 GB
eco-top            13   TE2, peak of the whole step at 12.4 GB
idle-power,        16   R1, Verilator stopped at 15.4 GB
idle-power-eco
top sign-off       18   not measured, see below
slice sign-off     17   R2, the slice's release run at 16.5 GB
flat-timing        8    not measured
scan-shift         6    not measured
=================  ===  =================================================

A sign-off run's peak was not measured in R1, whose free-memory log was lost
with its build folder. In R2 the slice's release sign-off reached 16.5 GB at 7
threads, above the 13 GB that R2's plan reserved, so each slice's sign-off run
now reserves 17 GB. No top sign-off run was measured before R2 was lost; each
reserves 18 GB, a gigabyte above the slice's, since its largest process, a
Yosys run of the top's mutants, reached 9.2 GB in T8. R3 measures both. In R1 the free memory fell to 0 GB with the idle power
build, two top sign-off runs, the ECO slice's release run and flat timing
running, so the reservations are set above R1's 12 GB. With the idle power
build at 16 GB and every sign-off run at 17 GB or more, no schedule can run the
idle power build beside two sign-off runs (16 + 17 + 17 = 50 GB, against a
budget of 42 GB). The budget leaves 5 GB of the 47 GB machine free for the
system, the page cache and growth between two samples. R2's plan left 7 GB;
with the larger sign-off reservations, 7 GB would keep the ECO slice (25 GB)
from running beside the slice's sign-off (17 GB), and R2's least free memory,
16.5 GB with 37 GB reserved, shows that the reserved peaks seldom meet. Each
step's peak resident memory, summed over its processes every 10 s, is written to the
summary, so that the next plan can start from measured figures.

``SIGNOFF_DRY_RUN=1 make signoff`` prints the plan as the run would lay it out
with the expected minutes, with each command, the largest number of threads
and the largest sum of reserved peaks at any moment. It starts nothing. The
plan of the next release:

=================  =======  ===  =======  =====  =====
step               threads  GB   minutes  start  end
=================  =======  ===  =======  =====  =====
slice-gds          10       24   122      0:00   2:02
eco-synth          1        2    6        0:00   0:06
xcheck             1        1    1        0:00   0:01
gate-idle          2        2    4        0:00   0:04
top-gds            4        12   168      2:02   4:50
eco-slice          8        25   90       2:02   3:32
slice-signoff      7        17   33       3:32   4:05
eco-slice-signoff  4        17   40       4:05   4:45
eco-top            4        13   30       4:50   5:20
top-signoff        7        18   60       4:50   5:50
slvt-share         1        2    1        4:50   4:51
layout-figures     1        2    1        4:50   4:51
well-taps          1        4    2        4:50   4:52
top-eco-signoff    8        18   60       5:20   6:20
idle-power         3        16   80       5:50   7:10
flat-timing        2        8    28       5:50   6:18
idle-power-eco     3        16   96       6:20   7:56
flat-timing-eco    2        8    28       6:20   6:48
handoff            2        4    8        6:48   6:56
scan-shift         2        6    18       7:10   7:28
release-figures    1        1    1        7:56   7:57
=================  =======  ===  =======  =====  =====

The slice's layout is built at 10 threads and the top's at 4, as in runs S11
and T19, and their planned minutes are those of their rebuilds from an empty
folder, 122 and 168 (the top's with its three repair passes). The ECO top's,
the tops' sign-off runs' and both idle power checks' planned minutes are those
of TE2, T19 and their checks; the other planned minutes are R2's measured ones
where R2 measured the step, and R1's elsewhere. The run is expected to take
7 h 57 min, so it needs a resume in a second session. Its longest chain is the
slice, the top's layout, the ECO top, the ECO top's sign-off and its idle
power check, so the top's layout starts as soon as the slice's is done. The
ECO slice runs beside it, and the slice's sign-off waits for the ECO slice's
cores and memory. The slice, the top and the ECO slice keep the thread counts
of their layouts (10, 4 and 8), since another count gives another layout. The
most memory reserved at once is 42 GB.

Resuming a run
~~~~~~~~~~~~~~

A stop of the machine or the session ends every step. Start ``make signoff``
again at the same commit, in a clean checkout at the same path, with the same
build folder, and the run resumes: each step that passed (or is
``tool-open``) is kept, and every other step is run again, with each step that
waits for one of them. A step cut by the stop is run again from the start.
Its make targets then rebuild only the stages whose inputs changed in content,
so a routed stage that had finished is not routed again. A stage cut while it
wrote its database can leave a file that the next stage cannot read. That step
then fails, and you must delete the file and resume again. A build folder made
at another commit is refused, and one lost with its host means a new run from
an empty folder. The record ``build/release/run.json`` gives the commit and
each session's start, with the steps that it kept and ran again, and the
summary shows in which session each step ran.

Results
~~~~~~~

The run exits with a nonzero status when any step failed or was skipped, or
when the checkout changed. It writes these files under ``build/release/``:

=====================  ======================================================
file                   contents
=====================  ======================================================
``plan.txt``           the plan as printed at the start
``run.json``           the commit, and each session with the steps that it
                       kept and ran again
``events.log``         each start and end, with the reservations held
``logs/STEP.log``      each step's output, with ``STEP.N.log`` from an
                       earlier session
``state/STEP.json``    each step's status, times, peak memory and session
``summary.txt``        each step's threads, reservation, planned and
                       measured minutes, status, peak memory and session
``memory.log``         once a minute, the free memory, the reserved memory
                       and the running steps
=====================  ======================================================

``make release-figures`` prints one table of the headline figures of the four
sign-off runs and of the checks, both idle power figures included, for
comparison with the README. It fails on a missing file or figure, and ``make
release-figures-bad`` shows it failing on a bad case.

These variables change the run:

===============================  ==========================================
variable                         effect
===============================  ==========================================
``SIGNOFF_DRY_RUN=1``            print the plan and commands, start nothing
``SIGNOFF_REUSE_BUILD=1``        go on in a used checkout or build folder
``SIGNOFF_RUN_DIR``              folder of the run's files (``build/release``)
``SIGNOFF_POLL_SECONDS``         how often the run looks at its steps (10)
===============================  ==========================================
