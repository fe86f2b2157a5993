Top: clock tree and routing on the routed slice
===============================================

Run T7 built the top again from its floorplan on an abstract of the routed
slice (run S8), through scan stitch, clock tree, global and detailed routing,
final database and GDS. Timing in the flow's reports is at WC for setup and BC
for hold, with propagated clocks, 5% OCV and 40 ps setup uncertainty, and with
placement or global-route parasitics as the stage gives.

Slice abstract
--------------

Detailed routing of run T6 stopped at pin access (DRT-0073): the abstract cut
each pin out of its obstruction with the bare M5 spacing, 0.024 um, which left
the pin's own line end inside the end-of-line keep-out. The cut-outs were
tried on T6's database with ``pin_access`` alone:

=====================================  ==========================================
cut-out at the sides and below         result
=====================================  ==========================================
0.024 um and 0.024 um (T6)             DRT-0073 on the first slice pin
0.024 um and 0.072 um                  DRT-0073 on the first slice pin
0.048 um and 0.072 um                  DRT-0073 on the first slice pin
0.072 um and 0.072 um                  complete, 192 s on 8 threads
=====================================  ==========================================

``flow/top/slice_abstract.tcl`` now writes the last one, and the abstract
comes from ``build/slice/6_final.odb`` with its extracted parasitics. Its
slow view gives the slice a clock insertion delay of 398.6 ps (169.6 ps in the
fast view), where T6's abstract of the placed slice gave 0.

Port paths into unit clock gates
--------------------------------

With the slice's insertion allowed for, the top's registers are clocked at
about 820 ps at WC, but a unit clock gate near the root of its subtree is
clocked at about 440 ps. A port budget counts from the registers' clock, so a
port that reaches a unit gate's enable loses the difference. Three such paths
failed in turn, and each was changed in the RTL without a change of
behaviour at the ports (the bench's 13 runs and the four-state check pass
after each):

=======================================  ==========  ===================================
path                                     slack (WC)  change
=======================================  ==========  ===================================
``evt_credit`` to the egress unit gate   -67.6 ps    credit registered on ``clk`` (T6)
``ord_valid`` to the ingress unit gate   -97.3 ps    port register gated from ``clk``,
                                                     ``port_valid`` on ``clk``
``bq_valid`` to the broadcast unit gate  -23.0 ps    the same as the ingress
=======================================  ==========  ===================================

The clock-tree stage of the same runs also had ``scan_in`` ports into the
north-row slices at up to -113 ps in the functional mode. With ``scan_en``
at 0 they reach no register, which the equivalence check proves, so they are
a false path in that mode and are timed in shift.

Clock tree and global routing
-----------------------------

Hold at BC was +10.0 ps after repair in the first global route of T7, and
-34.3 ps after the repaired nets were legalized and routed again: buffers put
beside the north band and quote ports, over a slice, were moved into the
spine. Global routing now repairs in two rounds, and the second round took
hold from -30.1 ps to -7.4 ps.

From ``build/top/reports/5_1_global_route.summary.txt``::

  slice insertion delay 398.6 ps at WC, 169.6 ps at BC, from the abstract
  column 1 at WC: slice clock pins 458.8 and 459.6 ps, slice registers 857.8 ps,
    1868 spine registers 886.3 ps, difference 28.5 ps
  column 1 at BC: slice clock pins 257.7 and 258.4 ps, slice registers 427.6 ps,
    1868 spine registers 486.5 ps, difference 58.9 ps
  register block at WC: 83 axi_clk registers 866.0 ps, 328 core_clk registers
    853.9 ps, difference 12.2 ps
  before repair: setup WNS -118.1 ps, TNS -293.1 ps at WC, hold WNS -45.0 ps at BC
  setup WNS -68.3 ps, TNS -113.5 ps at WC
  hold WNS -7.4 ps, TNS -7.4 ps at BC
  overflow 0 (global_route stops on any)
  own cells 37971, 5563.5 um2, SLVT 901 (2.4%)

The two setup misses are functional-mode paths from the last flop of a top
chain to its ``scan_out`` port. Chains 177 and 192 end at the ingress and at
the egress, 300 um and more from their ports under the middle slices. The hold
miss is ``bq_data[22]`` into the broadcast's port register. The spine's
registers are clocked 15 to 30 ps after the slices' at WC and 40 to 60 ps
after at BC, since the tree was balanced at WC.

Detailed routing and final database
-----------------------------------

Detailed routing (``make route-top``, 8 threads) took 1 h 54 min at a peak of
7.5 GB. It went from 8,560 markers in the first iteration to 2 by the fifth
and ended its 64 iterations with 2, both M7 spacing between the ``axi_aclk``
pin and the ``axi_wdata[11]`` and ``axi_wdata[15]`` pins at the south edge.
The floorplan places the two clock pins by hand, and ``place_pins`` then put
the other south pins beside them, since it does not see those places as taken.
Antenna check: 0 violations.

The final stage extracts parasitics with OpenRCX. From
``build/top/reports/6_final.summary.txt``::

  core_clk insertion delay 742.2 ps at WC, 455.5 ps at BC
  axi_clk insertion delay 782.1 ps at WC, 466.3 ps at BC
  register block at WC: 83 axi_clk registers 829.8 ps, 328 core_clk registers
    779.6 ps, difference 50.1 ps
  setup WNS -40.8 ps, TNS -128.6 ps at WC
  setup WNS 128.2 ps, TNS 0.0 ps at BC
  hold WNS -36.5 ps, TNS -908.8 ps at BC
  hold WNS -29.7 ps, TNS -118.5 ps at WC
  own cells 37971, 5563.5 um2, SLVT 901 (2.4%)

Every setup miss is a functional-mode path from a slice's ``scan_out`` pin to
the top's ``scan_out`` port (nine ports, worst ``scan_out[79]`` from
``u_slice_3``). The hold misses are ``bq_data[22]`` into the broadcast's port
register (-36.5 ps) and transfers between ``core_clk`` and ``axi_clk`` in the
register block (about -10 ps), whose trees part by 50 ps at WC after
extraction where global routing had them within 12 ps. 287 pins are over the
320 ps slew limit, worst 563 ps, at the far ends of nets that cross a slice
on M7, where no buffer can stand.

GDS: ``make gds-top`` merged the top's DEF with the slice's GDS in 18 s
(252 cells). The routed picture is ``rpu_top_routed.png``.

What the next pass of the top must change
-----------------------------------------

- Keep the south pins clear of the clock pins (``place_pins -exclude``).
- Drive each net that crosses a slice from a strong buffer at the slice's edge,
  or route it in a channel.
- Order each chain so that it ends near its ``scan_out`` port, or time the
  ports in shift alone with a written reason.
- Balance the AXI tree to the core tree with extracted parasitics, and repair
  hold once more after routing.

Flat timing
-----------

``make flat-timing`` timed the top's final netlist with its eight slices linked
flat, with sign-off's extracted parasitics of both levels (T7 and S8). From
``build/checks/flat_timing.txt``::

  mode   corner setup_wns    setup_tns  hold_wns     hold_tns unannotated check_setup result
  func   slow      -76.1       -797.0     -44.4       -240.6           0           1 FAIL
  func   fast       70.8          0.0     -37.1      -1016.0           0           1 FAIL
  shift  slow     4051.6          0.0     -33.5       -145.1           0           0 FAIL
  shift  fast     4349.6          0.0     -39.5      -1042.1           0           0 FAIL


The functional-mode setup miss is the path from a slice's ``scan_out`` pin to
the top's port, and the hold misses are the top's own north ports and
transfers, as in the top's sign-off. Paths into and out of the slices keep
+307.9 ps and +8.9 ps at SS. The scan inputs are unconstrained in the
functional mode (``check_setup``), because of that mode's false path.
