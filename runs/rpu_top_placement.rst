Top: first placements
=====================

These runs placed the top's own logic in the spine around eight slice
abstracts taken from the placed slice, and decided the die and the scan swap
of the top. Timing is at the slow corner (WC libraries, 5% OCV, 40 ps setup
uncertainty) with ideal clocks and placement parasitics, and the slices are
timed through their abstract's Liberty view.

Die
---

The slice outline grew from the planned 156 x 126 um to 183.6 x 153.36 um
(see the slice record), so the die grew with it. The floorplan derives the
channel from the slice's supply landing pitch, so that one M9 grid lands on
every slice, and gives 10 um channels, a 50 um spine and 10 um margins.

==========  ===============  ====================
run         slice outline    die
==========  ===============  ====================
T1          198.72 x 162.0   844.9 x 394.0 um
T2, T3      183.6 x 153.36   784.4 x 376.7 um
==========  ===============  ====================

Runs
----

T1 (``make place-top``, top RTL of commit aa260fb with the package sizes of
the next commit) met setup by 116.1 ps and hold by 8.8 ps. The worst paths
were the ``ord_ready`` register from the raw ``rst_n`` pin, the register
block's read data and the egress merge's reject flag. The 128-bit order
distribution kept 361 ps and the band and quote broadcast 677 ps, so the
buses across the die are not the limit. A global route of this placement
had no overflow and +41.6 ps.

T1's early sign-off check failed on 24 egress registers with no timing path:
they stored bit 127 of the slice's event word, which the slice drove to zero,
so its timing view had no arc to that pin. The slice's port words were then
narrowed to the bits that it reads and drives (107-bit order, 62-bit update,
111-bit event), and the top rebuilds the 128-bit event at its output
register.

T2 (commit e9097d4, ``make place-top``) met setup by 75.5 ps and hold by
8.9 ps, but the top still had plain flops: only the slice's flow swapped them
for scan flops. The swap is now one procedure, ``flow/common/scan_flops.tcl``,
that both levels call before placement.

T3 (commit db0261b, ``make place-top``) placed the top with
its 7,277 scan flops and 26,150 cells of its own (4,460 um2, SLVT 3.0%)::

    setup WNS 125.1 ps, TNS 0.0 ps
    hold WNS 13.8 ps, TNS 0.0 ps
    u_regs.u_axi_slave.u_read_data_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) 2400.34 2275.27  125.07 (MET)
    u_regs.access_rdata[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)        1172.59 1034.82  137.78 (MET)

======  ========  ========  =========  ========  ============
run     WNS (ps)  TNS (ps)  hold (ps)  cells     scan flops
======  ========  ========  =========  ========  ============
T1      +116.1    0         +8.8       26,398    no
T2      +75.5     0         +8.9       26,004    no
T3      +125.1    0         +13.8      26,150    yes
T4      +67.8     0         +13.3      26,175    yes
======  ========  ========  =========  ========  ============

T4 (commit 1ffa08c, ``make place-top``) placed the top again around the
two-lane slice's abstract, with 26,175 cells of its own (4,459 um2, SLVT
3.0%)::

    setup WNS 67.8 ps, TNS 0.0 ps
    hold WNS 13.3 ps, TNS 0.0 ps
    u_regs.u_axi_slave.axi_rdata[18]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 2436.33 2368.54   67.79 (MET)
    u_egress.reject_sent$_DFF_P_/D (SDFHx1_ASAP7_75t_L)              1186.65 1086.12  100.54 (MET)

The worst path moved from the AXI read-data gate to the AXI read data
registers, which are fed from the core-domain register block across the
spine centre. It keeps 68 ps.

Not run or not checked: the clock trees, hold repair, routing, the drop of
the top's grid from bump sources, and the DRC of the stacked landing vias. The
slice abstract comes from a placed slice with no clock tree, so its clock
insertion is written as zero, and the top's timing at the slice pins is an
estimate until the routed slice's views replace it.
