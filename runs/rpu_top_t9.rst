Top: run T9, on the routed slice's abstract with repair after routing
=====================================================================

Run T9 built the top from its floorplan to GDS on the abstract of the routed
slice (``build/slice/6_final.odb`` of the rebuilt S8, with its extracted
parasitics), with the flow of commit ed7a733: T8's flow and the repair stage
after detailed routing (``flow/top/eco.tcl``, 12 ps hold margin, 5 ps setup
margin). It was made with ``make route-top`` and then ``make gds-top`` in a
second checkout of that commit, with the slice's and the top's synthesis
results marked as made (``make -o``), and its build folder was then copied
into ``build/top`` for sign-off.

Flow figures
------------

Setup at WC and hold at BC, with propagated clocks, from the flow's own
summaries.

==================  ============  =============  ==========  ===========
stage               own cells     setup (ps)     hold (ps)   wall time
==================  ============  =============  ==========  ===========
4_cts               38,496        -44.5          +9.8        about 5 min
5_1 global route    45,361        +13.0          +19.9       57 min
5_2 detail route    45,361        not timed      not timed   15 min
5_3 repair          45,841        -73.6 before,  -19.2       14 min
                                  -55.5 after    before,
                                                 +12.0 after
6_final             45,841        -49.8          -3.4        2 min
==================  ============  =============  ==========  ===========

The repair stage's figures are on extracted parasitics before repair, and
with the new nets unextracted after it; it added 480 hold buffers, routed
1,030 nets again and ended with 0 router markers and 0 antenna violations.
Global routing ran beside the landing checks, on a shared machine.

Against T8, the final stage's hold at BC went from -29.5 ps to -3.4 ps, and
-7.5 ps at WC. Setup at WC is -49.8 ps, on paths from ``rst_n`` into the
register block's response clock gate and read data, where one repair
buffer (``wire11467``) drives a wire with 202.7 ps of delay; neither the
global-route repair nor the repair stage mended it (the latter stopped at
-55.5 ps). The spine's registers are clocked -2.8 to 20.7 ps after the
slices' registers at WC and 37.6 to 51.8 ps after at BC.

Sign-off
--------

``signoff run signoff/rpu_top.toml --record -j 12`` (about 34 minutes) ended
in SIGNOFF FAIL with 23 checks passed, drc, lvs's shorts and opens, power,
ir, crossings, routing and macros among them. It failed only on two pending
rows that T9 fixed (hold, and the slice LEF of T8), which are removed since,
and on these misses, each listed in ``signoff/pending``:

- slack: setup -70.8 ps at SS on 16 endpoints, ``rst_n`` into the register
  block (+53.5 ps at TT, +124.1 ps at FF). Hold passes in both modes at
  every corner: +2.2 ps at SS, +8.7 ps at TT, +7.5 ps at FF (T8: -16.9,
  -15.9 and -29.5 ps). Shift-mode setup is +4,096 ps at SS.
- clocks: port skew 200.7 ps at SS against 62.5 ps at the egress output
  registers (T8: 88.1 ps), and clock slew 219.8 ps at TT on 44 register clock
  pins (T8: 118).
- electrical: 200 pins over the 320 ps slew limit at SS, worst 594 ps.
- lvs: the well item, as in T7 and T8; ``make well-taps`` passes on T9's GDS
  (5,611 pieces, none without a tap).
- levels: open while the slice's run is OPEN.

Power is 481.2 mW at TT, with the eight slices at their own run's
59.16 mW, and the static drop 0.545% on VDD and 0.737% on VSS against 2%.

Checks of the project on T9
---------------------------

- ``make scan-shift``: passes, 194 chains and 79,557 flops (910 s).
- ``make slvt-share``: top 1.98%, slice 8.32%.
- ``make layout-figures``: fails on the slice's utilization (54.12%) alone.
- ``make well-taps``: passes.
- ``make idle-power`` was run on T8 (6.68%, below) and not again on T9,
  which differs from T8 by the repair stage's 480 buffers and its own
  clock tree.

Flat timing
-----------

``make flat-timing`` on the final netlists of T9 and the rebuilt slice, with
sign-off's parasitics of both, from ``build/checks/flat_timing.txt``::

  mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result
  func   slow      -70.8       -150.8     -21.1       -203.6           0           0 FAIL
  func   fast      142.2          0.0      -7.8       -130.4           0           0 FAIL
  shift  slow     3713.0          0.0     -14.7        -81.4           0           0 FAIL
  shift  fast     4094.2          0.0     -14.0       -264.8           0           0 FAIL

The functional-mode setup miss is ``scan_in[19]`` into a scan flop inside
``u_slice_0``, bound without clock latency as in T8. Every worst hold path is
``bq_data[24]`` into the broadcast's port register, whose budget counts from
a reference register that flat timing picks inside a slice. T8 read -138.0 ps
setup and -63.4 ps hold at SS.

Idle power on T8
----------------

``make idle-power`` with ``POWER_TOP_NETLIST`` and ``POWER_TOP_SPEF`` set to
copies of T8's sign-off netlist and TT parasitics, and the slice's from its
sign-off: idle 1.833 mW against 27.434 mW at full load, 6.68% against 15%,
with activity on 100% of 1,787,408 pins (3,373 s).

What the next pass of the top must change
-----------------------------------------

- Drive ``rst_n`` through the spine without the long wire, or register it
  once more near the register block.
- Balance the egress output registers' gated branch to the rest of the
  egress, for port skew, and split the clock leaves over 60 ps of slew.
- Buffer the nets that cross a slice in the channels, for slew.
