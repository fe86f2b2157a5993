Maladra-RPU integration
=======================

Maladra-RPU is delivered as one hardened block, ``rpu_top``, in ASAP7. It
contains eight instances of the hardened slice ``rpu_slice`` and the top's
own logic in the spine between them. The block runs at 800 MHz on ``clk`` and
400 MHz on ``axi_aclk``. You place four copies of it on the chip, each owning
2,048 listings. The die is 784.4 by 376.72 um, as the Maladra-RPU plan
derives in section Sizes and margins. What is seen at the ports and registers
is specified in the Maladra-RPU interface.

What you receive
----------------

===============  ===================================================================
view             contents
===============  ===================================================================
GDS              the merged layout of ``rpu_top``, the eight slices and their
                 macros included
LEF              the abstract of ``rpu_top``: outline, signal pins on M4 and M7,
                 supply pins on M9, obstructions on every layer up to M9
Liberty          a timing model of ``rpu_top`` for each corner (slow, fast and
                 typical), each written from the functional SDC alone
netlist          the Verilog netlists of ``rpu_top`` and ``rpu_slice``, with scan
                 stitched
SPEF             parasitics of each level for each corner, the slice's to be read
                 once for each instance
SDC              one file for each mode, ``func`` and ``shift``
===============  ===================================================================

The slice and both macros (``fakeram_256x128`` and ``fakeregfile_128x64``)
appear in the GDS and netlists. The macros have typical timing views only, so
every view derates them by 10%, and figures that rest on them are estimates.

Instancing
----------

Tie ``copy_id`` to the copy's number, 0 to 3. A listing belongs to a copy
when ``listing[12:11]`` equals its ``copy_id``, and orders for other listings
are rejected. ``copy_id`` must not change while the copy is out of reset.

Drive ``clk`` at 1.25 ns. Divide ``axi_aclk`` by two from the same source as
``clk``, so that every rising edge of ``axi_aclk`` falls on a rising edge of
``clk`` at the pins, and hold each rising edge of ``axi_aclk`` at the pins
within 100 ps before or after the rising edge of ``clk`` that it stands for,
at every corner. The block times the two clocks together with that skew and
has no synchronizer between them, so you must not use an independent source
for ``axi_aclk``. Both clock pins are at the south centre of the block.

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``axi_aresetn`` to ``axi_aclk``. Hold each low for at least four ``clk``
cycles. You can reset either domain alone, and the Maladra-RPU interface,
section Resets, gives what each does. A core reset loses every resting order
without an event, so the gateway and matching must treat it as the loss of
the copy's state.

Hold ``scan_en`` low in functional mode.

Port timing
-----------

A budget is the part of the clock period used outside the block, counted from
the mean clock arrival at the block's port registers. Every minimum delay is
0. The timing models assume that each input is driven by a
``BUFx4_ASAP7_75t_R`` and that each output drives 10 fF.

======================  ===========  ===========  ===========  ===============
ports                   edge         clock        input (ns)   output (ns)
======================  ===========  ===========  ===========  ===============
``ord_*``               west         ``clk``      0.56         0.56
``bq_*``                north        ``clk``      0.625        none
``evt_*``               east         ``clk``      0.50         0.50
``axi_*``               south        ``axi_clk``  1.25         1.25
every other port        south        ``clk``      0.625        0.625
======================  ===========  ===========  ===========  ===============

``axi_aresetn`` is timed with the AXI ports. ``rst_n``, ``copy_id``,
``scan_en``, ``scan_in`` and ``scan_out`` are the other ports. In shift mode
every clock runs at 10 ns, edge-aligned as in functional mode, and every port
has 5.0 ns in and out.
In functional mode ``scan_in`` is a false path. With ``scan_en`` at 0 it
reaches no register, which the equivalence check of each level proves.

Order, update and event ports
-----------------------------

The order port is valid and ready, with ``ord_ready`` driven from a register.
An order must stay on the port until it is taken. The update port is valid
only and cannot refuse an update. Updates offered in every cycle that starts
at an edge at which ``rst_n`` is sampled low are dropped. Order and update
entry are both enabled when a core reset ends.

The event port is credit based. After a core reset the block holds no event
credit. Matching grants one credit for each cycle in which it holds
``evt_credit`` high. A credit given in the first cycle after reset is
counted, and one given in a cycle that starts at an edge at which ``rst_n`` is
sampled low is not. The block spends one credit for each cycle of ``evt_valid``. It holds
up to 255 credits, and matching must never have more than that outstanding.
Reset matching's receive buffer with ``rst_n``, so that both sides start again
from no credits. Release matching's reset at the same edge, so that its first
credit falls in the first cycle after reset or later. A matching block that
leaves reset one cycle earlier than the block would be one credit short for
good. The block's part of the credit loop is 5 cycles, from the
edge at which it sends an event to the edge at which a credit returned for it
at once can be spent. Matching must therefore grant at least 5 credits, plus
one for each cycle that it takes to return a credit, to receive one event per
cycle.

Scan
----

======================  ======  ===========================================
port                    dir     use
======================  ======  ===========================================
``scan_en``             in      high for the whole shift, 0 in functional
                                mode. It also opens every clock gate
``scan_in[N-1:0]``      in      one input for each chain
``scan_out[N-1:0]``     out     one output for each chain
======================  ======  ===========================================

``N`` is 194, with 22 chains in each slice and 18 in the top, as the
Maladra-RPU plan gives in section Sizes and margins. The chains of slice ``k``
take bits ``22 k`` to ``22 k + 21``, and the top's own chains take bits 176 to
193. A slice's chains are at most 450 flops long and the top's at most 500, the
limit. Every chain uses mux-D scan flops and lies in one clock domain. Shift
both clocks at 10 ns (100 MHz) with their rising edges aligned.

The flow stitches the chains into the netlists. In the RTL, ``scan_out`` is
driven low.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its grid uses M8 straps along the spine and M9 straps across the
whole die, and the supply pins are on M9. The block's IR drop is computed
with the chip's bumps modelled as 16 um pads at a pitch of 50 um for each
rail, landing on the M9 straps. You must feed it at least that densely.

Of the 3% static drop allowed on each rail inside the block, the slice takes
1.0% and the top's grid 2.0%. Drop outside the bumps is not part of this
budget. The 88 macros are taken at 2.0 mW for each ``fakeram_256x128`` and
1.0 mW for each ``fakeregfile_128x64``, 112 mW in all.

Floorplan edges
---------------

==========  =========================================  =======  ===================================
edge        ports                                      layer    place
==========  =========================================  =======  ===================================
west        ``ord_valid``, ``ord_ready``,              M4       within the spine, at mid-height
            ``ord_data``
east        ``evt_valid``, ``evt_data``,               M4       within the spine, at mid-height
            ``evt_credit``
north       ``bq_valid``, ``bq_data``                  M7       120 um centred on the edge
south       ``clk``, ``axi_aclk``                      M7       at the centre of the edge
south       ``rst_n``, ``axi_*``, ``copy_id``,         M7       under the two middle slices of the
            ``scan_*``                                          south row
==========  =========================================  =======  ===================================

Signals route on M1 to M7 and the grid on M8 and M9, so no chip wiring may
cross the block below the bump layer.
