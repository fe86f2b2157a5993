Runs
====

Each row is one run of a level's flow, numbered in the order they were made.
Timing is at the slow corner (WC libraries, 5% OCV, 40 ps setup uncertainty)
with ideal clocks and placement parasitics, up to the clock-tree runs. Hold is
the worst of the BC and WC corners, before any hold repair. A run that reached
sign-off gives sign-off's own figures instead: the worst setup and hold slack
of every mode and corner, with extracted parasitics and propagated clocks. Overflow and DRC are empty until the level is
routed. Area is standard-cell area without taps. The records beside this table
give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 7 10 13 8 9 8 8 7 12 12

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - hold cells (tree / global route / final)
   * - S1
     - slice
     - aa260fb
     - detailed placement
     - -12.5
     - -278
     - -1.8
     -
     -
     - 8,435
     - -
   * - S2
     - slice
     - aa260fb+
     - detailed placement
     - +5.7
     - 0
     - -4.2
     -
     -
     - 7,240
     - -
   * - S3
     - slice
     - e9097d4
     - detailed placement
     - -8.0
     - -172
     - -3.8
     -
     -
     - 7,334
     - -
   * - S4
     - slice
     - 1ffa08c
     - detailed placement
     - +4.0
     - 0
     - -4.1
     -
     -
     - 7,259
     - -
   * - S5
     - slice
     - ee37af3
     - clock tree, stopped in hold repair
     - -174.6
     - -733
     - -172.5
     -
     -
     -
     - -
   * - S6
     - slice
     - ee37af3
     - global route (S5 without hold repair)
     - -248.4
     - -14,316
     - -123.6
     - 0
     -
     - 7,634
     - -
   * - T1
     - top
     - aa260fb+
     - detailed placement
     - +116.1
     - 0
     - +8.8
     - 0 (global route)
     -
     - 3,990
     - -
   * - T2
     - top
     - e9097d4
     - detailed placement
     - +75.5
     - 0
     - +8.9
     -
     -
     - 3,890
     - -
   * - T3
     - top
     - db0261b
     - detailed placement
     - +125.1
     - 0
     - +13.8
     -
     -
     - 4,460
     - -
   * - T4
     - top
     - 1ffa08c
     - detailed placement
     - +67.8
     - 0
     - +13.3
     -
     -
     - 4,459
     - -
   * - S7
     - slice
     - 98eff68
     - detailed placement
     - +7.4
     - 0
     - -4.1
     -
     -
     - 7,233
     - -
   * - S8
     - slice
     - 98eff68
     - GDS and full sign-off
     - -10.9
     - -16
     - -3.5
     - 0
     - 0
     - 8,169
     - 4,846 / 5,156
   * - T5
     - top
     - 98eff68
     - detailed placement
     - +5.7
     - 0
     - +14.0
     -
     -
     - 4,423
     - -
   * - T6
     - top
     - 98eff68
     - global routing
     - -67.6
     - -68
     - -11.8
     - 0
     -
     - 5,833
     - -
   * - D5
     - slice
     - 98eff68
     - global routing
     - +3.5
     - 0
     - -0.5
     - 0
     -
     -
     - 774 / 968
   * - T7
     - top
     - f5cd243
     - GDS
     - -40.8
     - -129
     - -36.5
     - 0
     - 2
     - 5,564
     - -
   * - T8
     - top
     - f5cd243
     - GDS and full sign-off
     - -60.0
     - -60
     - -29.5
     - 0
     - 0
     - 6,183
     - -
   * - T9
     - top
     - f5cd243
     - GDS and full sign-off
     - -70.8
     - -269
     - +2.2
     - 0
     - 0
     - 6,211
     - 10,157 / 16,778 / 17,258
   * - S9
     - slice
     - f5cd243
     - GDS and sign-off, not recorded
     - -29.1
     - -104
     - +6.1
     - 0
     - 0
     - 7,862
     - 1,569 / 2,015 / 2,015
   * - S10
     - slice
     - f5cd243
     - GDS and full sign-off, SIGNOFF PASS
     - +20.6
     - 0
     - +6.5
     - 0
     - 0
     - 7,866
     - 1,551 / 1,918 / 1,918
   * - T10
     - top
     - f5cd243
     - repair stage after routing, stopped (DRT-1231)
     - -110.2
     - -159
     - +12.0
     - 0
     - 0
     -
     - 1,058 / 1,572 / -
   * - T11
     - top
     - f5cd243
     - GDS and full sign-off
     - +13.1
     - 0
     - -47.7 (shift), +5.6 (func)
     - 0
     - 0
     - 5,098
     - 1,094 / 1,571 / 1,825
   * - T13
     - top
     - f5cd243
     - GDS and sign-off, not recorded
     - +43.5
     - 0
     - +10.1
     - 0
     - 0
     - 5,109
     - 1,146 / 1,662 / 1,876
   * - T14
     - top
     - f5cd243
     - GDS, stopped before sign-off
     - +66.7 (flow, WC)
     - 0
     - +9.5 (flow, BC)
     - 0
     - 0
     - 5,110
     - 1,146 / 1,662 / -
   * - T15
     - top
     - f5cd243
     - GDS and full sign-off
     - +43.8
     - 0
     - +9.9
     - 0
     - 0
     - 5,111
     - 1,146 / 1,662 / 1,879
   * - E4
     - slice ECO
     - f5cd243 with the ECO patch
     - GDS and full sign-off (failed slew)
     - +20.2
     - 0
     - +9.4
     - 0
     - 0
     - 8,190
     - 2,457 in all
   * - E5
     - slice ECO
     - f5cd243 with the ECO patch
     - GDS and full sign-off
     - +21.4
     - 0
     - +9.3
     - 0
     - 0
     - 8,191
     - 2,457 in all
   * - TE1
     - top on E5
     - f5cd243 with the ECO patch
     - GDS and two full sign-off runs
     - +42.9
     - 0
     - +9.9
     - 0
     - 0
     - 5,142
     - 1,146 / 1,662 / 1,879
   * - S11
     - slice
     - 600278e
     - GDS and full sign-off
     - +29.9
     - 0
     - +6.4
     - 0
     - 0
     - 7,874
     - 1,668 / 1,934 / 1,934
   * - T16
     - top
     - 630bc27
     - global route, stopped
     - -126.2 (flow, WC)
     - -4,535
     - -20.2 (flow, BC)
     - 0
     -
     - 5,884
     - 2,209 / 3,345 / -
   * - T17
     - top
     - ad16916
     - clock tree, stopped
     - -223.4 (flow, WC)
     - -6,778
     - -20.5 (flow, BC)
     -
     -
     - 5,691
     - 1,981 / - / -
   * - T18
     - top
     - f32e9b5
     - repair after routing, stopped on 43 router markers
     - +1.1 (flow, WC, global route)
     - 0
     - -10.4 (flow, BC, global route)
     - 0
     - 43
     - 5,782
     - 1,962 / 2,743 / 3,279
   * - T19
     - top
     - f32e9b5
     - GDS and full sign-off, from T18's routed database
     - +25.4
     - 0
     - +10.2
     - 0
     - 0
     - 5,797
     - 1,962 / 2,743 / 3,410
   * - E6
     - slice ECO
     - 600278e with the ECO patch
     - GDS and full sign-off
     - +20.0
     - 0
     - +5.9
     - 0
     - 0
     - 8,153
     - 2,132 in all
   * - TE2
     - top ECO
     - f32e9b5 with the ECO patch
     - GDS and full sign-off, T19 with 72 repeaters
     - +25.4
     - 0
     - +10.2
     - 0
     - 0
     - 5,820
     - 1,962 / 2,743 / 3,410

A commit with ``+`` means the working tree of that commit with RTL changes
that were committed shortly after. Run T1 also went through global routing as
a check of the spine's congestion. Runs T1 and T2 were placed without scan
flops in the top, and T3 with them, as the top's record explains.

Run S5 is timed with the propagated clock tree and the port budgets read
again from it, and its hold figure is the one before hold repair, which was
stopped. It saved no database, so its area was not measured. Run S6 is a
scratch copy of S5 without hold repair, routed globally as a check of
congestion, with global-route parasitics.

Records: ``rpu_slice_placement.rst`` (S1 to S4), ``rpu_slice_cts.rst``
(S5 and S6) and ``rpu_top_placement.rst`` (T1 to T4). Runs S7 and T5
placed both levels again after the slice began to register its own reset
(commit 98eff68); they are the inputs of the clock-tree runs.

Run S8 took the slice to GDS and through the full sign-off run; its record is
``rpu_slice_route.rst``, and ``signoff.csv`` holds the figures that sign-off
recorded from it.

Run T6 took the top through its scan stitch, clock tree and global routing,
on an abstract of the placed slice (S8's placement), whose clock insertion
reads 0. Its figures are the flow's own, at WC for setup and BC for hold
after repair, and they are estimates until the top is built again on the
abstract of the routed slice. Detailed routing of T6
stopped at pin access on the slice's pins (DRT-0073): the abstract leaves a
0.024 um gap between each pin and its obstruction. With the gaps widened by
0.048 um in a run-time copy of the LEF, pin access gave no error, but it had
not finished after 50 minutes on one thread.

Run T7 built the top again from its floorplan on the abstract of the routed
slice S8 and took it to GDS; its figures are the flow's own with extracted
parasitics, at WC and BC. Its record is ``rpu_top_route.rst``. Run D5 tried
the fixes for S8's misses from synthesis to global routing, and run E1, a
post-route ECO on S8, was stopped in detailed routing; both are in
``rpu_slice_next.rst``. D5 saved its databases outside the flow's folders, so
its area was not measured the same way.

Run T8 took the top to GDS and through the full sign-off run with the fixes
for T7's misses, on the abstract of the slice's global-route database, after
the slice had been built again from synthesis with the same figures as S8 at
every stage and in sign-off. Its record is ``rpu_top_t8.rst``; its figures
in the table are sign-off's.

Run T9 built the top again on the abstract of the routed slice, with the
repair stage after routing, and took it through the full sign-off run: hold
passes at every corner. Its record is ``rpu_top_t9.rst``; its figures in the
table are sign-off's.

Runs S9 and S10 rebuilt the slice from synthesis with the fixes of D5 and
took it through sign-off; S10 is signed off. Its record is
``rpu_slice_s10.rst``, and S9's figures there are from its unrecorded
sign-off run. T10 was a trial of the new top flow on S9's views, stopped in
the repair stage after routing; its figures are the flow's own at global
routing, with RVT clock gates. Its clock tree and global routing were run
again with SLVT gates (+0.7 ps setup at WC, 1,055 and 382 hold cells) and
stopped in detailed routing. T11 built the top on S10's views and took it through the full
sign-off run. Its record is ``rpu_top_t11.rst``.

Runs T13 to T15 built the top again on the views written from S10's final
database after its nets were renamed (record ``rpu_top_t15.rst``). T13's
sign-off, not recorded, missed slew on two nets alone. T14 was stopped when
its final report showed four spans that the repair stage had routed around.
T15 passed every check of sign-off but the LVS well item, a fault of the
tool. T14 and T15 share every stage up to detailed routing. T14 built the
tree again with T13's result, and T13's global routing differs from T14's by
one moved span and added the same 516 hold cells.

Runs E4 and E5 took the one-tick-inside ECO into S10's final database in
three saved stages, and TE1 built the top on E5 (records
``rpu_slice_eco.rst`` and ``rpu_top_eco.rst``). The ECO rows give sign-off's
figures; their hold cells are the slice's in all, and TE1's are T15's, since
the top's ECO adds repeaters alone.

Release run R1 rebuilt S10, T15, E5 and TE1 from commit 20a0ed6 with an empty
build folder. Each final DEF is the same file, and sign-off's figures are the
same (record ``release_1_0.rst``), so R1 has no rows of its own.

Release run R2 of commit e727d34 rebuilt the slice to S10's final DEF with one
release sign-off run a design, and was lost with its build folder before it
could resume. Release run R3 of commit 903fb6c rebuilt the same four layouts
and was stopped after 5 h 45 min, and its build folder was lost too (record
``release_1_0_1.rst``). Neither adds a row.

Release run R4 of commit bc88266 began the release of the mended RTL and was
stopped after its first session, with the slice and the ECO slice rebuilt to
S11's and E6's final DEFs (record ``release_r4.rst``). It adds no row.

Runs S11, E6 and T16 onwards build the RTL with the mends at the ports (commit
600278e on). S11 is the slice with the mended ingress, at 10 threads (record
``rpu_slice_s11.rst``), and E6 the one-tick-inside ECO of S11's final
database (``rpu_slice_eco.rst``). T16 and T17 were stopped at global routing
and at the tree with setup misses that the next run's changes address. T18
met setup at global routing and routed with no marker, and its repair stage
after routing stopped on 43 router markers after routing the whole top again.
T19 took T18's routed database through the repair stage's three passes and
ended in SIGNOFF OPEN on the LVS well item's ``tool:`` row alone (record
``rpu_top_t16.rst``, which covers T17 to T19). TE2 is T19's layout with
repeaters on the tick size's wires on E6's views, in SIGNOFF OPEN on the same
item (``rpu_top_eco.rst``).
