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
