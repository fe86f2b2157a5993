Top: run T11, on the signed-off slice S10
=========================================

Run T11 built the top from its floorplan to GDS with ``make gds-top`` at
commit e1a9cd2, on the views that ``make abstract-slice`` wrote from S10's
final database, and took it through ``signoff run signoff/rpu_top.toml
--record -j 10``. A trial run T10 on S9's views found two faults of the new
flow first.

Changes from T9
---------------

- Clock nets over 70 ps of slew at WC are split into groups of at most 16
  loads after the tree, delay buffers go ahead of a group's driver, and late
  groups are pulled up the tree. The tree builder had cloned clock gates and
  built no tree below the clones, which left about 100 registers on one gate
  at 316 to 436 ps of slew, the late egress groups behind T9's port skew.
- Scan chains keep to one gated clock net (the slice's 20 um penalty). On the
  placed top, links that change clock net fell from 5,281 of 7,259 to 262.
- Both ends of every north and south port's span across a slice row are
  driven (BUFx12f at the pin or at the spine edge), and the span is kept from
  repair.
- Pins are placed beside their logic, four tracks apart and 1.4 um clear of
  the slices' landing columns. In T10, four ``scan_out`` spans next to a
  landing column went around through a channel at 348 to 365 ps.
- Global routing uses CUGR, which takes the spans straight over the slices on
  M7, and checks every span's slew at its loads. A span over 320 ps gets a
  BUFx16f driver and is routed again, and the stage fails if any remains.
  The default router had taken 490 of the 540 spans around through the
  channels, the cause of T9's 200 slew misses.
- Clock gates are SLVT ICGx4. In T10, ``ord_valid`` into the ingress port
  gate's clone missed by 110 ps at global routing, estimated.
- The repair stage after routing starts detailed routing again when a pin
  loses its access points (DRT-1231, which stopped T10's repair stage), with
  that pin's net unrouted.
- The hold margin at global routing is 12 ps.

Flow figures
------------

Setup at WC and hold at BC, from the flow's summaries.

=================  ==========  ==========  ===========  ==========  ==========
stage              own cells   hold cells  setup (ps)   hold (ps)   time
=================  ==========  ==========  ===========  ==========  ==========
4_cts              29,654      1,094       -15.5        +9.5        5 min
5_1 global route   30,139      +477        +45.5        +12.0       2 min
5_2 detail route   30,139                  not timed    not timed   28 min
5_3 repair         30,393      +254        +13.6 before +12.0 after 23 min
6_final            30,393      1,825       +52.3        -1.2        3 min
=================  ==========  ==========  ===========  ==========  ==========

T9 added 10,157 hold cells at the tree, 6,621 at global routing and 480
after routing (17,258 in all). At the tree, T11's hold cells split into 308
on register paths, 292 on scan links, 280 on port paths and 214 on paths
from slice pins; at global routing into 180, 134, 129 and 34. The spans
across the slice rows reached at most 275.9 ps at WC at global routing.
The register block's AXI and core registers are 16.7 ps apart at WC and
6.3 ps at BC in the final stage, and the spine registers are -6.1 to
38.4 ps after the slices' registers.

Sign-off
--------

``signoff run signoff/rpu_top.toml --record -j 10`` (45 min, of which the
DRC deck took most) ended in SIGNOFF FAIL with 24 checks passed. The clocks
and levels checks failed only on the pending rows of port skew, clock slew
and levels, which T11 cleared (removed since).

========  ==================  =================  =================  ==================
corner    setup, func (ps)    hold, func (ps)    setup, shift (ps)  hold, shift (ps)
========  ==================  =================  =================  ==================
SS        +13.1               +13.0              +4,323.1           -47.7
TT        +181.0              +15.9              +4,491.0           -25.1
FF        +250.3              +5.6               +4,560.3           -17.7
========  ==================  =================  =================  ==================

- Setup: the worst path at SS is ``ord_data[100]`` into the ingress port
  register, and at TT and FF ``ord_valid`` into the clone of the ingress port
  gate. ``rst_n``, T9's miss at -70.8 ps, is no longer among the worst paths.
- Hold, shift mode: three paths from ``scan_in[180]`` into egress buffer
  flops. The flow repairs hold in the functional mode, whose constraints drop
  hold from ``scan_in``.
- Clocks: register clock slew at most 58.0 ps at TT (T9 219.8 ps over 60 at
  44 pins), port skew 46.1 ps at SS (T9 200.7 ps), AXI port skew 17.4 ps.
- Electrical: 15 pins over 320 ps at SS, worst 393.5 ps at the buffers of
  ``cfg_tick_size`` towards the slices, which leave it unread; 9 at TT and 33
  at FF, worst the scan enable pins of egress buffers (T9: 200 pins, worst
  594 ps). Every port has a buffer.
- Static drop: VDD 0.52%, VSS 0.58% against 2.0%; power 482.8 mW at TT.
- DRC: 0 markers on the judged rules, 179,354 in the stock-block rule classes
  that are not judged. LVS: 0 shorts, 0 opens in 31,571 nets, every port
  labelled; the well item reports 5,448 n-wells without a tap in the
  mirrored north row, the tool fault of T7 to T9. ``make well-taps`` on this
  GDS finds 5,611 merged pieces and none without a tap.
- Levels: the slice's own run (S10) is PASS. Mutants 26 of 30 and 19 of 20.

Checks of the project on T11 and S10
------------------------------------

- ``make slvt-share``: slice 11.15%, top 3.06%, against 28%.
- ``make layout-figures``: slice utilization 53.01%, channels 9.98 to
  10.03 um, chains at most 424 flops, every scan flop on a chain.
- ``make well-taps``: passes (53 s).
- ``make scan-shift``: passes, slice 22 chains in 99 s, top 194 chains and
  79,557 flops in 982 s.
- ``make idle-power`` was not run on T11 and S10.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of T11 and
S10, with the port references of sign-off's record of the top's
constraints, from ``build/checks/flat_timing.txt``::

  mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result
  func   slow       13.1          0.0      -3.7         -9.0           0           0 FAIL
  func   fast      250.3          0.0       5.6          0.0           0           0 pass
  shift  slow     4179.5          0.0     -47.7       -102.5           0           0 FAIL
  shift  fast     4446.8          0.0     -17.7        -44.7           0           0 FAIL

The functional-mode hold miss is ``u_slice_7``'s ``evt_data[75]`` into the
egress, -3.7 ps at SS, where the top's sign-off on the slice's views reads
+13.0 ps at worst. The shift-mode misses are the three ``scan_in`` paths of
sign-off. T9's misses that the script had set, the ``scan_in`` bound
without clock latency and the ``bq_data`` budget counted from a register
inside a slice, are gone. Worst slack at each slice instance's boundary, in
ps (into its inputs, out of its outputs)::

  instance   dir   func setup SS func setup FF  func hold SS  func hold FF shift setup SS shift setup FF shift hold SS shift hold FF
  u_slice_0  into          458.2         763.6         203.8          73.8        4281.1        4523.6         203.8          73.8
  u_slice_0  out           322.2         687.7          23.4          19.5        4451.1        4648.0          23.4          19.5
  u_slice_1  into          564.4         863.3         190.3          65.0        4407.5        4643.1         138.5          65.0
  u_slice_1  out           423.6         759.5          24.0          10.4        4523.0        4698.0          24.0          10.4
  u_slice_2  into          465.4         825.6         168.4          40.9        4456.1        4692.6          79.4          27.0
  u_slice_2  out           278.9         639.4           9.3          12.7        4488.8        4655.8           9.3          12.7
  u_slice_3  into          321.9         662.5         193.6          68.6        4465.0        4675.6         143.0          46.6
  u_slice_3  out           184.5         578.4          18.4          18.3        4341.8        4579.6          18.4          18.3
  u_slice_4  into          458.6         764.1         200.1          71.1        4179.5        4446.8         200.1          71.1
  u_slice_4  out           343.7         694.2          28.9          23.8        4449.9        4645.1          28.9          23.8
  u_slice_5  into          563.0         871.1         188.2          62.9        4385.6        4642.1         134.1          62.9
  u_slice_5  out           482.4         786.0          33.0          12.1        4519.0        4696.2          33.0          12.1
  u_slice_6  into          580.7         869.3         168.8          41.3        4444.9        4700.1         100.5          41.3
  u_slice_6  out           300.4         644.3          11.1          14.2        4454.8        4641.9          11.1          14.2
  u_slice_7  into          295.1         641.7         191.1          63.0        4399.4        4645.3         119.2          56.2
  u_slice_7  out           149.4         563.1          -3.7           7.6        4324.2        4562.3          -3.7           7.6

The slice views
---------------

T11 was built on the views written from S10's final database before that
stage renamed the 169 port-branch nets. Written again from the renamed
database, the LEF is the same but the Liberty files differ: with the nets'
parasitics now read, some input constraint tables of the slice's data pins
moved (one from 76.2 to 65.3 ps). Sign-off of the top read the earlier
views, so the top must be built and signed off again on the new ones.

What the next top run must change
---------------------------------

- Repair the shift mode: scan enable and ``cfg_tick_size`` slew with the
  case on ``scan_en`` lifted, and hold from ``scan_in``. Tried in the repair
  stage after routing on a trial run, it stopped in ``repair_design``
  (RSZ-0074, an incomplete incremental global route), so it must be done
  before routing, in the global-route stage's repair.
- Build on the views written from the renamed S10 database.
