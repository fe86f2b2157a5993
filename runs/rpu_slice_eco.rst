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
