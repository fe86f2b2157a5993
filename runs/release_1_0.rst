Release run R1 for 1.0
======================

``make signoff`` ran from a fresh clone of commit 20a0ed6, with ``build/``
linked to an empty folder, on the 15-core, 47 GB machine. It started at
20:03:54 and ended at 02:18:20, after 6 h 14 min against the plan's 6 h 30 min.
For its first 90 minutes a probe of the reassembly's timing (two threads, up to
4 GB) and the ECO's idle power check ran beside it. The second was stopped at
about 20:55, when the free memory had fallen to 7 GB during the slice's
detailed routing.

Every layout that the run built is the same file as the one that the recorded
runs were run through sign-off on. The final DEF of each level has the same checksum as
the one in the working build folder of S10, T15, E5 and TE1:

=============  ===============  ==================================
design         run it repeats   final DEF, MD5
=============  ===============  ==================================
rpu_slice      S10              ``20b9402414edadb5c14bc749679563b2``
rpu_top        T15              ``f1496ae28346206f1e91913bfcb8b815``
rpu_slice ECO  E5               ``5dec6187a1066455810645b2acd3f343``
rpu_top ECO    TE1              ``7543a05255f4c0f4a8af8274e4c8a5fc``
=============  ===============  ==================================

The run's summary line:

.. code-block:: text

   release: 20 passed, 2 held open by tool: rows alone, 2 failed, 0 skipped
   release: least free memory 0 GB, at 01:34:58

Steps
-----

=================  ====  =======  ========  =========  ========================================
step               lane  planned  measured  status     result
=================  ====  =======  ========  =========  ========================================
slice-gds          A     115      104.0     passed
slice-signoff      A     22       16.2      passed     SIGNOFF PASS, 28 checks
eco-slice          A     75       86.7      passed
eco-top            A     40       27.4      passed
slice-release      A     22       18.1      passed     SIGNOFF PASS, 29 checks
eco-slice-signoff  A     25       20.2      passed     SIGNOFF PASS, 29 checks
top-eco-signoff    A     45       50.7      passed     SIGNOFF OPEN, 29 passed, LVS well item on
                                                       its ``tool:`` row
top-eco-release    A     45       50.9      tool-open  SIGNOFF FAIL, 30 passed, LVS well item
                                                       alone
eco-synth          B     3        2.1       passed
top-gds            B     70       65.2      passed
top-signoff        B     70       74.8      passed     SIGNOFF OPEN, 28 passed, LVS well item on
                                                       its ``tool:`` row
top-release        B     70       80.6      tool-open  SIGNOFF FAIL, 29 passed, LVS well item
                                                       alone
eco-slice-release  B     30       31.1      passed     SIGNOFF PASS
handoff            B     10       6.0       passed     all four designs
xcheck             C     2        0.1       passed
gate-idle          C     3        1.6       passed     1,110 gates
slvt-share         C     2        0.1       passed     slice 11.15%, top 3.05%
layout-figures     C     2        0.2       passed
well-taps          C     3        0.9       passed     5,611 n-well pieces, none untapped
scan-shift         C     17       17.1      passed     22 chains and 9,035 flops; 194 chains
                                                       and 79,557 flops
flat-timing        C     25       27.7      passed     PASS in every mode and corner
idle-power         C     70       61.2      failed     the kernel's out-of-memory killer stopped
                                                       Verilator at 15.4 GB
flat-timing-eco    C     25       26.6      passed     PASS in every mode and corner
release-figures    C     1        0.0       failed     idle power's report missing
=================  ====  =======  ========  =========  ========================================

``tool-open`` is a release run that failed on ``tool:`` rows alone. A release
allows no open item, so both tops' release runs fail while the LVS well item
is open. The item was tried again in both recorded top runs, as the sign-off
command's notes ask for every ``tool:`` row. It reports the same 5,448
n-wells without a tap (``wells fail 5448 n-wells reach no tap``), and ``make
well-taps`` on the same GDS finds every piece tapped.

Figures against the README
--------------------------

``make release-figures`` printed its table of the four recorded runs and the
checks, and stopped on the missing idle power report. Every figure in it
equals the README's figure of S10, T15, E5 and TE1:

=========================================  ==================  ==================  =================  =================
figure                                     rpu_slice           rpu_top             rpu_slice ECO      rpu_top ECO
=========================================  ==================  ==================  =================  =================
setup func SS / TT / FF (ps)               +20.6 / +161.1      +43.8 / +170.3      +21.4 / +159.2     +42.9 / +170.3
                                           / +225.5            / +240.0            / +223.7           / +240.0
hold func SS / TT / FF (ps)                +21.4 / +13.9       +19.3 / +16.2       +26.2 / +16.2      +19.3 / +16.2
                                           / +6.5              / +9.9              / +9.3             / +9.9
setup shift SS (ps)                        +4,480.0            +4,300.2            +4,480.1           +4,290.0
hold shift SS (ps)                         +21.4               +16.5               +26.2              +15.5
worst slew (ps)                            310.0               311.1               319.5              311.1
clock slew at registers (ps)               46.3                59.0                44.8               59.0
port skew, functional, core_clk (ps)       35.7                49.7                35.9               49.7
static IR drop VDD / VSS (%)               0.66 / 0.68         0.49 / 0.58         0.66 / 0.68        0.49 / 0.58
power on the workload, TT (mW)             59.47               482.76              59.60              483.77
cells placed, hold cells                   53,782, 1,918       30,469, 1,879       56,601, 2,457      30,571, 1,879
utilization (%)                            53.01               78.02               54.20              78.03
DRC markers, judged rules                  0                   0                   0                  0
mutants caught, all / control              28/30, 18/20        26/30, 19/20        28/30, 18/20       26/30, 19/20
flat timing func SS setup / hold (ps)      -                   +20.6 / +17.8       -                  +21.4 / +17.1
flat timing func FF setup / hold (ps)      -                   +240.0 / +6.5       -                  +240.0 / +9.3
flat timing shift SS setup / hold (ps)     -                   +4,072.9 / +16.5    -                  +4,055.2 / +15.5
=========================================  ==================  ==================  =================  =================

The slice's cell count after synthesis is 50,305 in sign-off's figures and
50,316 in the flow's synthesis report, which counts the 11 macros too.
``runs/signoff.csv`` was written by the four recorded runs and did not
change.

The ECO slice's sign-off ran on the bench of commit 32bb294 for the first
time. Its figures and its mutants (the same 28 of 30 and 18 of 20, survivors
4, 29, 99 and 103) are E5's. The ECO slice's utilization of 54.20% is the
open item of the README. ``make layout-figures`` in this run checked the
frozen slice, at 53.01%.

Idle power
----------

The idle-power step failed to build its gate-level bench:

.. code-block:: text

   %Error: Verilator threw signal 9. Suggest trying --debug --gdbbt
   Out of memory: Killed process 4809 (verilator_bin) anon-rss:15389592kB

The step waited for 18 GB of free memory and started at 00:36. Both tops'
sign-off runs were then running (the frozen top's release run at 5 cores,
and the ECO top's recorded run at 8), and at 01:27 they were followed by the
ECO top's release run and the ECO slice's release run, with flat timing of
the ECO design from 01:37. The free memory fell to 0 GB at 01:34:58. The plan
takes a sign-off run as 12 GB and checks the free memory only when a step
starts, which is not enough once two sign-off runs and the Verilator build
grow together. Nothing else was killed.

After the run, ``make idle-power`` ran alone in the same checkout, from 02:25
to 03:26 at 3 threads. It passed with the README's figure:

.. code-block:: text

   idle                        0.3340      0.2551      1.6606      2.2496
   full load                  17.2426     10.2209      1.5240     28.9875
   ratio           7.76% of full load, limit 15%
   IDLE POWER PASS

The ECO variant's idle power had not been measured before. Its first try,
with the command line of ``make idle-power-eco``, failed in the gate-level
``idle`` run, with 8 errors such as ``expected REPRICED ... price 9990 ...
seen REPRICED ... price 9995``. The script ran the bench under the base rule,
and the ECO netlists rest such an order one tick inside. The gate-level runs
now take the netlists' rule (``POWER_RULE``, ``tick_inside`` for ``make
idle-power-eco``, commit 9a080cc). The windows still come from the frozen
RTL, and the ECO's sign-off records the same workload window (1,291.2 to
8,275 ns). The rerun on the built bench passed:

.. code-block:: text

   idle                        0.3350      0.2568      1.7725      2.3643
   full load                  17.4741     10.4315      1.6226     29.5282
   ratio           8.01% of full load, limit 15%
   IDLE POWER PASS
