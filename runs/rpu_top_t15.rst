Top: runs T13 to T15, shift mode and slew closed
===============================================

Run T15 is the top built with ``make gds-top`` at commit efc6c11 on the
views that ``make abstract-slice`` wrote from S10's final database after its
nets were renamed, and taken through ``signoff run signoff/rpu_top.toml
--record -j 11``. Runs T13 and T14 came before it on the same views, and
each was stopped at the fault that the next one fixed. T14 and T15 share the
floorplan, tree, global route and detailed route, since make reran only the
stages whose inputs changed; T13 and T14 share the stages up to the scan
stitch, and T14 built the tree again (its setup file had changed) with the
same result.

What changed from T11
---------------------

- Shift mode in the global-route stage. The functional constraints hold
  ``scan_en`` at 0, which hid the scan enable tree from slew repair, and they
  drop hold from ``scan_in``. The stage now lifts both for a second slew
  repair and for hold repair (``lift_scan_case`` in ``flow/top/corners.tcl``),
  and holds them again for setup repair and the reports.
- Resistance-aware global routing. On T11's tree, the incremental routing
  after repair took the span of ``scan_in[87]`` around through the margin row
  and a channel (746.7 ps at its load); with the router's resistance-aware
  costs the worst span load was 232.0 ps.
- Hold out of the slices. A slice view has one clock-to-output arc for early
  and late paths, and flat timing of T11 read ``u_slice_7``'s
  ``evt_data[75]`` 16.7 ps worse than the top's sign-off on the views. The
  flow sessions time the slice arcs early at 0.90 in place of the SDC's 0.95,
  about 20 ps at SS, so that hold repair leaves that margin on every path out
  of a slice. Sign-off and the final stage read the SDC alone.
- Slew on the extracted top, in the repair stage. A driver of a pin over 95%
  of the limit takes the next larger cell of its kind up to BUFx8, in up to
  four passes, with the scan case lifted. Where a pin is still over the limit,
  a buffer a third of the way to the far loads splits the wire. The repair
  stage cannot run ``repair_design`` once incremental routing has started
  (RSZ-0074, trial run T12).

What T13 and T14 showed
-----------------------

- T13 (commit e601f27, unrecorded sign-off): shift-mode hold met (+15.6 ps at
  SS, T11 -47.7 ps), and flat timing passed in both modes at SS and FF. Slew
  missed on four pins at SS and one at TT and FF, on two nets. A flop
  (``u_egress.g_column[0].u_column_merge.column_data[50]``) drove a 98 um
  wire, up to 343.0 ps, which upsizing cannot mend. The span of
  ``scan_in[87]`` read 232.0 ps at global routing and 342.5 ps extracted:
  its two buffers' pins stood 0.3 um from an M7 strap of the grid, and the
  router took it 65 um along M6 to a free M7 track and back.
- T14 (commit b793bd1): the global-route stage moves both buffers of a span
  over 220 ps to the M7 track on which its route climbs, and reroutes it. That
  took ``scan_in[87]`` to 192.3 ps at global routing, the worst span. But the
  repair stage upsized four spine buffers at span ends, which sent their spans
  through this stage's router again, and it took them around through the
  channels, up to 844.5 ps. T14 was not signed off.
- T15 (commit efc6c11): buffers at either end of a span keep their cells in
  the repair stage.

Flow figures
------------

Setup at WC and hold at BC, from the flow's summaries (``build/top/reports``).

=================  ==========  ==========  ===========  ==========
stage              own cells   hold cells  setup (ps)   hold (ps)
=================  ==========  ==========  ===========  ==========
4_cts              29,706      1,146       -15.5        +9.5
5_1 global route   30,230      +516        +60.6        +12.0
5_2 detail route   30,230                  not timed    not timed
5_3 repair         30,469      +217        +42.7 before +12.0 after
6_final            30,469      1,879       +66.6        +9.5
=================  ==========  ==========  ===========  ==========

At the tree the hold cells split into 309 on register paths, 292 on scan
links, 280 on port paths and 265 on paths from slice pins. At global routing,
which now repairs the shift mode too, into 166 on scan links, 136 on slice pin
paths, 117 on register paths and 97 on port paths. The repair stage upsized
112 drivers for slew and split 22 wires, and routed 526 nets again with 0
router markers. T11 had 1,094, 477 and 254 hold cells (1,825).

Sign-off
--------

``signoff run signoff/rpu_top.toml --record -j 11`` (45 min, of which the
DRC deck took 33) ended in SIGNOFF OPEN with 28 checks passed and the LVS
well item open on its ``tool:`` row. Nothing else fails or stays open.

========  ==================  =================  =================  ==================
corner    setup, func (ps)    hold, func (ps)    setup, shift (ps)  hold, shift (ps)
========  ==================  =================  =================  ==================
SS        +43.8               +19.3              +4,300.2           +16.5
TT        +170.3              +16.2              +4,433.6           +16.2
FF        +240.0              +9.9               +4,510.6           +9.9
========  ==================  =================  =================  ==================

- Setup: the worst path at every corner is ``ord_valid`` into the clone of
  the ingress port gate (``clone_1_u_ingress.u_port_gate.u_cell/ENA``). In
  the shift mode it is ``scan_in[2]`` into ``u_slice_0``.
- Hold: ``axi_wvalid`` into the AXI slave's ``axi_wready`` at SS and TT,
  ``u_ingress.issue_data[68]`` into ``u_distribute.reject_data[68]`` at FF,
  and ``scan_in[177]`` into ``u_regs.resting_in[12]`` in the shift mode at SS
  (T11: -47.7 ps from ``scan_in[180]``).
- Clocks: register clock slew at most 59.0 ps at TT against 60 ps, port skew
  49.7 ps at SS against 62.5 ps, AXI port skew 17.5 ps.
- Electrical: no pin over 320 ps in either mode at any corner, the worst
  ``output12079/A`` at 311.1 ps at SS (T11: 15 pins over at SS, 9 at TT and
  33 at FF). Every port has a buffer.
- Static drop: VDD 0.49%, VSS 0.58% against 2.0%; power 482.8 mW at TT, of
  which 475.7 mW in the eight slices.
- DRC: 0 markers on the judged rules in the 601 of the die's 3,002 windows
  that the deck ran on, and 182,103 in the 17 stock-block rule classes that
  are not judged. LVS: 0 shorts, 0 opens in 31,647 nets, every port labelled.
  The well item reports 5,448 n-wells without a tap in the mirrored north
  row, as in T7 to T11, also with sign-off 1.6d; ``make well-taps`` on this
  GDS finds 5,611 merged pieces and none without a tap.
- Equivalence: every output, register, clock, reset and macro input proved
  equal with ``scan_en`` at 0; 10 of 23,643 compare points rest on 20,000
  random cycles, not on a proof.
- Levels: the slice's own run (S10) is PASS. Mutants 26 of 30 and 19 of 20;
  lines and branches 100%.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of T15 and
S10, with the port references of sign-off's record of the top's
constraints, from ``build/checks/flat_timing.txt``::

  mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result
  func   slow       20.6          0.0      17.8          0.0           0           0 pass
  func   fast      240.0          0.0       6.5          0.0           0           0 pass
  shift  slow     4072.9          0.0      16.5          0.0           0           0 pass
  shift  fast     4363.9          0.0       6.5          0.0           0           0 pass

Every mode and corner passes (T11: hold -3.7 ps at SS out of ``u_slice_7``
and -47.7 ps on ``scan_in`` in the shift mode). The worst setup path is the
slice's own (``u_slice_1``, ``u_relink.s3_unlink`` into ``u_relink.u_s3``,
+20.6 ps, as in S10 alone). The worst functional hold at SS is out of
``u_slice_6``'s event output into the egress buffer, +17.8 ps, where the
0.90 early derate of the flow left its margin. Worst slack at each slice
instance's boundary, in ps (into its inputs, out of its outputs)::

  instance   dir   func setup SS func setup FF  func hold SS  func hold FF shift setup SS shift setup FF shift hold SS shift hold FF
  u_slice_0  into          390.8         768.9         203.4          73.1        4072.9        4363.9         193.1          73.1
  u_slice_0  out           319.4         681.1          25.4          21.1        4423.9        4621.8          25.4          21.1
  u_slice_1  into          575.6         867.2         190.5          64.9        4424.1        4663.1         121.5          57.9
  u_slice_1  out           420.1         758.8          39.1          19.5        4506.0        4682.5          39.1          19.5
  u_slice_2  into          480.7         827.0         189.7          58.9        4453.6        4691.7          89.7          36.9
  u_slice_2  out           275.9         637.1          19.9          19.9        4502.5        4667.2          19.9          19.9
  u_slice_3  into          307.5         642.2         193.4          68.5        4428.9        4633.5         169.3          68.5
  u_slice_3  out           185.1         583.2          19.7          19.7        4388.8        4616.4          19.7          19.7
  u_slice_4  into          469.9         769.4         199.8          70.9        4195.0        4453.6         199.8          70.9
  u_slice_4  out           364.2         710.0          28.7          23.2        4433.1        4620.5          28.7          23.2
  u_slice_5  into          574.1         870.9         188.5          62.7        4400.6        4655.8         114.5          55.1
  u_slice_5  out           483.1         782.7          48.4          19.7        4502.3        4678.6          48.4          19.7
  u_slice_6  into          550.7         844.9         190.0          59.2        4432.2        4691.4         111.4          53.3
  u_slice_6  out           329.2         668.9          17.8          17.8        4465.2        4656.4          17.8          17.8
  u_slice_7  into          226.0         559.6         191.0          62.6        4374.4        4629.2         138.4          62.6
  u_slice_7  out           194.6         601.0          19.6          18.5        4336.7        4571.9          19.6          18.5

Every boundary figure is positive, so the one set of slice budgets holds in
all eight placed contexts.

Checks of the project on T15 and S10
------------------------------------

- ``make slvt-share``: slice 11.15%, top 3.05% (930 of 30,469 cells),
  against 28%.
- ``make layout-figures``: slice utilization 53.01%, channels 9.98 to
  10.03 um, top chains at most 424 flops, 7,277 of 7,277 scan flops on a
  chain.
- ``make well-taps``: passes, 5,611 merged n-well pieces, none untapped
  (49 s).
- ``make idle-power``: 7.76% of full load (2.250 of 28.988 mW at TT), against
  15%, with every pin annotated and parasitics on 98.4% of the top's
  drivers and 98.3% of each slice's (T8 and S8: 6.68%). The top's own cells
  take 0.606 mW of the idle figure.
- ``make scan-shift``: passes, slice 22 chains and 9,035 flops in 69 s, top
  194 chains of 83 to 424 flops and 79,557 flops in all in 766 s.
- ``make handoff HANDOFF_VARIANTS=base``: writes both levels' views; the
  top's GDS in the manifest is the one that T15's sign-off read.

LVS well item: the reported points
----------------------------------

Release run R3 (commit 903fb6c) rebuilt this layout to the same final DEF
(MD5 f1496ae28346206f1e91913bfcb8b815), and its release sign-off run reported
the well item again: 5,448 n-wells without a tap, naming five points and "5443
more". The report lists only those five, and they lie in two of the four
mirrored north-row slices, ``u_slice_6`` and ``u_slice_7``; a point in
``u_slice_4`` or ``u_slice_5`` is not named, so the claim that every reported
point is the centre of a tapped piece is checked here for these five alone.
``make well-points`` on R3's GDS and DEF, with the points as sign-off printed
them (``WELL_POINTS="741.816,276.27 548.184,276.27 640.998,276.27
447.366,276.27 682.632,332.97"``), gave:

.. code-block:: text

   N-well pieces and taps at 5 points of rpu_top in build/top/6_final.gds

   point 741.816 276.270 um
     merged n-well piece   709.632 276.135 774.000 276.405 um, 6 tap areas in it
     nearest tap area      734.626 276.297 734.642 276.378 um
     tap cell              u_slice_7 (rpu_slice, FS, at 590.832 213.360 um) / TAP_TAPCELL_ROW_326_2_3556 (TAPCELL_ASAP7_75t_L, N, at 143.748 90.180 um, 0.022 um from the GDS instance)
   point 548.184 276.270 um
     merged n-well piece   516.000 276.135 580.368 276.405 um, 6 tap areas in it
     nearest tap area      540.994 276.297 541.010 276.378 um
     tap cell              u_slice_6 (rpu_slice, FS, at 397.200 213.360 um) / TAP_TAPCELL_ROW_326_2_3556 (TAPCELL_ASAP7_75t_L, N, at 143.748 90.180 um, 0.022 um from the GDS instance)
   point 640.998 276.270 um
     merged n-well piece   591.264 276.135 690.732 276.405 um, 7 tap areas in it
     nearest tap area      641.206 276.162 641.222 276.243 um
     tap cell              u_slice_7 (rpu_slice, FS, at 590.832 213.360 um) / TAP_TAPCELL_ROW_327_1_3166 (TAPCELL_ASAP7_75t_L, FS, at 50.328 90.450 um, 0.022 um from the GDS instance)
   point 447.366 276.270 um
     merged n-well piece   397.632 276.135 497.100 276.405 um, 7 tap areas in it
     nearest tap area      447.574 276.162 447.590 276.243 um
     tap cell              u_slice_6 (rpu_slice, FS, at 397.200 213.360 um) / TAP_TAPCELL_ROW_327_1_3166 (TAPCELL_ASAP7_75t_L, FS, at 50.328 90.450 um, 0.022 um from the GDS instance)
   point 682.632 332.970 um
     merged n-well piece   675.504 332.835 689.760 333.105 um, 4 tap areas in it
     nearest tap area      689.698 332.862 689.714 332.943 um
     tap cell              u_slice_7 (rpu_slice, FS, at 590.832 213.360 um) / PHY_EDGE_ROW_117_6_Right_1491 (TAPCELL_ASAP7_75t_L, S, at 98.820 33.750 um, 0.022 um from the GDS instance)

   PASS every point lies in an n-well piece that holds a tap

Each point is the centre of its merged piece (for the first, x = (709.632 +
774.000) / 2 = 741.816 um and y = (276.135 + 276.405) / 2 = 276.270 um), and
each piece holds four to seven tap areas. The tap cells named are the slice's
own row taps and end caps, in the slice's coordinates, mirrored with the slice.
The ECO top's release run (TE1's layout) reported the same five points.

Pictures
--------

``runs/rpu_top_routed.png`` (routed layout), ``runs/rpu_top_congestion.png``
(global-route congestion of T15) and ``runs/rpu_top_ir.png`` (static drop
from sign-off's voltages) are T15's.
