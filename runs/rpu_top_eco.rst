Top on the ECO slice: the tick size's repeaters and the reassembly (run TE1)
============================================================================

All eight slice instances take the ECO slice. Its outline, pins and
obstructions are the frozen slice's, so the top keeps its floorplan, cells and
wires in place. One thing changes at the top: the frozen slice leaves
``cfg_tick_size`` unread, and the ECO slice reads it.

Why the top changes
-------------------

The signed-off top (T15) drives each bit of ``cfg_tick_size`` from the
register block to the eight slices over one wire along the spine. The slices'
timing views give their input pins no slew limit, so neither the flow nor
sign-off held these wires to one, and with T15's extracted parasitics 69 of
the 192 slice pins see more than the library's 320 ps, up to 957.4 ps at
``u_slice_4/cfg_tick_size[0]``. The frozen slice does not read these pins. The
ECO slice does, and it was signed off with a ``BUFx4_ASAP7_75t_R`` driving each
input, so the top must deliver a slew within the limit.

What the stages do
------------------

``make eco-top-tick`` (``flow/top/eco_tick.tcl``) reads T15's final database
and its extracted parasitics. It sets the library's limit on the design, so
that the timer also takes it at the slice pins, and keeps every net from
repair except the 70 nets that drive a tick size pin, and keeps the cells on
those nets at their size. Repair (``repair_design`` with a 25% slew margin and
200 um of wire at most) then adds repeaters to those nets. The stage removes
the fill within 3 um of each new cell, places the new cells with every other
cell locked, and fails if a frozen cell moved. It fills again, routes the
changed nets globally and in detail among the kept wires, checks antennas and
the router's markers, and extracts. It writes its layout to
``build/eco/top/layout``.

``make reassemble-top-eco`` (``flow/top/reassemble.tcl``) times that layout
on the ECO slice's views in both modes. It compares the views' abstract with
the slice in the top's database shape by shape, and checks every path into a
tick size pin for setup and hold at both corners in the functional mode and
the slew at each pin that the slice reads. In the shift mode the timer finds
no path from the tick size registers' clock pins, and the slices take scan
data in that mode, so that mode's counts are reported and not judged. Only
when every check passes does the stage copy the layout's database, DEF,
netlist, parasitics and scan chain list to ``build/eco/top``. ``make
gds-top-eco`` writes the GDS with the ECO slice's GDS in each slice.

Run TE1
-------

Run TE1 built the ECO top on the views of the signed-off ECO slice (run E5)
with ``make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco``. The
views took 2 minutes, the tick size stage 25 minutes at 8 threads (detailed
routing 19 minutes, peak 10.0 GB, markers 713, 7, 3 and 0 after its passes),
the two timing sessions 3 minutes and the GDS 1 minute.

The stage lines are from ``reports/5_4_tick_size.summary.txt`` and
``reports/6_final.summary.txt``:

==============================================  =================  =================
figure                                          T15 (signed off)   TE1
==============================================  =================  =================
tick size pins over 320 ps, extracted           69 of 192          0 of 192
worst slew at a tick size pin                   957.4 ps           149.7 ps
cells added                                     -                  102 (93 BUFx16f,
                                                                   5 BUFx12f, 4 BUFx6f)
frozen cells resized, moved                     -                  0, 0
fill cells removed and placed again             -                  4,272, then 4,393
                                                                   filled in
nets routed again                               -                  149
router markers, antenna violations              -                  0, 0
setup WNS at WC, functional (flow's timing)     +66.6 ps           +66.6 ps
hold WNS at BC, at WC, functional               +9.5, +12.6 ps     +9.5, +12.5 ps
own cells, area                                 30,469,            30,571,
                                                5,110.5 um2        5,142.2 um2
SLVT share of own cells                         3.05%              3.0%
==============================================  =================  =================

The reassembly's checks on the ECO slice's views, functional mode:

======================================  ===============  ================
tick size paths                         WC               BC
======================================  ===============  ================
setup WNS (192 of 192 pins timed)       +347.3 ps        +695.2 ps
hold WNS (192 of 192 pins timed)        +247.2 ps        +101.5 ps
======================================  ===============  ================

The slice abstract has 2,934 shapes, and none differs from the slice in the
top's database. In the shift mode no tick size path is timed, and setup is
+4,515.2 ps at BC and hold +17.1 ps at BC, +34.6 ps at WC.

A first trial of the tick size stage on the views of run E4's slice gave the
same 102 repeaters and slews (4,268 fill cells removed); it was not kept.
