Slice: first one-tick-inside ECO run (E2)
==========================================

Run E2 took the one-tick-inside change into the routed frozen slice of run S10
with ``make eco-slice`` (``flow/eco/tick_inside.tcl``). It patched, placed and
repaired the new logic and routed it globally, and was stopped in the first
iteration of detailed routing. No ECO database was written, and sign-off did
not run.

What the stage does
-------------------

``make synth-eco`` gave the patched slice 51,247 cells, as the slice design
document states. ``flow/eco/netlist_patch.py`` compares that netlist with the
frozen one. The registers whose next state reads ``u_s1_tick`` are the ones
that changed, and their fan-in cones are copied from the ECO netlist down to
the frozen registers and to nets that the frozen netlist also has. Such a net
is found by its structure or, where ABC mapped the same function differently,
by 8,192 random patterns at the registers and ports. The patch names it by its
frozen driver, ahead of the synthesis buffers that the layout flow removed.

The stage then swaps the new flops for scan flops, gives the new clock gate
the symbol-table read register's clock leaf and a root and a leaf BUFx12,
buffers ``cfg_tick_size`` beside its pins, moves the changed register inputs
and sweeps the frozen gates that nothing reads any more. It stitches the new
flops into the scan link nearest to them, repairs with the flow's margins,
places the new cells with every frozen cell locked, and routes again only the
nets on changed cells.

Patch
-----

=======================================  ==========
figure                                   E2
=======================================  ==========
registers that read the new logic        96 (48 bits of ``u_s2_word``, 48 of ``u_s2_new_rule``)
new registers and clock gates            24 flops, 1 clock gate
gates copied                             2,298
of them on the tick size's fan-out       1,929
frozen nets reused                       1,481 (140 through a new inverter)
frozen gates swept                       151
port buffers                             24
longest scan chain                       435 flops (450 allowed)
=======================================  ==========

Outside the layout flow, the frozen synthesized netlist with the patch applied
matched the ECO netlist at all 9,440 register inputs and outputs over the
8,192 patterns. With one register input left unmoved, that comparison found
the difference.

Results
-------

=====================================  ============  ============
timing (ps)                            setup at WC   hold at BC
=====================================  ============  ============
frozen slice, extracted (S10)          +20.6         +6.5
patched, placement estimates           -1,530.4      -16.6
after repair, placement estimates      -907.6        +10.0
after repair, global-route estimates   -3,401.4      -85.6
=====================================  ============  ============

Setup repair swapped the threshold of 1,357 cells and stopped at -907.6 ps
with 192 failing endpoints, all in ``u_s2_new_rule`` and the rule bits of
``u_s2_word``::

    final |  0 | 1360 | 1 | 3 | 3 | +0.0% | -907.555 | -266052.2 | -92909.7 | 192 | u_price_check.u_s2_new_rule.q\[91\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global routing of the 3,920 changed nets ended with an overflow of 4,037 and
215,572 um of wire, 55 um a net. Detailed routing had 10,538 violations at 30%
of its first iteration after 9 minutes, had grown to 22 GB, and was stopped::

    Total          1980558        325463           16.43%            13 /  9 / 4037
    [WARNING GRT-0115] Global routing finished with congestion.
        Completing 30% with 10538 violations.
        elapsed time = 00:09:42, memory = 22191.86 (MB).

Diagnosis
---------

The worst path before repair runs from ``u_pipeline.u_s1_data`` through
1,450 ps of frozen merge and default logic to the copied tick subtraction,
band compare and level mux, and ends at ``u_s2_new_rule``. The frozen S1 path
had 20.6 ps of setup slack at WC, and the change puts about 150 ps of logic
(at SS, with no wires) in series with it. The patch also loads frozen nets
that already drive 25 to 80 pins with long wires to the new cells. Placed
layout cannot recover that.

The copied logic is 2,323 cells of 262 um2. The spare and lower density
regions cover 448 um2, which placement kept at 20% and 45% density, so the
patch would fill their free sites completely. With two free sites padded on
each side of a new cell, the legalizer spread it up to 26 um beyond them, and
its nets crowd M4 and M6 there. That is the overflow that detailed routing
could not clear.

A trial with the same stage, in which each new cell went to the mean of its
neighbours anywhere in the core, stopped after global routing. It shows that
the regions cost routing but not the setup miss:

=================================  ===============  ================
figure                             E2 (regions)     trial (anywhere)
=================================  ===============  ================
setup WNS after repair, placement  -907.6 ps        -864.9 ps
global-route overflow              4,037            2,299
global-route wire                  215,572 um       170,337 um
largest legalizer move             26.0 um          25.1 um
=================================  ===============  ================

Next steps
----------

- Take the tick off the serial path in the patch, for example by moving the
  far side one tick inside for each merge source before the merge, or by
  computing the level at S2 from registered inputs. Either must be proved
  with ``make bench-eco`` and sign-off's equivalence check.
- Give the patch room near the price check. The spare and lower density
  regions are sized for a few hundred cells.
- Route again only after global routing has no overflow.

Unchecked
---------

Nothing after global routing ran. Sign-off (``signoff run
signoff/rpu_slice_eco.toml``), the frozen pins and outline, antennas, the GDS,
the scan shift and every extracted figure are still to come.

Run E3: the levels at S2
========================

Run E3 took the reworked patch of the slice design document (levels computed
at S2 from the base levels, the defaulted far sides and the tick size) through
``make eco-rtl bench-eco synth-eco`` and ``ECO_STOP_AFTER=global_route make
eco-slice`` with 4 threads, in its own build folder. It stopped after global
routing, as asked. Detailed routing, extraction and sign-off did not run.

Changes to the stage
--------------------

- ``netlist_patch.py`` takes substitutions: a frozen register output whose
  readers now read a net that the ECO netlist keeps by name. The 96 base level
  outputs of ``u_s2_word`` and ``u_s2_new_rule`` are substituted by the four
  level nets, so the readers in the relink engine and the price check keep
  their frozen gates and only their pins move. The frozen netlist simulated
  with the new values at those readers must match the ECO netlist at every
  register input that they reach.
- Its random patterns now have a second half in which every register bit
  flips one shared pattern in about one place of 32, so that a compare of two
  wide registers comes out equal about half the time. With independent bits
  such a compare is nearly constant, and the patch matched it to another nearly
  constant frozen net (a symbol match of the forward). Nets whose patterns are
  nearly constant are no longer matched. E2's patch, checked with these
  patterns against E2's netlist, differs at 85 register inputs, all in the
  level bits, so E2's layout would not have been equal to its RTL.
- The new cells start at the mean of their neighbours and are then placed by
  global placement with every frozen cell fixed, at a density of 0.70, in
  place of the spare and lower density regions and the padding. The largest
  legalizer move fell from 26.0 um to 4.4 um.
- Global routing starts incremental when the frozen database is read, so it
  keeps the frozen guides and routes only the nets that changed, after their
  wires are removed. Timing at global route uses its estimates for the changed
  nets and the frozen slice's extracted parasitics for the rest. Estimates
  from the loaded guides miss pins of short nets (RSZ-0074 stopped repair on a
  3-pin net of adjacent cells) and put the clock arrivals at the relink engine
  about 60 ps early, which showed a hold miss of -40.5 ps on a frozen macro
  input.
- Hold is repaired on those parasitics after routing. Repair still reads the
  frozen clocks from the loaded guides, so one scan input that it took for met
  (-1.6 ps) got a hold buffer placed by the stage itself.
- The new flops go into two scan chains (40 and 32 flops, an even number each)
  below the 450-flop limit, and three clock leaves of 24 flops each.
- ``ECO_STOP_AFTER=global_route`` writes ``5_1_global_route.odb``, its timing
  reports and summary, and stops.

Patch
-----

=======================================  ====================  ====================
figure                                   E2                    E3
=======================================  ====================  ====================
frozen registers with a new cone         96                    0
readers moved to new nets                0                     144 (of 96 outputs)
new registers and clock gates            24 flops, 1 gate      72 flops, 1 gate
gates copied                             2,298                 2,135
of them on the tick size's fan-out       1,929                 1,959
new inverters among them                 140                   146
frozen gates swept                       151                   0
port buffers                             24                    24
longest scan chain                       435 flops             450 flops
=======================================  ====================  ====================

With the matching of nearly constant nets removed, the same netlist patch on
E2's netlist copies 2,461 gates. The E3 patch matched the ECO netlist at all
9,488 register inputs and outputs over the 8,192 patterns, and differed at 54
with the substitutions left out.

Results
-------

The timing lines are the stage's own (``reports/5_1_global_route.summary.txt``)::

    patched, placement estimates: setup WNS -274.3 ps, TNS -6794.2 ps at WC, WNS 241.9 ps at BC; hold WNS 23.9 ps at WC, -6.0 ps at BC
    repaired, placement estimates: setup WNS 11.6 ps, TNS 0.0 ps at WC, WNS 241.9 ps at BC; hold WNS 23.9 ps at WC, 10.0 ps at BC
    routed, global route estimates for the changed nets: setup WNS 20.6 ps, TNS 0.0 ps at WC, WNS 266.8 ps at BC; hold WNS 2.4 ps at WC, -3.5 ps at BC
    repaired, global route estimates for the changed nets: setup WNS 20.6 ps, TNS 0.0 ps at WC, WNS 266.8 ps at BC; hold WNS 20.9 ps at WC, 6.8 ps at BC
    global route: overflow 0, wire length 25796 um on 3531 routed nets

======================================  ==============  ==============  ==============
figure                                  S10             E2              E3
======================================  ==============  ==============  ==============
setup WNS at WC, placement, repaired    -               -907.6 ps       +11.6 ps
setup TNS at WC, placement, repaired    -               -266,052 ps     0
hold WNS at BC, placement, repaired     -               +10.0 ps        +10.0 ps
setup WNS at WC, global route           +20.6 ps        -3,401.4 ps     +20.6 ps
setup TNS at WC, global route           0               -               0
hold WNS at BC, global route            +6.5 ps         -85.6 ps        +6.8 ps
global-route overflow                   -               4,037           0
global-route wire of the routed nets    -               215,572 um      25,796 um
nets routed again                       -               3,920           3,531
largest legalizer move                  -               26.0 um         4.4 um
cell area (um2)                         7,866.4         -               8,190.3
utilization                             53.0%           -               54.2%
======================================  ==============  ==============  ==============

S10's column is its extracted sign-off figure. The worst setup path at global
route is S10's own (``u_relink.s3_unlink`` into ``u_relink.u_s3``), and the
worst path through the new cells has +119.0 ps. E2's global-route figures
came from the router's own session after a full global route, in which the
nets that kept their wires had no routes and so no wire parasitics, so the
two columns are not measured alike.

Hold repair inserted 232 buffers on placement estimates and 113 on the routed
parasitics, with one more placed by the stage, and the stage counts 2,457
hold cells against S10's 1,918. The first 232 were
chosen on placement estimates, which differ from the frozen wires, and they
were not traced, so some may answer no real miss. A later run may repair hold
on the routed parasitics alone. The last two hold rounds
repaired nothing, and about 3 minutes could be saved there.

Unchecked
---------

Detailed routing, extraction, the scan shift simulation, antennas, the GDS and
sign-off (``signoff run signoff/rpu_slice_eco.toml``) did not run, so no
figure here is extracted for the new nets. The full stage past
``ECO_STOP_AFTER`` (fill, detailed routing with its DRT-1231 retries, final
timing) was changed only in where fill and the removal of wires happen, and
has not run since.

Run E3, full stage
------------------

``make eco-slice ECO_THREADS=4`` then ran the whole stage in ``build/eco``.
It used the ECO netlist of ``make synth-eco`` (52,810 cells). Global routing
gave the same figures as above. Detailed routing of the 3,531 changed nets
had 5,984 violations after its first iteration (about 35 minutes) and 2,502
after its second, with up to 22 GB in use. It was still routing when this
record was written, so no ECO database, GDS or sign-off exists yet.

Run E4: two saved stages and full detailed routing
==================================================

E3's full stage routed only the changed nets among the frozen wires, at about
30 minutes a pass on 4 threads, and stopped on a frozen pin without an access
point. Run E4 split the ECO into stages that each save a database, and routed
every net again along its kept global route. All stages ran with 8 threads.

Changes to the stage
--------------------

- Stage A (``make eco-slice-groute``, ``flow/eco/tick_inside.tcl``) patches,
  places, repairs and routes globally as in E3, fills, and writes
  ``5_1_global_route.odb`` with ``eco_state.tcl``, which hands the next stages
  the frozen cells and the stage's figures.
- Stage B (``flow/eco/tick_route.tcl``) removes the wires of every signal and
  clock net, keeps every global route (it fails if a net with pins has none),
  routes in detail, checks antennas and the router's markers, extracts, and
  writes ``5_2_detail_route.*``.
- Stage C (``flow/eco/tick_repair.tcl``) loads that database with its
  parasitics and, while the setup slack at WC is under 20 ps, swaps the
  slowest cell with an SLVT twin on each failing path for its SLVT twin, up to
  40 rounds. A threshold swap keeps the cell's layout and pins, so no wire
  changes and the parasitics stay valid. It fails if setup is negative or hold
  falls below 5 ps (or below its start), and writes ``6_final.*`` and the list
  of swaps.

In E4, stage B was run by an earlier form of the script that wrote its
results under the ``6_final`` names. They were renamed to ``5_2_detail_route``
by hand, since the committed script writes those names, and stage C then ran
from them.

Results
-------

Stage A gave E3's figures. Stage B ran 50 minutes at a peak of 22.4 GB. The
router's passes left 16,633, 2,078, 1,174, 33 and 0 markers, and there were 0
antenna violations. With extracted parasitics the setup slack at WC was
-38.7 ps (TNS -575.1 ps), on a path from the new level register
``u_price_check.u_s2_far`` through about 475 ps of new logic into the frozen
relink logic and ``u_relink.u_s3``. At global route the worst path through
the new cells had shown +119.0 ps, so the global-route estimates of the new
nets were about 160 ps optimistic. Stage C's 23 swaps gave +20.2 ps at WC, and
hold was +9.4 ps at BC.

Sign-off (``signoff run signoff/rpu_slice_eco.toml --record -j 8``) ended in
SIGNOFF FAIL with 28 checks passed, the frozen check among them. The one
failure was slew: 73 pins over 320 ps at SS and 72 at TT and FF, the scan
enable (SE) pins of the 72 new flops (up to 552.4 ps at SS), and at SS also
the D pin of ``u_price_check.u_s2_far.q[4]``. The new flops take the scan
enable net of ``u_s1_raw``. The functional SDC holds ``scan_en`` at 0, which
hides that net from repair and from the stage's own slew report, where the
frozen flow's scan stitch stage lifts the case for its repair.

Run E5: scan enable repaired with scan_en free
==============================================

Changes to the stage
--------------------

- Stage A lifts the case on ``scan_en`` for one more ``repair_design`` after
  hold repair, as the frozen flow's scan stitch stage does, and then sets it
  again. This added two buffers on the scan enable net.
- Each stage writes its slew, capacitance and fanout report twice, as the
  functional SDC gives it and with ``scan_en`` free, and its summary gives the
  count of slew violators with ``scan_en`` free.
- Stage C also swaps to SLVT the driver of each pin over the slew limit with
  ``scan_en`` free, up to three rounds.

Results
-------

The stage lines are from ``reports/6_final.summary.txt``. Stage A took 11
minutes, stage B 67 minutes at a peak of 24.4 GB while another 8-thread job
ran beside it for about 20 minutes, and stage C 2 minutes.

========================================  ================  ================
figure                                    E4                E5
========================================  ================  ================
cells added                               2,817             2,819
frozen cells removed, resized, moved      0, 19, 0          0, 23, 0
nets routed again in detail               53,192            53,192
router markers after each pass            16,633, 2,078,    11,302, 1,555,
                                          1,174, 33, 0      1,045, 12, 2, 2, 0
antenna violations                        0                 0
setup WNS at WC, routed, extracted        -38.7 ps          -39.8 ps
threshold swaps                           23                30 (1 for slew)
setup WNS at WC after the swaps           +20.2 ps          +21.4 ps
hold WNS at BC, at WC                     +9.4, +26.1 ps    +9.3, +26.2 ps
slew violators with scan_en free          not reported      0
cells, of them hold cells                 56,599, 2,457     56,601, 2,457
cell area, utilization                    8,190.3 um2,      8,191.2 um2,
                                          54.2%             54.2%
clock insertion at WC, skew               317.7, 67.6 ps    317.6, 67.2 ps
========================================  ================  ================

The swaps are listed in ``reports/6_final.swaps.txt``. They took the count of
resized frozen cells from 5 after routing to 23, so 18 of the 30 are on frozen
cells that the new paths run through.

Sign-off of E5
--------------

``signoff run signoff/rpu_slice_eco.toml --record -j 7`` on E5's final
database ended in **SIGNOFF PASS** with 29 checks passed (not applicable:
antenna, rebuilt, levels, faults, record). The checks include the frozen check
against the frozen slice's final database (``keep = ["pins", "pin_order",
"outline"]``, 3 of 3 items), equivalence with the resynthesised ECO RTL
(``make synth-eco``), the bench's runs under the one-tick-inside rule, and
slew with no pin over 320 ps.

==========================================  ==============  ==============
figure (sign-off)                           S10 (frozen)    E5 (ECO)
==========================================  ==============  ==============
setup WNS, functional, SS / TT / FF (ps)    +20.6 / +161.1  +21.4 / +159.2
                                            / +225.5        / +223.7
hold WNS, functional, SS / TT / FF (ps)     +21.4 / +13.9   +26.2 / +16.2
                                            / +6.5          / +9.3
setup WNS, shift, SS (ps)                   +4,480.0        +4,480.1
clock slew at registers, TT                 46.3 ps         44.8 ps
port skew, SS                               35.7 ps         35.9 ps
cells placed                                53,782          56,601
cell area                                   7,866.4 um2     8,191.2 um2
utilization                                 53.0%           54.2%
wire length                                 -               451,982 um
power on the workload, TT                   59.47 mW        59.60 mW
static IR drop                              0.66% / 0.68%   0.68%
mutants caught, all / control               28/30, 18/20    28/30, 18/20
coverage, lines and branches                100%, 100%      100%, 100%
cells added / removed / resized / moved     -               2,819 / 0 /
                                                            23 / 0
nets rerouted (sign-off's count)            -               27,424
==========================================  ==============  ==============

The flow removed and routed again the wires of all 53,192 signal and clock
nets; sign-off counts 27,424 nets whose routing differs from the frozen
slice's.

Worst paths through the new logic
---------------------------------

``make eco-paths`` (``flow/eco/paths.tcl``) times the final database with its
extracted parasitics through every pin of the ``eco_tick`` cells, at the
flow's WC (SS libraries) and BC (FF libraries) corners. It writes
``reports/6_final.eco_paths_SS.rpt`` and ``_FF.rpt``:

=======  =====  ========  ===================================  ===================================
corner   check  slack     from                                 to
=======  =====  ========  ===================================  ===================================
SS       setup  +22.0 ps  ``u_price_check.u_s2_far.q[8]``      ``u_relink.u_s3.q[192]``
SS       hold   +105.7    ``u_price_check.u_s2_word.q[129]``   ``u_price_check.u_s2_far.q[33]``
FF       setup  +298.8    ``cfg_tick_size[9]``                 ``u_price_check.u_s2_far.q[9]``
FF       hold   +53.5     ``u_price_check.u_s2_word.q[129]``   ``u_price_check.u_s2_far.q[33]``
=======  =====  ========  ===================================  ===================================

The SS setup path through the new logic is 0.6 ps above the slice's worst.

The region
----------

.. image:: rpu_slice_eco_region.png

``make eco-picture`` draws the final database with the new cells in green,
the new flops in red and the resized frozen cells in yellow. Of the 2,819 new
cells (324.7 um2), 2,369 (278.8 um2) stand in one cluster east and
south-east of the symbol-table macro, beside the price check, between x = 113
and 159 um and y = 48 and 106 um (``reports/eco_region.txt``). The 72 new flops
and the new clock gate are in it. A group of 45 stands in one bin at the north
edge, where the stage buffers ``cfg_tick_size`` beside its pins, and the 405
others, mostly hold cells and buffers, are spread over the slice.

Run E6: the ECO on S11
----------------------

Run E6 took the same patch into S11's final database with ``make eco-slice``
at commit 600278e, with no change to the ECO's scripts. ``make synth-eco``
gave 52,694 cells. The patch copied 2,153 cells, 72 of them flops, and moved
144 readers of 96 register outputs. Stage A's global routing estimated
+35.5 ps of setup and +0.3 ps of hold on the changed nets with no overflow.
Stage B routed every net again, and stage C's 18 threshold swaps took setup from -34.8 to +20.0 ps at WC, with hold at
+6.0 ps at BC. The whole of ``make eco-slice`` took 73 min at 8 threads.

``signoff run signoff/rpu_slice_eco.toml --record -j 4`` on E6 (commit
f32e9b5, with ``make eco-rtl`` run again on it) ended in **SIGNOFF PASS
rpu_slice_eco: 29 passed**, the frozen check against S11 among them.

==========================================  ==============  ==============
figure (sign-off)                           S11 (frozen)    E6 (ECO)
==========================================  ==============  ==============
setup, SS / TT / FF (ps)                    +29.9 / +164.9  +20.0 / +167.5
                                            / +233.0        / +233.8
hold, SS / TT / FF (ps)                     +19.5 / +12.7   +18.0 / +10.6
                                            / +6.4          / +5.9
cells added, removed, resized, moved        -               2,417, 0, 55, 0
nets rerouted                               -               26,721
placed cells, utilization                   53,907, 53.04%  56,324, 54.06%
power on the workload, TT                   59.41 mW        59.53 mW
clock slew, port skew                       52.6, 27.4 ps   53.6, 30.8 ps
mutants                                     28 of 30,       29 of 30,
                                            18 of 20        18 of 20
coverage, lines and branches                100%            100%
==========================================  ==============  ==============

The utilization is 1.06 points over the 53% that the requirements give, with
the ECO's cells in S11's outline, as E5's was over S10's.

``make eco-top-views`` wrote E6's views in 2 minutes, and
``scripts/abstract_pins.py`` gives the same outline, pins and pin-shape
checksum for E6's LEF as for S11's::

  outline 183.600 x 153.360 um
  pins 368 signal, 2 supply, 1404 shapes
  pin shapes sha256 596b941cac686f9c158e2843b22b183a3e876624a5630c96e781627b97d20332

The reassembly of TE2 compares the views' abstract with the slice in the
top's database shape by shape and finds 2,934 shapes with none differing.
``make scan-shift-slice`` on E6's netlist passes: 22 chains, 9,107 flops,
410 to 450 a chain, in 132 s (S11: 9,035 flops, 410 to 411 a chain, 114 s).
