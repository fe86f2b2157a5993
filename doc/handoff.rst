Maladra-RPU hand-off
====================

Maladra-RPU is delivered to chip integration as one hardened block,
``rpu_top``, in ASAP7 at 800 MHz. The block holds eight instances of the
hardened slice ``rpu_slice`` and the top's own logic in a spine between them,
and it owns 2,048 listings. You place four copies on the chip. This guide
gives what you need to place, connect, time, power and test the block, the
files that ``make handoff`` writes for it, and the measured results with the
runs they come from.

The views and figures in this guide are those of runs S11, T19, E6 and TE2,
built from the mended RTL. Commit 600278e mends three faults at the block's
ports (see the Maladra-RPU interface, sections Throughput and Registers) and
times the transfers between ``clk`` and ``axi_aclk`` with the pin skew given
under Clocks, resets and modes.

The slice is signed off in run S11, with SIGNOFF PASS on 28 checks. The
block's run T19 passes 28 checks of sign-off and leaves one open, the LVS
well item, which the sign-off command reports wrongly. Its verdict is
therefore SIGNOFF OPEN, and the block is not signed off. ``signoff/pending``
lists that item with a ``tool:`` reason. The one-tick-inside ECO variant
stands the same way. Its slice is signed off in run E6, with SIGNOFF PASS on
29 checks and the frozen check against S11 among them. Its block, run TE2,
passes 29 checks, the frozen check against T19 among them, and is SIGNOFF
OPEN on the same item alone, which ``signoff/pending`` also lists with a
``tool:`` reason. The views are written from the best routed databases, and
every open item is listed below under Pending items. Figures that rest on
the typical-only SRAM views (slack at SRAM pins, power and IR drop) are
estimates. What is seen at the ports and registers is specified in the
Maladra-RPU interface, and the plan derives the sizes used here in its
section Sizes and margins.

Runs and commits
----------------

Every figure below names its run. A run is built by the flow of the commit
given here. Runs S8 to TE1 are built on the RTL frozen at commit f5cd243,
before the mends, and are kept here as history. S11 and E6 are built on the
RTL of commit 600278e (E6 with the ECO patch), and T18, T19 and TE2 on the
RTL of commit f32e9b5.

=======  =========  ========================================================
run      commit     what it is
=======  =========  ========================================================
S8       3b1ad55    slice built again from synthesis to GDS, full sign-off
S9       ffc54c2    slice with the fixes for S8's misses, full sign-off run
                    that was not recorded
T8       a85d716    top on the slice's global-route abstract, full sign-off
T9       ed7a733    top on the routed slice's abstract (S8), repair stage
                    after routing, full sign-off
T10      37912e0    trial top on S9's abstract, figures at global routing
S10      e1a9cd2    slice with the fixes for S9's misses, built by the flow
                    of ebb9966, final stage and GDS made again at e1a9cd2,
                    full sign-off with the configuration of 6be05a9
T11      e1a9cd2    top on S10's abstract, built by ``make gds-top``, full
                    sign-off
T15      efc6c11    top on the views written from S10's final database
                    after its nets were renamed, built by ``make gds-top``,
                    full sign-off
E5       1730d55    one-tick-inside ECO of S10's final database in three
                    saved stages (``make eco-slice``), full sign-off
TE1      12522e7    top on E5's views: T15's layout with repeaters on the
                    tick size's wires (``make eco-top-tick``), full sign-off
S11      600278e    slice on the mended RTL, built by ``make gds-slice``,
                    full sign-off with the bench and top RTL of f32e9b5
E6       600278e    one-tick-inside ECO of S11's final database in three
                    saved stages (``make eco-slice``), full sign-off at
                    f32e9b5, frozen against S11
T18      f32e9b5    top on S11's views, built by ``make gds-top`` to
                    detailed routing, stopped in the repair stage after
                    routing
T19      caf9406    T18's layout taken on from its routed database, with
                    the repair stage after routing in three passes, final
                    stage and GDS, full sign-off
TE2      caf9406    top on E6's views: T19's layout with repeaters on the
                    tick size's wires (``make eco-top-views eco-top-tick
                    reassemble-top-eco gds-top-eco``), full sign-off
=======  =========  ========================================================

S11 and T19 are the runs of the frozen design that stand, and E6 and TE2
those of the ECO variant. T19 keeps every stage of T18 up to detailed
routing, so figures of those stages are T18's.

The block
---------

Orders enter on the west edge, band and quote updates on the north edge, and
order events leave on the east edge. The AXI4-Lite register block, the clocks
and the test ports are on the south edge. In the spine the ingress parses and
checks each order and sends it to its slice, the broadcast sends each update
to its slice, and the egress merges the slices' events, stamps their sequence
number and sends them out. A slice checks each order against the band and the
protected quote of its symbol and rests a locking, crossing or out-of-band
order at the repriced price.

=====================  =======================================================
item                   value
=====================  =======================================================
outline                784.4 x 376.72 um (T19)
slice outline          183.6 x 153.36 um, eight instances (S11)
SRAM macros            88, 11 in each slice
standard cells         53,907 placed in a routed slice (S11), 34,753 of
                       the top's own (T19)
hold cells             1,934 in a slice (S11), and 3,410 of the top's own
                       (T19), of which 1,962 were added with the clock
                       tree and 781 at global routing (both in T18), and
                       the rest in the three passes after routing
order to event         13 cycles for every slice and kind of order, and 5
                       for a REJECTED event made at the top (bench run
                       ``latency`` in S11's and T19's sign-off)
supply                 ``VDD`` and ``VSS``, 0.63 V at the slow corner
=====================  =======================================================

Ports
-----

Ports of rpu_top
~~~~~~~~~~~~~~~~

Budgets are given in ns and count from the mean clock arrival at the block's
port registers. Every minimum delay is 0.

=====================================  =====  =====  ======  ======  ============  ===========
ports                                  dir    width  edge    layer   clock         budget (ns)
=====================================  =====  =====  ======  ======  ============  ===========
``ord_valid``, ``ord_data``            in     1+128  west    M4      ``clk``       0.56
``ord_ready``                          out    1      west    M4      ``clk``       0.56
``bq_valid``, ``bq_data``              in     1+64   north   M7      ``clk``       0.625
``evt_valid``, ``evt_data``            out    1+128  east    M4      ``clk``       0.50
``evt_credit``                         in     1      east    M4      ``clk``       0.50
``axi_*`` and ``axi_aresetn``          both   99     south   M7      ``axi_aclk``  1.25
``clk``, ``axi_aclk``                  in     1, 1   south   M7      clocks
``rst_n``, ``copy_id``                 in     1, 2   south   M7      ``clk``       0.625
``scan_en``, ``scan_in``               in     1+194  south   M7      ``clk``       0.625
``scan_out``                           out    194    south   M7      ``clk``       0.625
=====================================  =====  =====  ======  ======  ============  ===========

The west and east ports sit within the spine at mid-height, the north ports
within 120 um centred on the edge, the clock pins at the centre of the south
edge in the channel between the middle slices, and the other south ports
under the two middle slices of the south row. The AXI ports are the
AXI4-Lite channels of 32-bit data with 8-bit byte addresses, as the
Maladra-RPU interface lists them.

The timing views assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output.

Ports of rpu_slice
~~~~~~~~~~~~~~~~~~

You need the slice's ports only when you use its views on their own, for
example to time the block flat. Every signal pin is on M5 on the slice's pin
edge, which faces the spine, at a pitch of 0.336 um in data flow order.

======================  =====  ======  ================================================
port                    dir    width   use
======================  =====  ======  ================================================
``clk``, ``rst_n``      in     1, 1    core clock, and the reset one stage after the
                                       top's pin
``ord_valid``,          in     1+107   order to the slice, on a credit that the top
``ord_data``                           holds
``ord_credit``          out    1       one order has left the slice's order FIFO
``bq_valid``,           in     1+62    update to the slice
``bq_data``
``evt_valid``,          out    1+111   event of the slice
``evt_data``
``evt_credit``          in     1       one credit from the column stage
``cfg_tick_size``       in     24      TICK_SIZE, read by the one-tick-inside rule only
``stat_resting``,       out    10+1+1  slots held, pending work, dropped update
``stat_busy``,
``stat_update_drop``
``scan_en``,            in     1+22    scan shift enable and chain inputs
``scan_in``
``scan_out``            out    22      chain outputs
======================  =====  ======  ================================================

Clocks, resets and modes
------------------------

=============  ============  ==========  =================================================
clock          port          period      source
=============  ============  ==========  =================================================
``core_clk``   ``clk``       1.25 ns     the chip's clock generator
``axi_clk``    ``axi_aclk``  2.5 ns      ``clk``'s source divided by two, each rising
                                         edge within 100 ps of a rising edge of
                                         ``clk`` at the pins
=============  ============  ==========  =================================================

The block times the two clocks together and has no synchronizer between them,
so you must derive ``axi_aclk`` from the source of ``clk``. Setup uncertainty
is 40 ps, hold uncertainty 8 ps, and on-chip variation 5% on cells and nets.
The chip must hold the skew between the two clocks at the pins to 100 ps
either way at every corner. The block's constraints time the transfers
between the domains with that skew added to the margins (140 ps for setup,
108 ps for hold), in both directions and in both modes. T19 and TE2 are
timed with them, and the constraints that their sign-off runs read hold these
margins in both modes at every corner. The slice has the one clock
``core_clk``, so S11 and E6 have no such transfer. The hand-off Liberty model
keeps port arcs only, so these transfers are checked only in the block's own
timing.
The SRAM macros are derated by a further 10%. In the final stage of T19 the
spine registers are clocked -4.4 to 61.0 ps after the slices' registers of
their column at WC, the latest in column 2. At the register block the
``axi_clk`` registers are clocked 1.7 ps before the ``core_clk`` registers
at WC and 20.6 ps before them at BC.

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``axi_aresetn`` to ``axi_aclk``. Hold each low for at least four ``clk``
cycles. You can reset either domain alone. A core reset loses every resting
order without an event and clears the event credits, so reset matching's
receive buffer with ``rst_n`` and treat the core reset as the loss of the
copy's state. Tie ``copy_id`` to the copy's number, 0 to 3, and keep it
steady while the block is out of reset.

The block has two modes:

=======  ============  ====================================================
mode     ``scan_en``   clocks
=======  ============  ====================================================
func     0             ``clk`` at 1.25 ns, ``axi_aclk`` at 2.5 ns
shift    1             both at 10 ns (100 MHz), rising edges aligned
=======  ============  ====================================================

Constraints and port budgets
----------------------------

The constraints are written by level and mode (``constraints/rpu_top.func.sdc``,
``rpu_top.shift.sdc``, ``rpu_slice.func.sdc`` and ``rpu_slice.shift.sdc``).
The top's port budgets count from the mean clock arrival at its registers,
which the SDC finds with ``at_mean_arrival`` from the sign-off command's SDC
helper. If you do not have that helper, read the effective SDCs of the
hand-off, which sign-off wrote with each reference register resolved, one for
each mode and corner.

In the functional mode ``scan_in`` has no hold check and a bound of 2.5 ns
without clock latency, and ``scan_out`` a bound of 2.5 ns. With ``scan_en``
at 0 no scan input reaches a register, which the equivalence check of each
level proves. In shift mode every port has 5.0 ns in and out.

The slice has one set of port budgets that holds in all eight placed
contexts, as the slice budgets document derives. Each budget counts from the
mean clock arrival at the slice's registers.

====================================  =========  =========  =========  =========
slice ports                           input      input      output     output
                                      max (ps)   min (ps)   max (ps)   min (ps)
====================================  =========  =========  =========  =========
``ord_*``, ``bq_*``,                  700        0
``evt_credit``, ``cfg_tick_size``,
``rst_n``, ``scan_in``
``ord_credit``, ``evt_*``,                                  750        0
``stat_*``, ``scan_out``
every port in shift mode              5,000      0          5,000      0
====================================  =========  =========  =========  =========

Floorplan
---------

The slices stand in two rows of four, ``u_slice_0`` to ``u_slice_3`` in the
south row and ``u_slice_4`` to ``u_slice_7`` in the north row, each row
numbered west to east. The north row is the south row mirrored about the x
axis, so the pin edge of every slice faces the 50 um spine between the rows.
The slice pitch in a row is 193.6 um, which leaves channels of 10.0 um
between neighbours (9.98 to 10.03 um between the slice instances placed in
T19's final DEF), and 10 um stays free at each edge of the block. The top's
cells are placed in the spine alone, with the ingress at the west end, the
update broadcast, the register block and the clock entry at the centre, a
column stage at each column and the egress merge at the east end.

In each slice the symbol table stands against the pin edge with the price
check beside it. The outer edge holds a row of two record banks and eight
register files, the link and queue banks in back-to-back pairs, with five
channels of 16.5 um between them. The record banks stand at the two sides.

==========  ==================================================================
layers      use
==========  ==================================================================
M1 to M6    the slices, which route signals on M2 to M6 and leave M7 and above
            clear
M2 to M7    the top's signals, on M7 alone over a slice
M8, M9      the power grid
==========  ==================================================================

No chip wiring may cross the block below the bump layer.

Power grid and bumps
--------------------

The slice's grid has M1 and M2 rails and M5 and M6 straps at 5.4 um, with a
second pair of M5 straps over each register file (from S9 on). Its supply
pins are exactly the areas where the top lands on its M6 straps, 1.6 um wide, in
columns at 9.68 um for each net (``VDD`` at 2.5 + 9.68 k um and ``VSS`` at
7.34 + 9.68 k um from the slice's left edge, k = 0 to 18). The top has M1,
M2 and M5 in the spine, M8 straps along the spine and M9 straps across the
whole die over every landing column, joined to the slices' M6 by stacked vias.
The block's supply pins are on M9.

The block's IR drop is computed with the chip's bumps modelled as 16 um pads
at a pitch of 50 um for each rail, landing on the M9 straps
(``make bumps-top`` writes the points from the grid). You must feed the block
at least that densely. Of the 3% static drop allowed on each rail, the slice
takes 1.0% and the top's grid 2.0%, because their drops add. Drop outside the
bumps is not part of this budget. The 88 macros are taken at 2.0 mW for each
``fakeram_256x128`` and 1.0 mW for each ``fakeregfile_128x64``.

Scan
----

Scan uses mux-D flops, and each chain lies in one clock domain. Every chain
has its own ``scan_in`` and ``scan_out`` bit. The chains of slice ``k`` take
bits ``22 k`` to ``22 k + 21``, and the top's own chains take bits 176 to 193.

=========  ======  =====================================  ================
level      chains  flops in a chain                       run
=========  ======  =====================================  ================
slice      22      410 or 411, 9,035 flops                S11
ECO slice  22      410 to 450, 9,107 flops                E6
top        194     the slices' 176, and 18 of the top's   T19 with S11
                   own: 17 ``core_clk`` chains of 474 or
                   475 and one ``axi_clk`` chain of 83,
                   8,144 flops of the top's own and
                   80,424 in all
=========  ======  =====================================  ================

Hold ``scan_en`` high for the whole shift, which also opens every clock gate,
and shift both clocks at 10 ns with their rising edges aligned. Some chains
deliver at ``scan_out`` the complement of what you shift in, and the chain
list marks each of them as inverted. ``make scan-shift`` shifts a
pseudo-random pattern through every chain of both final netlists and checks
it at the far end. It passes on S11 (22 chains and 9,035 flops in 114 s), on
E6 (22 chains and 9,107 flops in 132 s), on T19 with S11 (194 chains and
80,424 flops in 1,287 s) and on TE2 with E6 (194 chains and 81,000 flops in
1,321 s).

Hand-off files
--------------

``make handoff`` writes the views of each level and variant into
``build/handoff/``, one folder each (``rpu_slice``, ``rpu_top``, and
``rpu_slice_eco`` and ``rpu_top_eco`` for the one-tick-inside ECO). The views
are written from the final databases and from each level's sign-off run, and
none of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout, which for the top holds the slices' layout
   * - ``rpu_slice.lef``
     - the slice's abstract, written by ``make abstract-slice``, with M7 and
       above clear and the pins cut out of the obstructions
   * - ``rpu_top.lef``
     - the block's abstract, written by OpenROAD's ``write_abstract_lef``
       from the final database, with every occupied layer obstructed whole.
       Its pins lie inside those obstructions, and they are not cut out as
       the slice's are, so your router may need them cut out
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views, one session for each corner, from the functional
       constraints with extracted parasitics. The slice's come from
       ``make abstract-slice``, and the top's are written with the slice's
       view of the same corner
   * - ``LEVEL.v``
     - the final netlist, as sign-off wrote it
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - sign-off's parasitics. You read the slice's once for each instance
       (``read_spef -path u_slice_N``)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode
   * - ``LEVEL.MODE.CORNER.effective.sdc``
     - the constraints as sign-off read them, with each reference register
       resolved
   * - ``LEVEL.scan_chains.tsv``
     - chain, clock domain, flops, ``scan_in`` and ``scan_out`` port, first
       and last flop, and whether ``scan_out`` is inverted
   * - ``LEVEL.scan_order.tsv``
     - every flop of every chain by its position from ``scan_in``. A chain of
       the top that runs through a slice names its flops ``u_slice_N/FLOP``
   * - ``LEVEL.power.tsv``
     - sign-off's verdict, power on the workload by group, and the static IR
       drop of each rail
   * - ``MANIFEST.tsv``
     - file, size and SHA-256 of every file above

The three SPEF files of a level hold one extraction, since the kit gives one
set of wire parasitics.

The target starts no flow stage. It fails with a ``FAIL`` line, and writes
no folder for that level, when any of these holds:

- an input is missing (a final database or GDS, the flow's chain report, or
  a file of the sign-off run)
- sign-off's record gives another hash for the database, the GDS or a mode's
  SDC than the files handed off, so sign-off ran on another layout
- the top's sign-off read other slice views or another slice GDS than the
  slice's hand-off holds
- the chains traced in the final database differ from the flow's chain
  report in length, first or last flop, or inversion

A level is written to ``NAME.incomplete`` and renamed once its manifest is
written, and the logs stay in ``build/handoff/logs/``. The top is handed off
only with a complete slice hand-off of the same variant, which it checks
against the slice's manifest. You can give other inputs with
``HANDOFF_<NAME>_BUILD`` and ``HANDOFF_<NAME>_SIGNOFF`` (for example
``HANDOFF_RPU_SLICE_BUILD``), and another folder with ``HANDOFF_DIR``.

The ECO variant is handed off from the ECO slice of run E6 and the top of
run TE2 that carries it, each with its own sign-off run
(``build/signoff/rpu_slice_eco`` and ``build/signoff/rpu_top_eco``). Its
views are written in the same way, and the ECO slice's chain list comes from
``make eco-chains``, which traces the chains of the ECO's final database. To
hand off the frozen design alone, give ``HANDOFF_VARIANTS=base``.

Timing
------

Sign-off times each level with extracted parasitics, propagated clocks, 5%
OCV and 40 ps setup uncertainty. The slice is timed against its port budgets
and the top with the slices as their timing views. Slack is in ps.

=======  =======  ===============  ==============  ===============  ==============
mode     corner   slice setup      slice hold      top setup        top hold
                  (S11)            (S11)           (T19)            (T19)
=======  =======  ===============  ==============  ===============  ==============
func     SS       +29.9            +19.5           +25.4            +19.5
func     TT       +164.9           +12.7           +122.3           +15.9
func     FF       +233.0           +6.4            +172.6           +10.2
shift    SS       +4,479.9         +19.5           +4,257.8         +19.5
shift    TT       +4,614.9         +12.7           +4,391.4         +15.9
shift    FF       +4,683.0         +6.4            +4,466.0         +10.2
=======  =======  ===============  ==============  ===============  ==============

Both levels meet every mode and corner. The slice's worst setup path at SS
and TT runs from ``ord_valid`` into the ingress register
``u_ingress.u_s0_data``, and its worst hold path from ``scan_in[14]`` into
the scan input of ``u_price_check.u_w1`` (S11). The top's worst setup path
in the functional mode runs at every corner from ``rst_n`` into the enable of
the AXI slave's read data gate (``u_regs.u_axi_slave.u_read_data_gate``),
which is a transfer into the ``axi_clk`` domain with the 140 ps margin. In
the shift mode it runs from ``scan_in[97]`` into ``u_slice_4``. The top's
worst hold path at SS and TT, in both modes, runs from
``u_distribute.reject_data[81]`` into the scan input of a column merge
buffer in the egress, and at FF from ``u_ingress.issue_data[19]`` into
``u_distribute.reject_data[19]`` (T19). The functional constraints hold
``scan_en`` at 0 and drop hold from ``scan_in``, so at global routing the
flow lifts both for a second slew repair and for hold repair, and the shift
mode is repaired too.

``make flat-timing`` times the top with its eight slices as one design, from
sign-off's netlists and parasitics of both levels, with the port references
of sign-off's record of the top's constraints. On T19 with S11 it passes in
every mode and corner:

=======  =======  ============  ============  ========
mode     corner   setup (ps)    hold (ps)     result
=======  =======  ============  ============  ========
func     slow     +25.4         +16.0         pass
func     fast     +172.6        +6.5          pass
shift    slow     +4,005.5      +16.0         pass
shift    fast     +4,304.3      +6.5          pass
=======  =======  ============  ============  ========

The worst setup path is the top's own, ``rst_n`` into the AXI slave's read
data gate (+25.4 ps, as in T19's sign-off). The worst hold path at SS, in
both modes, runs out of ``u_slice_2``'s event output into the egress buffer
of its column, and at FF it lies inside ``u_slice_1``, from the slice's reset
register into ``u_price_check.u_band_valid``. In the shift mode the worst
setup path is ``scan_in[97]`` into ``u_slice_4``. The transfers between the
clock domains, timed with the pin skew, keep +25.4 ps of setup into
``axi_clk`` and +29.9 ps into ``core_clk`` at SS, and +11.5 ps and +13.3 ps
of hold at FF.

The slack at the boundary of every slice instance is positive in both
directions, in both modes and at both corners, so the one set of slice
budgets holds in all eight placed contexts. This is the worst of the eight
instances, and ``make flat-timing`` lists each instance in
``build/checks/flat_timing.txt``:

==============  =======  ==========  ==========  ==========  ==========
boundary        mode     setup slow  setup fast  hold slow   hold fast
                         (ps)        (ps)        (ps)        (ps)
==============  =======  ==========  ==========  ==========  ==========
into a slice    func     +223.5      +709.6      +152.5      +50.0
into a slice    shift    +4,005.5    +4,304.3    +79.9       +34.6
out of a slice  func     +74.1       +530.2      +16.0       +15.5
out of a slice  shift    +4,347.0    +4,584.3    +16.0       +15.5
==============  =======  ==========  ==========  ==========  ==========

The one-tick-inside ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO variant keeps the slice's outline, pins and pin order, so you place
it as the frozen slice. E6's sign-off finds no change to S11's pins, pin
order or outline, and ``scripts/abstract_pins.py`` gives the same figures
for the LEF of both slices: an outline of 183.600 x 153.360 um, 368 signal
and 2 supply pins in 1,404 shapes, and this SHA-256 of the pin shapes::

  596b941cac686f9c158e2843b22b183a3e876624a5630c96e781627b97d20332

The ECO slice reads ``cfg_tick_size``, and the top drives that input through
72 repeaters that the frozen top lacks, so the ECO slice sees at most
145.4 ps of slew there. T19's wires gave up to 583.5 ps, with 11 of the 192
slice pins over 320 ps (TE2's tick size stage). Sign-off gives:

=======  =======  ===============  ==============  ===============  ==============
mode     corner   slice setup      slice hold      top setup        top hold
                  (E6)             (E6)            (TE2)            (TE2)
=======  =======  ===============  ==============  ===============  ==============
func     SS       +20.0            +18.0           +25.4            +19.5
func     TT       +167.5           +10.6           +122.3           +15.9
func     FF       +233.8           +5.9            +172.6           +10.2
shift    SS       +4,482.3         +18.0           +4,249.1         +19.5
shift    TT       +4,617.5         +10.6           +4,382.4         +15.9
shift    FF       +4,683.8         +5.9            +4,456.6         +10.2
=======  =======  ===============  ==============  ===============  ==============

TE2's worst paths are T19's in every mode and corner. The ECO slice's worst
setup path at SS runs through the new logic, from ``u_pipeline.u_s2_data``
into ``u_price_check.s3_sell_level_change`` (+20.0 ps in E6's sign-off), and
its worst hold path from ``scan_in[20]`` into the scan input of the event
FIFO (+18.0 ps).

``make flat-timing-eco`` on TE2 with E6 passes in every mode and corner:

=======  =======  ============  ============  ========
mode     corner   setup (ps)    hold (ps)     result
=======  =======  ============  ============  ========
func     slow     +20.1         +16.8         pass
func     fast     +172.6        +6.1          pass
shift    slow     +3,987.0      +16.8         pass
shift    fast     +4,289.4      +6.1          pass
=======  =======  ============  ============  ========

The worst setup path at SS lies inside ``u_slice_6``, through the new logic
into ``u_price_check.s3_sell_level_change``. Every slice boundary is
positive. In the functional mode the worst hold path into a slice is a tick
size path, +123.5 ps at SS and +37.3 ps at FF
(``build/checks-eco/flat_timing.txt``).

IR drop and power
-----------------

=========  =====  ====================  ==============  ======
level      rail   static drop           limit           run
=========  =====  ====================  ==============  ======
slice      VDD    0.67%                 1.0%            S11
slice      VSS    0.68%                 1.0%            S11
top        VDD    0.56%                 2.0%            T19
top        VSS    0.56%                 2.0%            T19
=========  =====  ====================  ==============  ======

The slice's drop is computed from ideal supplies at its M6 landing pins, and
the top's from the modelled bumps. Added up, the VSS drops of S11 and T19
come to 1.24% of the 3% allowed. E6 gives the same drops as S11, and TE2
gives 0.56% on each rail.

On the bench's workload at TT, a slice draws 59.41 mW (S11) and the block
483.1 mW (T19), 475.3 mW of it in the eight slices. The ECO slice draws
59.53 mW (E6) and the ECO block 484.1 mW (TE2). With the links idle and
no band change, standard-cell power is 2.240 mW against 29.272 mW at full
load, 7.65% against the 15% allowed (``make idle-power`` on T19 and S11). The
top's own cells take 0.622 mW of the idle figure. Every pin is annotated from
the gate-level run, and the parasitics cover 98.37% of the top's drivers and
98.21% of each slice's. T15 and S10 gave 7.76%. The ECO variant gives
2.347 mW against 29.796 mW, 7.88% (``make idle-power-eco`` on TE2 and E6),
with every pin annotated and parasitics on 98.29% of each ECO slice's
drivers. These figures rest on the typical-only SRAM views and are
estimates.

Sign-off verdicts
-----------------

=========  ========  ========  ======  ================================================
level      run       verdict   passed  open or failed
=========  ========  ========  ======  ================================================
slice      S11       PASS      28      none
top        T19       OPEN      28      lvs (its well item alone), a fault of the tool
                                       that ``signoff/pending`` lists with a
                                       ``tool:`` reason
ECO slice  E6        PASS      29      none, and the frozen check against S11
                                       passes
ECO top    TE2       OPEN      29      lvs (its well item alone), as on T19, and
                                       the frozen check against T19 passes
=========  ========  ========  ======  ================================================

DRC and LVS pass on both levels, except the top's LVS well item, which is a
fault of the tool (see Pending items). DRC gives 0 markers on the judged
rules in S11 and T19, and LVS 0 shorts and 0 opens. In T19 the DRC deck ran
on 601 of the die's 3,002 windows, and 186,640 markers lie in 17 rule
classes that stock blocks break too, which sign-off does not judge. In S11
the deck ran on 61 of 304 windows, with 19,876 such markers in 14 rule
classes. The ECO variant gives 0 judged markers too, with 188,074 markers
not judged in TE2 and 20,481 in E6. Every other check that has something to
judge passes on both levels, among them the bench on the netlist, the
mutants, equivalence, crossings, slack, clocks, electrical, routing and
power.

Pending items
-------------

Each miss that sign-off or the project's own checks report is listed in
``signoff/pending`` with its figure. These are its rows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - row
     - reason
   * - ``limits-planned-cells``
     - The requirements estimate 26,000 cells a slice and 17,000 for the top.
       The plan, corrected to synthesis, gives about 50,300 and 23,600.
       Synthesis of the mended RTL gives 50,602 cells for the slice (S11)
       and 26,108 for the top (T19), counted by sign-off. The estimate did
       not count the storage of the FIFOs (about 2,950 flops) and of the maps
       by slot and by symbol (about 2,800 flops), with their write logic. The
       locked limits of 52,000 and 34,000 cells are 1.03 and 1.44 times the
       corrected plan, and they stay as locked.
   * - ``rpu_top:lvs:wells``
     - A fault of the tool. T19's sign-off reports 5,456 n-wells without a
       tap, and the five points that it names lie in the mirrored north
       row. Earlier tops gave the same fault (5,448 in T11 and T15, also
       with sign-off 1.6d). On T15 the reported points were the centres of
       n-well pieces that hold a tap. ``make well-taps`` merges the n-well of
       the whole flattened GDS, and on T19's GDS it finds 5,611 pieces with
       34,269 tap areas and none without a tap. It stands in for this item.
       Sign-off ends OPEN rather than FAIL because this row lists the item,
       and its reason starts with ``tool:`` because the fault lies in the
       command.

   * - ``rpu_top_eco:lvs:wells``
     - The same fault of the tool on the ECO top, which keeps T19's taps and
       slices in place and changes its fill only beside the 72 repeaters.
       Sign-off reports the same 5,456 n-wells on TE2 as on T19.
       ``make well-taps`` on TE2's GDS finds 5,611 merged n-well pieces and
       none without a tap.

Known risks
-----------

The requirements name five risks of the design. This is how each one
measures.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - risk
     - measured
     - source
   * - The 128-bit distribution and merge buses cross the die to eight
       slices inside the 15-cycle bound.
     - An order gives its event 13 cycles after it is taken, for every slice
       and kind of order, and a REJECTED event made at the top takes 5. The
       top's setup passes at every corner in T19, +25.4 ps at SS. Each wire
       that crosses a slice row is driven from both ends, and the worst of
       the 543 such nets reaches 204.6 ps of slew at WC at global routing in
       T18, whose routed layout T19 keeps. At sign-off no pin of T19 is over
       320 ps, the worst at 312.7 ps at SS.
     - bench run ``latency`` (S11 and T19 sign-off), T19 sign-off, T18
       global route
   * - The symbol-table read feeds the band compare.
     - The read is registered at S1 (``u_price_check.u_s1_raw``) with at
       least 908.2 ps of setup slack at SS on its data pins. The compare
       registers at S2 (``u_price_check.u_s2_word`` and ``u_s2_new_rule``)
       keep at least +38.0 ps, and their worst paths start at the S3
       registers (``u_pipeline.s3_update`` and ``u_pipeline.u_s3_data``).
     - S11 sign-off, slack of each endpoint at SS
   * - Four scan lanes contend for the link banks.
     - The slice reads two slots a cycle (``SCAN_LANES`` is 2, which the
       requirements accept), and a sweep takes 256 cycles plus one for each
       CANCEL or RELEASE that needs the link tables. A full-slice rescan takes
       287 cycles from the update at the pins to MOVED at the pins, and a
       sweep with 50 releases in the same run takes 336 cycles to its MOVED.
     - bench run ``rescan`` in S11's sign-off
   * - Back-to-back appends to one queue keep the tail-pointer forward in one
       cycle.
     - The forward from S3 into S2 merges the last write of the queue's
       descriptor, so each append sees the tail that the one before it
       wrote. Every bit of the S3 register (``u_relink.u_s3``), which holds
       the descriptor's tail field, keeps at least +39.3 ps of setup slack
       at SS.
     - bench run ``appends`` and slack of each endpoint at SS, S11 sign-off
   * - Leaf-level gating alone does not reach the idle figure.
     - Each unit has a gate near the root of its subtree, with gates for
       groups of registers below it. Idle standard-cell power is 7.65% of
       full load against 15%. ``make gate-idle`` passes on all 1,118 clock
       gates. Every unit and stage gate stays closed through the bench's
       3,984-cycle idle window, and every gate is open whenever its unit has
       work.
     - ``make idle-power`` on T19 and S11, ``make gate-idle`` on the RTL of
       commit f32e9b5
