Top: second routed pass (T8) and the slice built again
=======================================================

Run T8 took the top from its floorplan to GDS with the flow of commit 3b1ad55
(RTL of the freeze, f5cd243), then through the full ``signoff run`` of
``signoff/rpu_top.toml``. It tried the fixes that run T7 called for:

- rows in the north and south 10 um margins, kept for the buffers of the
  north and south ports, which placement moves to their pins;
- via arrays of at most four cuts at the grid's via stacks
  (``add_pdn_connect -max_rows 4 -max_columns 4``), so that no M6 or M7 pad
  is wider than 640 nm;
- south pins kept clear of the clock pins (``place_pins -exclude``);
- ``scan_in`` and ``scan_out`` bounded by a 2.5 ns ``set_max_delay`` in the
  functional mode in place of the false path, with hold left to the shift
  mode for ``scan_in``;
- a 20 ps hold margin and a 15 ps setup margin in the repair after global
  routing, and a 10 ps slew margin.

The build folder was empty at the start, so the slice was built again first
(below).

The slice built again
---------------------

``make gds-slice`` rebuilt the slice from synthesis at commit 3b1ad55, with
the RTL of the freeze. Each stage repeated run S8: the summaries of the
clock tree (56,411 cells, setup -23.6 ps), global routing (56,725 cells,
setup -35.0 ps, hold +2.4 ps) and the final stage (setup -10.7 ps at WC, hold
-2.9 ps at BC, insertion 368.4 ps at WC) are the same, and so is every figure
of its sign-off run (``signoff run signoff/rpu_slice.toml --record -j 6``,
SIGNOFF OPEN, 23 checks passed, open: ir, slack, clocks, electrical). Its
detailed routing took 1 h 04 min here with 6 threads (23.3 GB at peak), where
run S8's took 2 h 31 min on another machine. The whole slice, synthesis to
GDS, took 1 h 25 min.

Abstract of the slice's global-route database
---------------------------------------------

So that the top could run beside the slice's detailed routing, T8 was built
on the abstract of ``build/slice/5_1_global_route.odb``::

    make gds-top SLICE_ABSTRACT_SOURCE=build/slice/5_1_global_route.odb

Its netlist is the routed slice's, less fill, and its timing views come from
placement parasitics. Their clock insertion reads 408.3 ps at SS and
179.1 ps at FF, where the views of the routed slice, written afterwards for
sign-off, read 398.6 ps and 169.6 ps. Its LEF differs in one place: the
obstructions on M1 to M6 begin 2.1 um above the slice's lower edge, where
fill is placed later, instead of 0.04 um. A KLayout count on T8's GDS found
no top-level shape on M1 to M6 in that strip of any slice. Sign-off compares
the LEF that the layout was made with against the one that it is given and
fails ``macros:lef/rpu_slice`` on those 12 rectangles.

Flow figures
------------

Setup at WC and hold at BC, with propagated clocks, from the flow's own
summaries (global-route parasitics at 5_1, OpenRCX at 6_final).

==================  ============  =============  ==========  ===========
stage               own cells     setup (ps)     hold (ps)   wall time
==================  ============  =============  ==========  ===========
4_cts               38,147        +2.8           +9.9        3 min
5_1 global route    45,354        +10.7          +20.0       50 min
5_2 detail route    45,354        not timed      not timed   13 min
6_final             45,354        -56.6          -29.5       1 min
==================  ============  =============  ==========  ===========

Global routing had no overflow (M4 18.6% at most). Its two rounds of repair
added 6,944 hold buffers to reach the 20 ps margin; before repair hold was
-25.2 ps at BC. Placement moved 503 port buffers into the margin rows, which
held 522 cells, none of them logic. Detailed routing ended with 0 markers
(9,452 in the first iteration) and 0 antenna violations. The clock trees at
the final stage: core_clk 826.7 ps at WC, the spine's registers 2.6 to
21.9 ps after the slices' at WC and 30.4 to 55.5 ps after at BC; in the
register block axi_clk's registers lead core_clk's by 25.4 ps at WC and
72.4 ps at BC.

Sign-off
--------

``signoff run signoff/rpu_top.toml --record -j 8`` (41 minutes, drc 40 of
them) ended in SIGNOFF FAIL with 17 checks passed:

- Fixed against T7: drc (no marker in 601 windows; T7 had 2,030 width and
  spacing markers), routing (no M7 spacing marker), crossings and
  constrained (the scan inputs are timed), and the functional-mode
  ``scan_out`` setup miss. power and ir pass: 481.3 mW at TT, of which
  473.3 mW are the eight slices at their own run's 59.16 mW, and 0.557% VDD
  and 0.737% VSS drop against 2%. The recorded run read the slice's power as
  absent, because the slice's own run was still writing its report; these
  figures come from ``--only power,ir,levels`` once it had finished.
- slack: setup -60.0 ps at SS on one endpoint, ``copy_id[1]`` into the
  register block's read data, through three hold buffers and a 190 ps wire;
  hold -16.9 ps at SS (109 endpoints), -15.9 ps at TT (243) and -29.5 ps at
  FF (903). The worst hold paths are scan links from the egress column
  registers to the egress output registers, whose gated branches are clocked
  137 ps apart at FF, and north port registers. Global routing had repaired
  hold to +20 ps on estimated wires; the flow's extracted figure is the same
  as sign-off's (-29.5 ps).
- clocks: port skew 88.1 ps against 62.5 ps at the egress output registers,
  and clock slew 258.8 ps against 60 ps at TT on 118 register clock pins,
  worst at ``u_egress.g_column[3].u_column_merge``.
- electrical: 209 pins over the 320 ps slew limit at SS, worst 623 ps at a
  repair buffer's input at the far end of a net across a slice.
- lvs: ``wells`` reports 5,440 n-wells without a tap in the north-row slices,
  as in T7. ``make well-taps`` merges the n-well of the whole flattened GDS
  and finds 5,611 pieces, none without a tap, and the reported points are the
  centres of pieces that hold one; the item is listed as a fault of the tool.
- macros: the LEF difference above.
- levels: open while the slice's run is OPEN.

Checks of the project on T8 and the rebuilt slice
-------------------------------------------------

- ``make scan-shift``: passes, 194 chains and 79,557 flops through the top
  (784 s).
- ``make slvt-share``: slice 8.32%, top 1.92%.
- ``make layout-figures``: fails on the slice's utilization (54.12%);
  channels 9.98 to 10.03 um, chains of at most 424 flops.
- ``make well-taps``: passes (5,611 pieces), and ``make well-taps-bad`` fails
  the slice without its west taps (132 untapped pieces).

Flat timing
-----------

``make flat-timing`` on the final netlists of T8 and the rebuilt slice, with
sign-off's parasitics of both, from ``build/checks/flat_timing.txt``::

  mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result
  func   slow     -138.0       -361.7     -63.4     -10145.8           0           0 FAIL
  func   fast      209.7          0.0     -48.4     -16683.5           0           0 FAIL
  shift  slow     3659.1          0.0     -55.7      -9839.3           0           0 FAIL
  shift  fast     4024.7          0.0     -54.3     -17377.0           0           0 FAIL

The functional-mode setup miss is ``scan_in[94]`` into a scan flop inside
``u_slice_4``: its 2.5 ns bound counts no clock latency, so flat it loses the
slice's own insertion, which the slice's timing view counts into its setup
arc. The hold misses are the top's north port registers (``bq_data``), whose
budgets count from a reference register that flat timing picks among the
slices' registers, and slice outputs into the egress column registers. No
input is unconstrained now (``check_setup`` 0; T7 had 194).

Repair after routing
--------------------

``flow/top/eco.tcl`` times the routed database with extracted parasitics,
repairs hold and then setup, places the new cells with every other cell
locked and routes the touched nets again. Tried on a copy of T8's routed
database with an 8 ps hold margin, it added 1,217 hold buffers, routed 2,427
nets again with 0 markers in 16 minutes, and the final stage's extraction
then read +10.0 ps setup at WC and -0.4 ps hold at BC on one endpoint. The
next run uses a 12 ps margin.
