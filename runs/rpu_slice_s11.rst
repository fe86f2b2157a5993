Slice: run S11, the mended ingress
==================================

Run S11 built the slice from synthesis to GDS with ``make gds-slice`` at
commit 600278e. Its RTL differs from S10's in ``slice_ingress`` alone: a
release, announcement or sweep start that has waited 16 cycles takes the next
free symbol-table cycle ahead of an update. The flow is S10's, run at 10
threads in place of 6 (``SLICE_THREADS``), so the layout is a new one.
Synthesis gave 50,613 cells (sign-off counts 50,602), against S10's 50,316.

Flow figures
------------

.. image:: rpu_slice_routed.png

The routed slice of S11 (``make runs/rpu_slice_routed.png``).

=======================  ==========  ===========  ============  ================
stage                    hold cells  setup (ps)   hold (ps)     utilization
=======================  ==========  ===========  ============  ================
S10, final (extracted)   1,918       +20.6        +6.5          53.0%
S11, clock tree          1,668       +7.2         +7.8          52.9%
S11, global route        1,934       +30.7        +10.0         53.0%
S11, final (extracted)   1,934       +26.0        +6.5          53.0%
=======================  ==========  ===========  ============  ================

Setup at WC and hold at BC, from the flow's summaries. Global routing before
repair read -37.4 ps of setup and -0.6 ps of hold, and the two rounds added
266 hold cells with no overflow. Detailed routing took 1 h 20 min at 10
threads and ended with 0 markers (23.1 GB at peak). The whole of
``make gds-slice`` took 116 min.

Sign-off
--------

``signoff run signoff/rpu_slice.toml --record -j 3`` on S11 (commit 630bc27)
passed every check of the layout and ended in SIGNOFF FAIL on coverage and
mutants alone. Both stopped on the bench build: the configuration's extra
bench, which holds the runs beyond the design file's twelve, listed the
testbench without the top RTL that it drives::

  error run: the bench does not build: %Error-MODMISSING: tb/rpu_tb.sv:40:3:
  Cannot find file containing module: 'rpu_top'

========  ==================  =================  =================  ==================
corner    setup, func (ps)    hold, func (ps)    setup, shift (ps)  hold, shift (ps)
========  ==================  =================  =================  ==================
SS        +29.9               +19.5              +4,479.9           +19.5
TT        +164.9              +12.7              +4,614.9           +12.7
FF        +233.0              +6.4               +4,683.0           +6.4
========  ==================  =================  =================  ==================

- Clocks: slew at most 52.6 ps, port skew 27.4 ps against 62.5 ps, insertion
  305.2 ps at SS with 56.3 ps of skew.
- Static drop: 0.68% against 1.0%.
- Power on the workload at TT: 59.41 mW, 56.33 mW of it in the macros.
- DRC: 0 markers on the judged rules (19,876 in the stock-block rule classes
  not judged). LVS passes.
- Cells: 53,907 placed, 7,874.2 um2 of cells, 53.04% utilization.

With the extra bench's files mended (commit ad16916) and the top RTL of
commit f32e9b5, which the bench drives, ``signoff run
signoff/rpu_slice.toml --record -j 3`` on the same layout ended in **SIGNOFF
PASS rpu_slice: 28 passed**, with the figures above, coverage 100% of lines
and branches, and mutants 28 of 30 and 18 of 20. It took 40 min beside the
ECO slice's routing and the top's flow.

S11 rebuilt by make
-------------------

``make gds-slice SLICE_BUILD=build/slice-repro`` built the slice from
synthesis in an empty folder at the flow's thread counts in 122 minutes, 91 of
them in detailed routing. Every stage summary equals S11's, and so do the
final files:

=====================  ==========================================================
file                   against S11
=====================  ==========================================================
``1_2_yosys.v``        the same file
``6_final.def``        the same file (MD5 ``d20a8d78895a10b8a0f8bb7b8589b669``)
``6_final.v``          the same file
``6_final.spef``       the same but for the ``*DATE`` line
``6_final.gds``        no difference reported by ``strmcmp``
=====================  ==========================================================
