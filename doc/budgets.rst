Slice budgets
=============

The eight slices are one hardened block, so one set of port budgets, one
outline and one set of supply landings must serve every place where the block
stands. The figures come from the synthesis
of the full slice and from its placed database, and are marked *estimate*
where they rest on typical-only macro views or on planned figures.

Port budgets
------------

Every output of the slice is driven by a register, and every input reaches
its first register in the slice's S0 stage. A port path is therefore split
into two halves between registers. The slice owns the half from its pin to
its first register (inputs) or from its last register to its pin (outputs).
The top owns the half between the pin and the column stage register in the
spine. Budgets are written as input and output delays against ``core_clk``
and count from the mean clock arrival at the slice's registers, as the
sign-off rules require.

One set holds in all eight contexts, for these reasons:

- Each column has its own stage registers in the spine, centred on the
  column, and the column tap clocks them together with the two slices of the
  column. A slice's port paths therefore never leave its column.
- The north row is the south row mirrored about the spine, which keeps every
  pin's x position. The distance from a pin to the column stage is the same
  for the north and the south slice.
- The four columns are alike, and the ingress and the egress merge at the
  west and east ends sit behind the column stage registers, outside the
  slice's port paths.

The worst context is the slice pin farthest from its column stage. The 368
signal pins span about 135 um centred on the slice, so the farthest pin lies
about 68 um along the spine from the column centre, plus half of the 50 um
spine: about 95 um of wire, taken as 100 um below.

======================================  ==========  ==========
share of the 1,250 ps cycle (ps)        inputs      outputs
======================================  ==========  ==========
top: clock spread at its register       30          30
top: clock to output or setup           60          30
top: two buffers and 100 um on M5/M7    90          90
top: 5% derate on the above             10          10
top: margin                             510         550
delay set in the slice's SDC, max       700         750
slice: setup uncertainty                40          40
slice: its own half, available          510         460
======================================  ==========  ==========

The slice's inputs reach their first register through the bypasses of the
order and update FIFOs and the S0 choice, and the reset through its buffer
tree, so the slice uses most of its 510 ps. In the placed slice the order and
update inputs keep at least 13 ps. The slice registers ``rst_n`` at once,
so its buffer tree to every flop has a cycle of its own. Every output comes
from a register through at most five cells and keeps at least 195 ps. The minimum delays are 0 ps at both ends. An input may then
change at the mean clock arrival at the slice's registers, and the slice must
meet its 8 ps hold uncertainty behind that edge with its own input path. An
output changes no earlier than 8 ps after the mean arrival, which every
register's clock to output meets. The top keeps its spine registers within
30 ps of the slice's mean arrival, as the skew budget of the plan states.

In scan shift mode every clock runs at 10 ns. The budgets are then 5,000 ps
at every port, for both directions, and 0 ps minimum.

=====================================  =========  =========  =========  =========
ports                                  input      input      output     output
                                       max (ps)   min (ps)   max (ps)   min (ps)
=====================================  =========  =========  =========  =========
``ord_*``, ``bq_*``, ``evt_credit``    700        0
``cfg_tick_size``, ``rst_n``           700        0
``scan_in`` (functional mode)          700        0
``ord_credit``, ``evt_*``                                    750        0
``stat_*``, ``scan_out``                                     750        0
every port in shift mode               5,000      0          5,000      0
=====================================  =========  =========  =========  =========

Drivers and loads are those of the top's own ports: a ``BUFx4_ASAP7_75t_R``
drives every input, the clock included, and each output carries 10 fF. The
session that writes the slice's timing views sets ``SLICE_TIMING_VIEWS`` in its
environment, which leaves the clock port without a driver, because a view
would count that driver into every arc.

Outline
-------

The outline must hold the 11 macros and the routed standard cells at 53%
utilization, macros included. Its area follows from the synthesized area and
the growth that scan, taps, placement repair, the clock tree and hold buffers
add before routing.

=============================================================  ============
item                                                           area (um2)
=============================================================  ============
3 x ``fakeram_256x128``, 16.72 x 84.0 um                       4,213
8 x ``fakeregfile_128x64``, 8.36 x 33.6 um                     2,247
macros                                                         6,461
standard cells at synthesis, 50,853 cells                      6,402
``SDFHx1`` in place of ``DFFHQNx1`` for 9,034 flops            659
taps and end caps, 3,783 cells of 0.108 x 0.27 um              110
placement repair, measured                                     124
clock tree, 1.5% (*estimate*)                                  108
hold buffers, about 2,400 at flops and 1,300 at macro inputs   270
(*estimate*)
repair after the tree, 2% (*estimate*)                         144
routed total                                                   14,278
core needed at 53%                                             26,940
=============================================================  ============

The core is 182.736 by 149.04 um (27,235 um2), inside a die of 183.6 by
153.36 um. With the growth above the routed slice comes to 52.4%, and to
54.0% if the standard cells grow by 15% from the scan netlist, as they did on
other ASAP7 blocks of this size. The outline is derived again from the
measured growth once the clock tree and hold repair have run. The width is a multiple of 0.432 um, so
that the slice's edges lie on both the site grid and the M5 track grid. The
height holds 552 rows of 0.27 um and is a multiple of 2.16 um, so that the
macros sit on the M4 track grid. The die keeps 0.432 um beside the core at the
sides and 2.16 um above and below it, for the pins and the end caps.

Placement may reach 51% of the core, and reached 50.4%. The points up to 53%
are kept for the clock tree, the hold buffers and the repair after the tree.

The macro row along the outer edge holds two record banks and eight register
files (100.3 um of macros) with five channels of 16.5 um between them, each
with the hold bands of the macros that face it. The symbol table stands
against the pin edge, 31.2 um above that row.

Supply landings
---------------

The slice's grid has M1 and M2 rails, M5 straps at 5.4 um and M6 straps at
5.4 um, and ends on M6. The top's M9 straps cross the slice vertically, and
the top lands stacked vias (V6 to V8) where they cross the slice's M6 straps.
The slice's supply pins are exactly those landing areas, 1.6 um wide on each
M6 strap, so that the slice's own drop is computed from the feed that it
will have.

=========  ===============================================  ===========
net        landing columns, x from the slice's left edge    count
=========  ===============================================  ===========
VDD        2.5 + 9.68 k um, k = 0 to 18                     19
VSS        7.34 + 9.68 k um, k = 0 to 18                    19
=========  ===============================================  ===========

The slice pitch within a row is 183.6 + 10.0 = 193.6 um, which is exactly
20 landing pitches, so one uniform M9 grid at 9.68 um per net lands on every
slice. Mirroring the north row about the x axis keeps every x position, so
the same columns serve both rows. The channel of 10.0 um stays within the
12 um limit.
