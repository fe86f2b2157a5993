Slice: first clock tree
=======================

These runs built the slice's clock tree on the placed database of run S4
(``flow/slice/cts.tcl``, run directly with the command that ``make
cts-slice`` gives) and did not reach a saved ``4_cts.odb``. Timing is at WC
for setup and at BC for hold, with propagated clocks, placement parasitics,
clock wires timed on M5 and the port budgets read again from the built tree.

The 11 macros (19 clock pins) were taken off ``clk`` before the tree and
hung on it afterwards. Every flop of the slice sits behind one of the six
unit clock gates, so the only ungated nets are the trunk from the port to
those gates, and the tree builder's own latency balancing put 78 delay
buffers there. The mean arrival at the registers came to 480 ps at WC,
against the 300 ps that the plan assumes for the top's tap branches.

=====  ===========================================  =======================
run    macro clock                                  result
=====  ===========================================  =======================
1      nearest ungated net, one delay buffer a      crash in
       round                                        ``insert_buffer``
                                                    without names
2      as 1, names given                            the symbol table landed
                                                    on ``clk`` itself and
                                                    needed over 12 rounds
3      latest ungated nets, one shared branch       10 macros on one delay
                                                    buffer, 1.2 to 1.65 ns
4      latest ungated nets, a BUFx12 of its own     475 to 564 ps at WC,
       for each macro, delay buffers at the pin     stopped in hold repair
=====  ===========================================  =======================

In run 4 every failing setup path ended at a unit clock gate's enable, and
the worst started at ``rst_n``, which holds each enable on during reset::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_relink.u_unit_gate.u_cell
              (rising clock gating-check end-point clocked by core_clk)
                          515.8  515.8   clock network delay (propagated)
                          700.0 1215.8 ^ input external delay
                                1639.5   data arrival time
                           80.7 1330.7   clock network delay (propagated)
                                -414.9   slack (VIOLATED)

The input budget counts from the mean arrival at the registers, and a unit
gate is clocked about 400 ps ahead of its registers, so this path fails
even with no logic in it. Setup repair on the worst paths took WNS from
-414.9 to -174.6 ps and the failing endpoints from 584 to 15, all of them
unit gate enables. A full setup repair (run 3) printed no progress row in
two minutes and was stopped.

Hold was the second failure. Before repair, 10,901 endpoints were under the
20 ps margin (TNS -223,104 ps at BC), and the worst were the write data of
``u_queue_0`` (-172.5 ps). Its launching flops were clocked at 228 ps at BC
and the macro at 432 ps. Each macro's branch is mostly M5 wire from the
trunk (55 to 155 um), whose delay does not shrink at BC as the cells' does,
so matching the macros at WC left them 200 ps late at BC. Hold repair had
not finished its first iteration after three minutes and was stopped.

============================  ===========  ===========================
figure                        placed (S4)  clock tree, run 4
============================  ===========  ===========================
register mean arrival, WC     ideal        480 ps
unit gate clock, WC           ideal        81 to 148 ps
setup WNS, WC                 +4.0 ps      -414.9 ps, -174.6 after
                                           setup repair
setup TNS, WC                 0            -18,801 ps, -733 after
failing setup endpoints       0            584, 15 after
hold WNS, BC                  -4.1 ps      -172.5 ps, before repair
hold endpoints under 20 ps    not counted  10,901
============================  ===========  ===========================

A scratch copy of run 4 without hold repair ran to the end of the script,
so that the tree's own figures and global routing could be read::

    insertion delay 453.4 ps at WC, 260.2 ps at BC
    setup WNS -171.4 ps, TNS -695.7 ps at WC
    hold WNS -168.0 ps at BC, -164.9 ps at WC
    clock pin slew at most 85.8 ps
    cell area 7634.0 um2

The tree has 1,204 BUFx12 buffers below 134 roots. Setup skew is 491 ps
(a flop at 528 ps against a unit gate at 71 ps) and hold skew -221 ps
(``u_queue_0`` at 423 ps against its flops at 213 ps). The clock-pin slew
is read at WC, and the 60 ps limit applies at a typical corner that the flow
does not load, so it is unchecked. The electrical report lists 9,161 slew
misses, all on the unbuffered ``scan_en`` net, which the placed database
had too. Global routing sees it as one net of 9,162 pins.

Global routing of that scratch database (``flow/slice/global_route.tcl``,
signal on M2 to M6, clock on M4 to M6, adjustments of 0.5 on M2, 0.4 on M3
and 0.2 above) took 2 min 57 s and four extra iterations, and ended with no
overflow::

    M2              361565        162778           45.02%             0 /  0 /  0
    M3              572130        239228           41.81%             0 /  0 /  0
    Total          2662982        704010           26.44%             0 /  0 /  0
    setup WNS -248.4 ps, TNS -14316.0 ps at WC
    hold WNS -123.6 ps at BC, -106.3 ps at WC

With global-route parasitics the worst 30 setup paths all end at clock gate
enables (unit and group gates), from ``rst_n`` and ``ord_valid``.

Not done: hold repair, the saved ``4_cts.odb`` and its hold-buffer count,
global routing of a repaired tree, and a congestion picture.

The next runs should clock the macros from the same depth as their flops
and remove the unit gates' reset path from the port budget. Three ways
are open: an ungated clock gate in front of each macro wrapper, so that
the tree builder balances the macros like any other gated branch; a
register on ``rst_n`` inside the slice, so that the unit gates' enables
start at a flop; and a shallower tree below the unit gates (larger sink
clusters), which shortens the 400 ps that each gate's enable loses.
