Slice: first full-size placement
================================

These runs took the full slice from synthesis through detailed placement at
1.25 ns, with scan flops and clock gates in, and decided its outline and the
placement steps. Timing is at the slow corner (WC libraries, 5% OCV, 40 ps
setup uncertainty) with ideal clocks and placement parasitics. Hold is read at
both corners.

Cell counts at the first synthesis
----------------------------------

=======  ========  =======  ===========  ===============================
level    cells     flops    area (um2)   command
=======  ========  =======  ===========  ===============================
slice    62,998    9,235    14,141       ``make synth-slice``
top      23,873    7,501    3,598        ``make synth-top``, the eight
                                         slices as black boxes
=======  ========  =======  ===========  ===============================

The slice has 2.4 times the planned 26,000 cells. Stock synthesis settings
(the stock adder map, RVT first, ABC in ``synth``) gave 60,439 cells, so the
count comes from the RTL, not from the flow. Of the flops, 2,950 held the
three FIFOs and 2,816 the flop maps. The RTL has shrunk since to 50,853
cells and 9,034 flops with two scan lanes (top 23,598 and 7,277).

Runs
----

===  =================  ==============  ========  ========  ========  ======
run  RTL, cells         outline (um)    WNS (ps)  TNS (ps)  hold BC   util
                                                            (ps)
===  =================  ==============  ========  ========  ========  ======
1    62,035             198.72 x 162.0  -12.5     -278      -1.8      47.7%
2    50,768             183.6 x 153.36  +5.7      0         -4.2      50.3%
3    51,197             183.6 x 153.36  -8.0      -172      -3.8      50.6%
4    50,853             183.6 x 153.36  +4.0      0         -4.1      50.4%
===  =================  ==============  ========  ========  ========  ======

Run 1 failed only on paths that start at input ports. The worst went from
the opcode bits of ``ord_data`` through the order FIFO bypass and the S0
choice into the candidate map, 14 cells after the pin::

    Startpoint: ord_data[125] (input port clocked by core_clk)
    Endpoint: u_relocation.u_candidates.g_group[4].group_bits[38]$_SDFFE_PP0P_
      700.0  700.0 v input external delay
                1198.6   data arrival time
                 -12.5   slack (VIOLATED)

Register-to-register paths kept at least 127 ps. That input path is gone
from the RTL of run 2, in which every path meets. The tightest are
``rst_n`` into the announce map (seven cells, +5.7 ps) and the price check's
S1 to S2 merge (22 cells, +27 ps), which the clock tree will reach first. In
run 3 every failing path starts at ``rst_n``, which drives all 9,031 flops
through its own buffer tree without a register in the slice.

Global placement took 538 s with timing-driven placement, most of it in the
placer's own repair of the 5,600 buffers that synthesis had put in. Removing
those buffers before placement cut it to 331 s and gave +9.4 ps after repair,
where placement without timing took 29 s and left -38 ps.

The CI stage check found the placer's and repair's new buffers off the
supplies (2,701 cells, each ``VDD`` and ``VSS`` pin reported). Both
placement scripts now run ``global_connect`` before they save.

Run 4 (commit 1ffa08c, ``make place-slice``) placed the slice with two
scan lanes. At synthesis the two-lane slice had 50,853 cells and the
four-lane one 51,197, so two lanes came nearer to the planned 26,000 and
were kept. The sweep then takes 256 cycles, and the bench's rescan figure
rose from 159 to 287 cycles. Placement gave::

    setup WNS 4.0 ps, TNS 0.0 ps at WC
    hold WNS -4.1 ps at BC, 3.0 ps at WC
    cells 49392 (flops 9034, clock gates 127, buffers 2778), taps 3783
    flavours LVT 12689, RVT 33083, SLVT 3620 (7.3%)
    area cells 7259.1 um2, macros 6460.6 um2, core 27235.0 um2, utilization 50.4%

The worst paths still start at ``rst_n``, which reaches every flop through
its buffer tree with no register in the slice.

Open: the outline follows the RTL's size and is derived again if the slice
changes by more than a few percent. Hold, the clock tree and routing are not
run yet.
