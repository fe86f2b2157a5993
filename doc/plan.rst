Maladra-RPU plan
================

Maladra-RPU reprices orders for the 2,048 listings that one copy of the
subsystem owns. Orders enter from the session gateway on the west edge, go to
one of eight identical slices, and leave as order events to matching on the
east edge. Band and quote updates enter on the north edge and go to the slice
that owns the listing. A slice checks each order against the band and the
protected quote of its symbol. An order that would lock or cross, or that lies
beyond the band on its aggressive side, rests in the slice at the repriced
price and is re-tested whenever the band or quote of its symbol moves. An
AXI4-Lite register block on the south edge holds the enables, the tick size
and the counters. The process is ASAP7, and the clock is 800 MHz at SS,
0.63 V, 100 C.

The Maladra-RPU interface specifies what you see at the ports and registers,
and Slice design describes the slice's pipeline and tables.

Levels, clocks and modes
------------------------

The subsystem is built in two levels. The slice is hardened once and placed
eight times in the top.

=====================  ===================================================
item                   name
=====================  ===================================================
top level              ``rpu_top``
slice level            ``rpu_slice``, instances ``u_slice_0`` to
                       ``u_slice_7``, 0 to 3 in the south row and 4 to 7
                       in the north row, each row numbered west to east
core clock             ``core_clk`` on port ``clk``, period 1.25 ns
AXI clock              ``axi_clk`` on port ``axi_aclk``, period 2.5 ns
resets                 ``rst_n`` (core), ``axi_aresetn`` (AXI), active low
modes                  ``func``, and ``shift`` (scan shift, every clock
                       10 ns, ``scan_en`` high)
=====================  ===================================================

The chip's clock generator divides ``axi_aclk`` from the same source as
``clk``, so every rising edge of ``axi_aclk`` falls on a rising edge of
``clk`` at the pins, within a pin skew of 100 ps either way. Both clocks are
created with their rising edges at 0 and are timed together. There are no
clock groups and no synchronizers, because every transfer between the domains
is synchronous. Setup uncertainty is 40 ps, hold uncertainty 8 ps, and
on-chip variation 5% on cells and nets. Transfers between the domains carry the
pin skew on top, 140 ps for setup and 108 ps for hold, in both directions.

The pin skew is what a chip can hold once it balances the divided clock's
network against that of ``clk`` at one corner. The divider's clock-to-output
still moves by about 35 ps between the fast and slow corners (an RVT
``DFFHQNx1`` at light load, 34 to 69 ps), and 5% of variation on each of two
chip networks of 600 ps insertion delay adds 30 ps each, 95 ps in all. A
transfer has a ``clk`` period less 140 ps for setup, so setup would allow far
more. The limit is set by hold, which the flow meets with delay cells on the
transfers' paths.

Resets
------

Both resets are synchronous to their own clock, because no ASAP7 scan flop
has an asynchronous reset, and each is held low for at least four ``clk``
cycles. The port registers take ``rst_n`` at the pin, so that the ports refuse
transfers from the first edge of a reset. The spine logic takes it through one
register at the centre, and the column stages through one more register at
each column tap. The slices take it through one register in the top and one
inside the slice, so that they leave reset in the same cycle as their column
stages, and the slice's clock gate enables start at a register. What each reset does alone, and which ports
refuse transfers during it, is given in the Maladra-RPU interface, section
Resets.

Formats and rules
-----------------

The interface specification is the contract, and this plan does not repeat
it. You will find there the order, update and event words (section
Formats), the repricing rule and the first illegal price (Repricing rule),
the checks made at the top (Validation at the top), the order of the events
of one order (Events of one order), sweeps and MOVED (Band changes, releases
and MOVED), throughput and latency (Throughput, Latency), the ports of both
levels, the registers, the resets, and the outcome wherever two requests meet
on one resource (Where requests meet).

Top units
---------

=====================  ===================  ========================================
unit                   place                job
=====================  ===================  ========================================
``rpu_ingress``        west end of spine    port register and skid buffer, parser
                                            and validator, slice choice, order
                                            credits per slice, REJECTED events
``rpu_distribute``     along the spine      mid-die stage, column stages, one valid
                                            per slice, order credit returns
``rpu_bq_bcast``       spine centre         update register, listing decode, one
                                            half register per row half, column
                                            stages
``rpu_egress``         each column, east    two-way merge per column
                       end                  (``rpu_column_merge``), five-way merge
                                            of four columns and the rejects,
                                            sequence stamp, event credits, output
                                            register
``rpu_regs``           spine centre         AXI4-Lite slave (``rpu_axi_slave``) on
                                            ``axi_clk``, registers and counters in
                                            the core domain
``rpu_reset_tree``     centre, column taps  reset registers of the core domain
=====================  ===================  ========================================

Slice units
-----------

===================  =============================================================
unit                 job
===================  =============================================================
``slice_ingress``    order FIFO, update FIFO (16 entries), choice of the operation
                     at S0
``price_check``      symbol table, defaults, level, first illegal price, repricing
                     and release tests
``relink_engine``    link, queue and record tables, append and unlink, slot
                     choice, write forward, record write queue
``relocation_scan``  pending symbols, sweep of the link words, candidates and
                     announcements
``event_builder``    event FIFO, event places reserved at S0, credits to the top
===================  =============================================================

The pipeline, the forward of the last four writes and the record write queue
are described in Slice design, sections Pipeline and Tables.

Latency
-------

An order passes these registers from the west pins to the east pins.

=======  ==========================================================
cycle    register
=======  ==========================================================
1        west port register
2        parser and slice choice (issue register)
3        mid-die distribution stage
4        column stage
5        slice S0 (order FIFO bypassed when empty)
6        the SRAMs' own input registers
7        S1, every SRAM output registered
8        S2, forward, price check and decision
9        S3, writes, event into the slice's event FIFO
10       slice output register (event FIFO bypassed when empty)
11       column merge
12       east-end merge and sequence stamp
13       output register, event on ``evt_data``
=======  ==========================================================

This gives 13 cycles from an order taken at the pins to its event at the
pins, for every slice and every kind of order, against the limit of 15. No
stage may be added without taking one out.

Throughput
----------

The order rate that the subsystem sustains, the cost of an update and the
drain rate of releases and announcements are given in the Maladra-RPU
interface, section Throughput. A sweep of a full slice reads ``SCAN_LANES`` slots per cycle.
``SCAN_LANES`` is 2, because the two-lane slice synthesized to 50,853 cells
against 51,197 with four lanes, the nearer of the two to the planned 26,000.
A sweep therefore takes 256 cycles plus one cycle for each CANCEL or RELEASE
that needs the link tables, and that sweep bounds the rate of band changes
that the slice can follow.

Memories
--------

Each slice holds 11 macros, 88 in all. Their contents and addressing are
given in Slice design, section Tables.

======================  ===============  =========  ==========  ===========
macro                   size (um)        in slice   in all      power
======================  ===============  =========  ==========  ===========
``fakeram_256x128``     16.72 x 84.0     3          24          2.0 mW each
``fakeregfile_128x64``  8.36 x 33.6      8          64          1.0 mW each
======================  ===============  =========  ==========  ===========

The 256x128 macros are ``u_symtab``, ``u_record_0`` and ``u_record_1``, with
one port and no write mask. The 128x64 register files are ``u_link_0`` to
``u_link_3`` and ``u_queue_0`` to ``u_queue_3``, with one read port, one write
port and a bit mask. The register file's simulation model is the project's
own, because the kit's model has other ports. Macros sit only behind the
wrappers ``rpu_sram_256x128`` and ``rpu_rf_128x64``.

Both macros have typical timing views only. Timing derates them by 10% early
and late, and every figure that rests on them (slack at SRAM pins, power,
IR drop) is an estimate.

Floorplan
---------

The die is about 784 by 377 um. It was planned at about 670 by 330 um for
slices of 26,000 cells and grew with the synthesized slice, as derived under
Sizes and margins. The slices stand in two rows of four, the north row
mirrored about the x axis, so that the pin edge of every slice faces a
horizontal spine of 50 um between the rows. Channels between neighbouring
slices are 10 um. The top's cells are placed only in the spine, with the
ingress at the west end, the update broadcast, the register block and the
clock entry at the centre, a column stage at each column and the egress merge
at the east end. The top routes on M2 to M7, and only on M7 over a slice. M8
and M9 carry the power grid.

=========  ====================================  ======  ===============================
edge       ports                                 layer   place
=========  ====================================  ======  ===============================
west       ``ord_*``                             M4      within the spine
east       ``evt_*``                             M4      within the spine
north      ``bq_*``                              M7      120 um centred on the die
south      ``clk``, ``axi_aclk``                 M7      die centre, in the channel
                                                         between the middle slices
south      ``rst_n``, ``axi_*``, ``copy_id``,    M7      under the two middle slices
           ``scan_*``
=========  ====================================  ======  ===============================

In the slice, every signal pin is on the spine edge on M5, in data flow order
and clear of the M5 straps. The symbol table stands against the pin edge with
the price check beside it, and a spare-cell region and a region of lower
density are kept next to it for late fixes. The link and queue banks line the
outer edge in back-to-back pairs, and the record banks stand at the two
sides. Each macro faces its pins toward its logic and keeps a band of lower
density beside its pin edge for about five hold buffers on each input. The
slice routes on M2 to M6 and leaves M7 and above clear.

Clocking
--------

The ``clk`` trunk enters at the south centre, runs up the centre channel to
the spine and feeds a balanced tree to four column taps. Each tap drives the
clock pins of the column's two slices and the column's spine registers. The
branch to the spine registers is built with the slices' own insertion delay
added, so that the spine registers and the registers inside the slices are
clocked together and meet one skew budget, which flat timing confirms. The
``axi_aclk`` tree is balanced to the core tree at the register block, and the
transfers between the domains are padded for the 108 ps of hold that the pin
skew gives them.

Clock gating
------------

Clock gating has two levels. A unit gate near the root of each unit's subtree
is enabled one cycle ahead from the valid that feeds the unit, and gates for
groups of registers sit below it. Every gate's enable is forced on while its
domain's reset is asserted, so that the synchronous reset reaches every flop
below it. ``scan_en`` drives the test enable of every gate. All gates are
``rpu_clock_gate`` instances. A top-level input port feeds no unit gate, because
a unit gate is clocked near the root and the port's budget counts from the
registers' clock. The port registers of the ingress and the band broadcast
therefore have their own gates on the free-running clock, and the egress
registers ``evt_credit`` on that clock before its unit gate sees it.

Scan
----

Scan uses mux-D flops. A slice's chains are at most 450 flops long and the
top's at most 500, the limit. Each chain lies in one clock domain, and the
chains are stitched by location.
Every chain of every slice and of the top is brought to its own top-level
``scan_in`` and ``scan_out`` bit. ``scan_en`` is high for the whole shift. The
chain counts are derived under Sizes and margins.

The chains are not stitched yet. Until they are, the scan input of every scan
flop is tied to the flop's own QN, so that each QN already carries the load
of its chain.

Power grid
----------

=========  ==============================  ==========================================
level      layers                          notes
=========  ==============================  ==========================================
slice      M1 and M2 rails, M5 and M6      supply pins only on the M6 straps where the
           straps at 5.4 um                top lands, in columns at 9.68 um
top        M1, M2 and M5 in the spine,     M9 straps over every landing column, joined
           M8 straps along the spine,      to the slice's M6 straps by stacked vias
           M9 straps across the die
bumps      16 um pads at 50 um per rail    the model that the top's IR drop is
                                           computed from
=========  ==============================  ==========================================

The slice's supply pins are exactly the M6 straps on which the top lands, so
that the slice's own drop is computed from the feed that it will have. Of the
3% static drop allowed on each rail, the slice takes 1.0% and the top 2.0%,
because their drops add.

Power and threshold targets
---------------------------

SLVT cells are at most 28% of the cells of each level. Standard-cell power
with the links idle and no band change stays at or below 15% of the power
under the full workload. Both powers are measured at sign-off's power corner,
because leakage at SS is several times that at TT.

Sizes and margins
-----------------

Figures marked *estimate* rest on planned figures or on typical-only macro
views, and are replaced as the placed and routed databases give them.

Slice outline
~~~~~~~~~~~~~

The outline must hold the 11 macros and the routed standard cells at 53%
utilization, macros included. The routed area is taken as the placed
standard cells with their taps, plus the growth that the clock tree, the hold
buffers and the repair after the tree will add. The placed cells are the
50,853 cells of synthesis (6,402 um2 of standard cells), with 9,034 flops
swapped from ``DFFHQNx1`` to ``SDFHx1`` (659 um2) and the buffers and sizing
of placement repair.

===========================================================  ============
item                                                         area (um2)
===========================================================  ============
3 x ``fakeram_256x128``, 16.72 x 84.0 um                     4,213
8 x ``fakeregfile_128x64``, 8.36 x 33.6 um                   2,247
macros                                                       6,461
placed, 49,392 cells with 2,778 buffers and 127 clock gates  7,259
taps and end caps, 3,783 cells of 0.108 x 0.27 um            110
growth after placement (*estimate*)                          522
routed total                                                 14,352
core needed at 53%                                           27,079
core chosen, 182.736 x 149.04 um                             27,235
===========================================================  ============

The growth after placement is estimated item by item in Slice budgets,
section Outline, which also gives the alignment of the outline to the site
and track grids. The chosen core is 0.6% above the figure needed and sits in
a slice of 183.6 by 153.36 um. At 53% it leaves 7,974 um2 for routed
standard cells and taps, 1.08 times the placed cells with their taps. With
the growth above, the routed slice comes to 52.7%. Placement may reach 51%
of the core, and reached 50.4%, macros included and taps not counted. The
points up to 53% are kept for the clock tree, the hold buffers and the repair
after the tree. The planned 26,000 cells would have fitted 155.52 by
125.28 um, but the synthesized slice has about twice as many cells.

The pin edge holds 368 signal pins at a pitch of 0.336 um, 44 of them for
the 22 scan chains in and out. With the M5 strap columns skipped, they take
about 135 um of the 183.6 um edge.

Die and spine
~~~~~~~~~~~~~

The landing columns of the top's M9 straps repeat every 9.68 um for each
net, 19 of them on each slice. The slice pitch is made a whole number of
landing pitches, so that one M9 grid lands on every slice. Twenty pitches
(193.6 um) give a channel of 193.6 - 183.6 = 10.0 um, within the limit of
12 um.

=======================  ==========================================  ==========
dimension                sum                                         um
=======================  ==========================================  ==========
width of the rows        4 x 183.6 + 3 x 10.0                        764.4
die width                rows + 2 x 10.0 at the west and east edges  784.4
height of the rows       2 x 153.36 + 50 (spine)                     356.72
die height               rows + 2 x 10.0 at the north and south      376.72
=======================  ==========================================  ==========

The 10 um at each edge keeps the slices clear of the pins and of the grid's
edge straps. The die is 2.08 to 1. The spine is set by its wiring. Its
busiest cross-section, between columns 2 and 3, carries about 670 horizontal
wires. They are made up of these buses:

- the event buses of columns 0 to 2, 113 wires each (the 111-bit slice event
  word, its valid and its credit)
- the reject bus to the east end, 109 wires
- the 107-bit order bus of column 3, with its valids and credits
- the 62-bit update bus of column 3, with its valids
- the tick size, and the status and reset wires of column 3.

The 46 um of spine rows between the slices' pin clearances give about 960
tracks on M4 (48 nm pitch) and 720 on M6 (64 nm pitch), so the buses fill
about 40% of them (*estimate*). The top's own cells, 26,175 with 4,459 um2
after placement, fill about 12% of the 35,800 um2 of spine rows.

Credit loops and FIFO depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit loop is counted from the edge at which a credit is spent to the edge
at which the same credit can be spent again. The order credits are the loop
plus two, which leaves two cycles of margin on the longest loop of the
subsystem. The slice and column event buffers are sized to their loop, and the
reject buffer to its loop plus the skew between the two event paths.

The order credit loop runs through these registers: the issue register
spends a credit (edge 0), the mid-die stage (1), the column stage (2), the
slice's S0 and its ``ord_credit`` register (3), the credit return register at
mid-die (4), and the ingress counter (5). The credit can be spent again at
edge 6.

===================================  =======  ===========  ============
loop                                 cycles   depth        set in RTL
                                              needed
===================================  =======  ===========  ============
order credits, ingress to slice      6        8            8
slice event credits, slice to        3        3            3
column merge
column credits, column to east end   3        3            3
reject credits, ingress to east end  5        13           13
event places, S0 to output register  5        5            8
===================================  =======  ===========  ============

The order FIFO of each slice has as many entries as the top holds order
credits for it (``ORDER_FIFO_DEPTH``). The event FIFO entries beyond the place
loop let a slice keep taking orders for a few cycles while credits are
withheld. Once its places are taken, S0 takes only updates and sweeps, so S1
to S3 never stall. Each column merge grants its buffer depth to its two slices
by ``evt_credit`` pulses after reset.

A REJECTED event made at the top reaches the east-end merge 5 cycles after
its order is taken, and a slice's event 13 cycles after. After a run of orders
for the slices, a run of rejected orders therefore brings the merge two events
in each of up to 8 cycles, the older slice event and the newer REJECTED one,
while the merge sends one. Because the ingress takes at most one order per
cycle, the events that arrive at the merge over any window exceed the window's
cycles by at most this skew of 13 - 5 = 8, so at most 8 events wait at the east
end. Each REJECTED event that waits keeps its credit out of the ingress for one
more cycle, so the reject credits are the loop of 5 plus 8, and the buffer
holds every credit. The round robin serves a column and the reject input in
turn, so part of the wait falls on the column side, where the spare event
places of each slice and the spare order credits take it. The bench's ``mixes``
run, with every valid order in one slice and in runs of 8 valid and 8
rejected orders, holds one order per cycle with these depths. At the east port, the subsystem's part
of the loop with matching is 5 cycles (output register, credit input register
and counter), and matching must grant that many credits plus one for each
cycle of its own response to receive one event per cycle.

Skew
~~~~

Port budgets at both levels count from the mean clock arrival at the
registers, so any spread of the arrivals is taken from the budgets. The plan
allows 30 ps of spread about the mean in each level's tree, at the registers
on port paths, so that a path across a slice boundary loses at most 60 ps,
less than 5% of the period. The top keeps the spine registers of each column
within 30 ps of the mean arrival of its slices' registers. The top's tap
branches are tuned to the slice's measured insertion delay, expected near 300
ps with an M5 clock tree (*estimate*, to be replaced by the slice's tree
report).

IR drop
~~~~~~~

At 0.63 V, 3% of the supply is 18.9 mV per rail. The slice takes 6.3 mV
(1.0%) and the top 12.6 mV (2.0%). The macros draw 14 mW in each slice (three
256x128 at 2.0 mW and eight 128x64 at 1.0 mW), 112 mW in all, which is about
22 mA per slice before the standard cells (*estimate*, typical-only macro
figures).

Scan chains
~~~~~~~~~~~

The package constants ``SLICE_CHAINS`` and ``TOP_CHAINS`` fix the chain
counts, and the top has ``N = 8 x SLICE_CHAINS + TOP_CHAINS`` scan inputs and
as many scan outputs.

=======  ======  ======  ==================
level    flops   chains  flops in a chain
=======  ======  ======  ==================
slice    9,034   22      up to 411
top      8,143   18      up to 475
=======  ======  ======  ==================

The flop counts are those of the synthesized netlists. The top has
N = 8 x 22 + 18 = 194 scan inputs and as many outputs. The chains of slice
``k`` take bits ``22 k`` to ``22 k + 21``, and the top's own chains take bits
176 to 193. The counts keep every slice chain within 450 flops while the slice
has at most 9,900 flops. The top's 18 chains keep within the limit of 500 while
the top has at most 9,000 flops. The 13-deep reject buffer took the top from
7,277 to 8,143 flops, past the 8,100 that 18 chains of 450 allow, and the top's
chains were lengthened rather than given a 19th pair of scan ports.
