Maladra-RPU hand-off
====================

Maladra-RPU is delivered to chip integration as one hardened block,
``rpu_top``, in ASAP7 at 800 MHz. The block holds eight instances of the
hardened slice ``rpu_slice`` and the top's own logic in a spine between them,
and it owns 2,048 listings. You place four copies on the chip. This guide
gives what you need to place, connect, time, power and test the block, the
files that ``make handoff`` writes for it, and the measured results with the
runs they come from.

The views and figures in this guide are those of runs S10, T15, E5 and TE1,
built from the RTL before commit 600278e. That commit and the ones after it
mend three faults at the block's ports (see the Maladra-RPU interface,
sections Throughput and Registers) and time the transfers between ``clk``
and ``axi_aclk`` with the pin skew given under Clocks, resets and modes. The
layouts of that RTL are being rebuilt and are not yet signed off, so no view
of them is handed off, and the views below do not carry the mends.

The slice is signed off in run S10. The block's run T15 passes every check of
sign-off but the LVS well item, which the sign-off command reports wrongly,
so its verdict is SIGNOFF OPEN and the block is not signed off. The
one-tick-inside ECO variant stands the same way: its slice is signed off in
run E5, and its block, run TE1, is SIGNOFF OPEN on the same item alone. The views are
written from the best routed databases, and every open item is listed below
under Pending items. Figures that rest on the typical-only SRAM views (slack
at SRAM pins, power and IR drop) are estimates. What is seen at the ports and
registers is specified in the Maladra-RPU interface, and the plan derives the
sizes used here in its section Sizes and margins.

Runs and commits
----------------

Every figure below names its run. A run is built by the flow of the commit
given here, on the RTL frozen at commit f5cd243.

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
=======  =========  ========================================================

S10 and T15 are the runs of the frozen design that stand, and E5 and TE1
those of the ECO variant. The older runs give the figures that were not
measured again, each named with its run.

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
outline                784.4 x 376.72 um
slice outline          183.6 x 153.36 um, eight instances
SRAM macros            88, 11 in each slice
standard cells         53,782 placed in a routed slice (S10), 30,469 of
                       the top's own (T15)
hold cells             1,918 in a slice (S10), and 1,879 of the top's own
                       (T15), of which 1,146 were added with the clock
                       tree, 516 at global routing and 217 after routing
order to event         13 cycles, for every slice and kind of order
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
either way at every corner. From commit 600278e on, the block's constraints
time the transfers between the domains with that skew added to the margins
(140 ps for setup, 108 ps for hold), in both directions and in both modes.
T15 and TE1 were timed before that, with the rising edges taken as aligned.
The hand-off Liberty model keeps port arcs only, so these transfers are
checked only in the block's own timing.
The SRAM macros are derated by a further 10%. In the final stage of T15 the
spine registers are clocked -6.1 to 38.2 ps after the slices' registers of
their column at WC. At the register block the ``axi_clk`` registers are
clocked 0.4 ps before the ``core_clk`` registers at WC and 19.2 ps before
them at BC.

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
between neighbours (9.98 to 10.03 um measured by ``make layout-figures`` on
T15 and S10), and 10 um stays free at each edge of the block. The top's cells
are placed in the spine alone, with the ingress at the west end, the update
broadcast, the register block and the clock entry at the centre, a column
stage at each column and the egress merge at the east end.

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
slice      22      410 or 411, 9,035 flops                S10
top        194     at most 424, 79,557 flops in all       T15 with S10
                   with the slices' flops
=========  ======  =====================================  ================

Hold ``scan_en`` high for the whole shift, which also opens every clock gate,
and shift both clocks at 10 ns with their rising edges aligned. Some chains
deliver at ``scan_out`` the complement of what you shift in, and the chain
list marks each of them as inverted. ``make scan-shift`` shifts a
pseudo-random pattern through every chain of both final netlists and checks
it at the far end. It passes on S10 (22 chains and 9,035 flops in 69 s) and
on T15 with S10 (194 chains and 79,557 flops in 766 s).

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

The ECO variant is handed off from the ECO slice of run E5 and the top of
run TE1 that carries it, each with its own sign-off run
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
                  (S10)            (S10)           (T15)            (T15)
=======  =======  ===============  ==============  ===============  ==============
func     SS       +20.6            +21.4           +43.8            +19.3
func     TT       +161.1           +13.9           +170.3           +16.2
func     FF       +225.5           +6.5            +240.0           +9.9
shift    SS       +4,480.0         +21.4           +4,300.2         +16.5
shift    TT       +4,611.1         +13.9           +4,433.6         +16.2
shift    FF       +4,675.5         +6.5            +4,510.6         +9.9
=======  =======  ===============  ==============  ===============  ==============

Both levels meet every mode and corner. The slice's worst setup path at SS is
``u_relink.s3_unlink`` into ``u_relink.u_s3``. The top's worst setup path in
the functional mode is ``ord_valid`` into the clone of the ingress port gate
(``clone_1_u_ingress.u_port_gate.u_cell/ENA``) at every corner, and in the
shift mode ``scan_in[2]`` into ``u_slice_0``. The top's worst hold path at SS
is ``axi_wvalid`` into the AXI slave's ``axi_wready`` register, and in the
shift mode ``scan_in[177]`` into ``u_regs.resting_in[12]``. The functional
constraints hold ``scan_en`` at 0 and drop hold from ``scan_in``, so at
global routing the flow lifts both for a second slew repair and for hold
repair, and the shift mode is repaired too. T11, built without that repair,
missed shift-mode hold by 47.7 ps at SS on three paths from ``scan_in[180]``.

``make flat-timing`` times the top with its eight slices as one design, from
sign-off's netlists and parasitics of both levels, with the port references
of sign-off's record of the top's constraints. On T15 with S10 it passes in
every mode and corner:

=======  =======  ============  ============  ========
mode     corner   setup (ps)    hold (ps)     result
=======  =======  ============  ============  ========
func     slow     +20.6         +17.8         pass
func     fast     +240.0        +6.5          pass
shift    slow     +4,072.9      +16.5         pass
shift    fast     +4,363.9      +6.5          pass
=======  =======  ============  ============  ========

The worst setup path is the slice's own, in ``u_slice_1``
(``u_relink.s3_unlink`` into ``u_relink.u_s3``, +20.6 ps as in S10 alone).
The worst functional hold path at SS runs out of ``u_slice_6``'s event output
into the egress buffer, and at FF it lies inside ``u_slice_0``. In the shift
mode the worst hold path at SS is ``scan_in[177]`` into
``u_regs.resting_in[12]``, as in the top's sign-off. T11 with S10 missed
hold by 3.7 ps at SS out of ``u_slice_7`` and by 47.7 ps on ``scan_in`` in
the shift mode.

The slack at the boundary of every slice instance is positive in both
directions, in both modes and at both corners, so the one set of slice
budgets holds in all eight placed contexts. This is the worst of the eight
instances, and ``make flat-timing`` lists each instance in
``build/checks/flat_timing.txt``:

==============  =======  ==========  ==========  ==========  ==========
boundary        mode     setup slow  setup fast  hold slow   hold fast
                         (ps)        (ps)        (ps)        (ps)
==============  =======  ==========  ==========  ==========  ==========
into a slice    func     +226.0      +559.6      +188.5      +58.9
into a slice    shift    +4,072.9    +4,363.9    +89.7       +36.9
out of a slice  func     +185.1      +583.2      +17.8       +17.8
out of a slice  shift    +4,336.7    +4,571.9    +17.8       +17.8
==============  =======  ==========  ==========  ==========  ==========

The one-tick-inside ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO variant keeps the slice's outline, pins and pin order, so you place
it as the frozen slice. Its slice reads ``cfg_tick_size``, and the top drives
that input through 102 repeaters that the frozen top lacks, so the ECO slice
sees at most 149.7 ps of slew there, where T15's wires gave up to 957.4 ps.
Sign-off and flat timing give:

=======  =======  ===============  ==============  ===============  ==============
mode     corner   slice setup      slice hold      top setup        top hold
                  (E5)             (E5)            (TE1)            (TE1)
=======  =======  ===============  ==============  ===============  ==============
func     SS       +21.4            +26.2           +42.9            +19.3
func     TT       +159.2           +16.2           +170.3           +16.2
func     FF       +223.7           +9.3            +240.0           +9.9
shift    SS       +4,480.1         +26.2           +4,290.0         +15.5
shift    TT       +4,609.2         +16.2           +4,425.1         +16.2
shift    FF       +4,673.7         +9.3            +4,502.5         +9.9
=======  =======  ===============  ==============  ===============  ==============

``make flat-timing-eco`` on TE1 with E5 passes: setup +21.4 ps at SS (inside
``u_slice_6``) and +240.0 ps at FF, hold +17.1 ps at SS and +9.3 ps at FF in
the functional mode, and setup +4,055.2 ps and hold +15.5 ps at SS in the
shift mode. Every slice boundary is positive. The worst path through the new
logic has +22.0 ps of setup at SS, from the new level register
``u_price_check.u_s2_far`` into ``u_relink.u_s3``.

IR drop and power
-----------------

=========  =====  ====================  ==============  ======
level      rail   static drop           limit           run
=========  =====  ====================  ==============  ======
slice      VDD    0.66%                 1.0%            S10
slice      VSS    0.68%                 1.0%            S10
top        VDD    0.49%                 2.0%            T15
top        VSS    0.58%                 2.0%            T15
=========  =====  ====================  ==============  ======

The slice's drop is computed from ideal supplies at its M6 landing pins, and
the top's from the modelled bumps. Added up, the VSS drops of S10 and T15
come to 1.26% of the 3% allowed.

On the bench's workload at TT, a slice draws 59.47 mW (S10) and the block
482.8 mW (T15), 475.7 mW of it in the eight slices. With the links idle and
no band change, standard-cell power is 2.250 mW against 28.988 mW at full
load, 7.76% against the 15% allowed (``make idle-power`` on T15 and S10). The
top's own cells take 0.606 mW of the idle figure. Every pin is annotated from
the gate-level run, and the parasitics cover 98.4% of the top's drivers and
98.3% of each slice's. T8 and S8 gave 6.68%. The ECO variant gives 2.364 mW
against 29.528 mW, 8.01% (``make idle-power-eco`` on TE1 and E5, after
release run R1). These figures rest on the typical-only SRAM views and are
estimates.

Sign-off verdicts
-----------------

=========  ========  ========  ======  ================================================
level      run       verdict   passed  open or failed
=========  ========  ========  ======  ================================================
slice      S10       PASS      28      none
top        T15       OPEN      28      lvs (its well item alone), a fault of the tool
                                       that ``signoff/pending`` lists
ECO slice  E5        PASS      29      none
ECO top    TE1       OPEN      29      lvs (its well item alone), as on T15
=========  ========  ========  ======  ================================================

DRC and LVS pass on both levels, except the top's LVS well item, which is a
fault of the tool (see Pending items). DRC gives 0 markers on the judged
rules in S10 and T15, and LVS 0 shorts and 0 opens. In T15 the DRC deck ran
on 601 of the die's 3,002 windows, and 182,103 markers lie in 17 rule
classes that stock blocks break too, which sign-off does not judge. Every
other check that has something to judge passes on both levels, among them
the bench on the netlist, the mutants, equivalence, crossings, slack, clocks,
electrical, routing and power. T11 failed slack (shift-mode hold) and
electrical (slew), which T15 passes.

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
       The plan, corrected to synthesis, gives about 50,300 and 23,600, and
       synthesis of the frozen RTL gives 50,316 and 23,592. The estimate did
       not count the storage of the FIFOs (about 2,950 flops) and of the maps
       by slot and by symbol (about 2,800 flops), with their write logic. The
       locked limits of 52,000 and 34,000 cells are 1.03 and 1.44 times the
       corrected plan, and they stay as locked.
   * - ``rpu_top:lvs:wells``
     - A fault of the tool, which reports 5,448 n-wells without a tap in T11
       and T15 (5,440 in T7 to T9), all inside the mirrored slices of the
       north row, and the same with sign-off 1.6d. The reported points are
       the centres of n-well pieces that hold a tap. ``make well-taps``
       merges the n-well of the whole flattened GDS and finds 5,611 pieces
       and none without a tap (T8, T9, T11 and T15), and it stands in for
       this item. Sign-off ends OPEN rather than FAIL because this row lists
       the item, and its reason starts with ``tool:`` because the fault lies
       in the command.

   * - ``rpu_top_eco:lvs:wells``
     - The same fault of the tool on the ECO top, which keeps T15's taps and
       slices in place and changes its fill only beside the 102 repeaters.
       Sign-off reports the same 5,448 n-wells on TE1, and ``make well-taps``
       on TE1's GDS finds 5,611 merged n-well pieces and none without a tap.

T15 and its flat timing with S10 pass the slew, shift-mode hold and flat
timing items that T11 had left open, so their rows are gone.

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
       and kind of order. The top's setup passes at every corner in T15,
       +43.8 ps at SS. Each wire that crosses a slice row is driven from
       both ends, and the worst of the 543 such nets reaches 192.3 ps of
       slew at WC at global routing in T15 (T11 275.9 ps). At sign-off no
       pin of T15 is over 320 ps, the worst at 311.1 ps at SS. Driven from
       one end in T9, these wires reached 594 ps at their far end (200 pins
       over 320 ps at SS).
     - bench run ``latency`` (S10 and T15 sign-off), T15 sign-off, T15
       global route, T9 sign-off
   * - The symbol-table read feeds the band compare.
     - The read is registered at S1 (``u_price_check.u_s1_raw``) with at
       least 897.4 ps of setup slack at SS. The compare registers at S2
       (``u_price_check.u_s2_word`` and ``u_s2_new_rule``) keep +50.7 ps from
       the S1 data and +25.7 ps from the S3 write forward. At synthesis the
       worst S1 path was 800.5 ps with 401.0 ps of slack (ideal clocks, an
       estimate).
     - S9 sign-off, slack of each endpoint at SS
   * - Four scan lanes contend for the link banks.
     - The slice reads two slots a cycle (``SCAN_LANES`` is 2, which the
       requirements accept), and a sweep takes 256 cycles plus one for each
       CANCEL or RELEASE that needs the link tables. A full-slice rescan takes
       287 cycles from the update at the pins to MOVED at the pins, with
       sweeps of 50 and 33 releases in the same run.
     - bench run ``rescan``, S10 sign-off for the 287 cycles and S9 sign-off
       for the sweeps
   * - Back-to-back appends to one queue keep the tail-pointer forward in one
       cycle.
     - The forward from S3 into S2 merges the last write of the queue's
       descriptor, so each append sees the tail that the one before it
       wrote. The descriptor's tail field in the S3 register
       (``u_relink.u_s3``) keeps +33.9 ps of setup slack at SS, and the worst
       forward endpoint of the descriptor (its floor price) +20.2 ps.
     - bench run ``appends``, S9 sign-off at SS
   * - Leaf-level gating alone does not reach the idle figure.
     - Each unit has a gate near the root of its subtree, with gates for
       groups of registers below it. Idle standard-cell power is 7.76% of
       full load against 15%. ``make gate-idle`` passes on all 1,110 clock
       gates. Every unit and stage gate stays closed through the bench's
       3,984-cycle idle window, and every gate is open whenever its unit has
       work.
     - ``make idle-power`` on T15 and S10, ``make gate-idle`` at commit
       2d2e288
