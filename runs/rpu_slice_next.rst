Slice: causes of the S8 misses, and a post-route ECO that was stopped
====================================================================

Run S8's misses were traced in its databases, and development runs D5 and E1
tried fixes for them. D5 ran the flow from synthesis to global routing with
every change below at once, at 3 threads. A copy of S8's clock-tree stage at
3 threads gave S8's figures exactly (4,846 hold cells, 54.0%), so D5 compares
directly with S8. Neither run was routed in detail or signed off, so their
figures are estimates. The changes are kept apart from the main line, in the
branch ``slice-next-run``, until a routed run confirms them.

Causes
------

Hold buffers. The 5,156 hold buffers of S8 add 1.92 points of utilization.
4,325 of them sit on scan links, from a flop's output to the next flop's scan
input. Their clock skew is small (median 0.8 ps at BC), but 5,878 of the
9,013 links join flops on two different gated clock nets, and the 5% early and
late derates on two branches below the trunk are not removed by clock
reconvergence pessimism removal. A link inside one gated net keeps about
15 ps of hold slack. About 480 buffers serve functional flop-to-flop paths,
290 input ports with a minimum delay of 0, and 35 macro inputs.

Clock slew. The 25 clock pins over 60 ps at TT hang on three leaf buffers
that the legalizer had pushed across the symbol table from their flops, or
that drove flops on both sides of it.

IR drop. Each 128x64 register file draws 5.43 mW in sign-off (Liberty power
and the specification's 1.0 mW) and is 8.36 um wide, so at the 5.4 um M5 pitch
only one strap of each net crosses it.

Unit gate enables. ``ord_valid`` reaches the ingress and event builder unit
gates, which sit on the trunk at 75 to 200 ps while the registers are clocked
at about 395 ps, and the port budget counts from the registers.

Run D5
------

=============================================  =====================  =====================
figure                                         S8                     D5
=============================================  =====================  =====================
hold cells after clock tree / global route     4,846 / 5,156          774 / 968
utilization after global route                 54.1%                  52.6%
clock slew at TT, register pins (estimate)     79.6 ps, 22 over 60    40.3 ps, none over
IR drop VDD / VSS (sign-off's script)          1.029% / 1.035%        0.68% / 0.63%
ingress / event gate enable after the tree     -24.4 / -13.7 ps       +47.4 / +28.6 ps
setup WNS after global route repair            -35.0 ps               +3.5 ps
hold WNS at BC after global route              +2.4 ps                -0.5 ps
SLVT share                                     8.32%                  11.25%
=============================================  =====================  =====================

The changes: scan order with a 20 um penalty for a step onto another clock
net (470 links cross, scan wire 32,540 um against 19,908); clock buffers and
gates in SLVT, which cut insertion at WC from 383 to 326 ps; leaf buffers more
than 15 um from their flops moved to the flops' centre; setup repair after
the tree with a 30 ps margin; M5 straps over the macros at 2.7 um; and
``ord_valid`` moved beside ``clk``, which changes the abstract.
``repair_clock_nets -max_wire_length 40`` also met the slew limit, but its 106
buffers widened the register spread from 94 to 144 ps, and sink clustering
settings changed nothing, since these leaves come from the H-tree.

Run E1: post-route ECO on S8
----------------------------

E1 ran a post-route ECO stage on S8's routed database: SLVT unit gates, port
buffers on 150 ports, five clock leaves split, slew, setup and hold repair,
legalization of the new cells only, and incremental routing of the 561
touched nets. Its estimate after the first round was setup -2.3 ps (the
ingress gate enable) and hold +5.5 ps at BC. Detailed routing of the touched
nets then took 78 and 84 minutes for its first two iterations (2,396 and 1,118
markers) at 23.6 GB, so the run was stopped in its third iteration, before a
database was written. Port buffers, leaf splits and the hold margin belong in
the clock-tree stage, which D5 confirms, leaving only flavour swaps after
routing.
