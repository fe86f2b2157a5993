Release run R4
==============

``make signoff`` started at 00:43:42 from a fresh clone of commit bc88266, the
RTL with the mended ports and the release plan of the mended design, with
``build/`` linked to an empty folder, on a 15-core, 47 GB machine. The clone
and its build folder lie side by side under ``/var/cache``, so that both are
kept or lost together. The plan gives 7 h 57 min, so the run needs a second
session. The release folder's ``run.json`` records the commit and the session.

The clone had no ``../shared/lock`` at first, so the release sign-off runs of
the slice and the ECO slice report their lock check as not applicable. The
lock was linked beside the clone at 05:40, outside the checkout, and
``signoff run --only lock`` then passed in the clone for all four designs.
The steps still to run compare it.

The machine was not left to the run alone. Proofs of the surviving mutants ran
beside it, two solver jobs at a time, for about four hours. The load stayed
near 15 to 17 on 15 cores, and the measured minutes of the layout steps are
longer than planned for that reason. Thread counts are fixed, so the layouts
do not depend on the load.

The run was stopped at 06:11:11, 5 h 27 min in, ahead of the session's end.
The state at the stop:

=================  =======  ===  =======  ========  =======  ============================================
step               threads  GB   planned  measured  peak GB  status
=================  =======  ===  =======  ========  =======  ============================================
slice-gds          10       24   122      142.6     22.3     passed
eco-synth          1        2    6        3.5       0.7      passed
xcheck             1        1    1        0.2       0.0      passed
gate-idle          2        2    4        2.7       1.5      passed
top-gds            4        12   168      -         -        running since 03:06, cut by the stop in
                                                             its third repair pass (5_5)
eco-slice          8        25   90       121.5     23.7     passed
slice-signoff      7        17   33       28.4      19.8     passed, SIGNOFF PASS, 28 checks
eco-slice-signoff  4        17   40       -         -        running since 05:36, cut by the stop
eco-top            4        13   30       -         -        not started
top-signoff        7        18   60       -         -        not started
slvt-share         1        2    1        -         -        not started
layout-figures     1        2    1        -         -        not started
well-taps          1        4    2        -         -        not started
top-eco-signoff    8        18   60       -         -        not started
idle-power         3        16   80       -         -        not started
flat-timing        2        8    28       -         -        not started
idle-power-eco     3        16   96       -         -        not started
flat-timing-eco    2        8    28       -         -        not started
handoff            2        4    8        -         -        not started
scan-shift         2        6    18       -         -        not started
release-figures    1        1    1        -         -        not started
=================  =======  ===  =======  ========  =======  ============================================

The least free memory was 13.9 GB. The slice's release sign-off run
reached 19.8 GB, above its reservation of 17 GB, as R3's did.

The layouts that the run finished are the same files as those of the recorded
runs:

======================  ========================================  ==============
file                    MD5                                       against
======================  ========================================  ==============
slice ``6_final.def``   ``d20a8d78895a10b8a0f8bb7b8589b669``      S11, the same
ECO slice               ``552ecd5d499be26d6d8476096e34fb1b``      E6, the same
``6_final.def``
ECO slice               ``e8fcc1cfd6ef10c472b7388ecb5657d4``      E6, the same
``6_final.v``
======================  ========================================  ==============

The slice's release sign-off run ended in **SIGNOFF PASS rpu_slice: 28
passed** against the committed record, with S11's figures (setup +29.9 ps and
hold +6.4 ps at their worst corners, 59.407 mW).

The next session resumes the run with ``make signoff`` in the same clone, as
the release notes describe under Resuming a run. The steps that passed are
kept, and every other step runs again.
