Slice: first routed pass
========================

Run S8 took the slice from synthesis to GDS with ``make gds-slice`` on the
RTL of commit 98eff68, and then through the full ``signoff run`` of
``signoff/rpu_slice.toml``. It is the first pass of the slice's back end, so
it was run to the end with its misses, which are listed in
``signoff/pending``. Placement gave the same figures as S7 (setup +7.4 ps,
hold -4.1 ps, 48,940 cells), so the flow repeats at a fixed thread count.

Flow figures
------------

Setup is at WC and hold at BC, with propagated clocks from the clock tree on.

==================  ===============  ==========  =============  ==========  ===========
stage               cells            util.       setup (ps)     hold (ps)   wall time
==================  ===============  ==========  =============  ==========  ===========
3_2 placed          48,940           50.3%       +7.4           -4.1        about 11 min
3_3 scan stitch     49,420           50.8%       not timed      not timed   2 min 28 s
4_cts               56,411           54.0%       -23.6          +4.1        12 min
5_1 global route    56,725           54.1%       -35.0          +2.4        14 min
5_2 detail route    56,725           54.1%       not timed      not timed   2 h 31 min
6_final             56,725           54.1%       -10.7          -2.9        1 min 48 s
==================  ===============  ==========  =============  ==========  ===========

The scan stitch gave 22 chains of 410 or 411 flops in one domain, and
buffered ``scan_en`` to its 9,162 pins through 450 buffers. The clock tree
comes to 368.4 ps of insertion at WC and 215.3 ps at BC, with the registers
spread over 101.5 ps at WC. Upsizing the six unit clock gates on the trunk
from ICGx1 to ICGx4 took the insertion from 460 to 383 ps, since each gate
drove a long wire to its root buffer with 150 ps of slew. Hold repair with a
10 ps margin and the HB delay cells freed added 5,156 cells, where a 20 ps
margin in the last development run took 9,483. Before repair about 7,600
scan links had 0 to 20 ps of hold slack.

Global routing had no overflow (M2 46.7%, M3 42.7%). Detailed routing ended
with no marker after four iterations (15,298, 1,649, 816, then 0), and
peaked at 23.5 GB with 6 threads. Its first iteration alone took 52 minutes.
The decap and fill that the stage places before routing, and the crowding of
M2 (4,530 end-of-line markers in the first iteration), are the likely
causes of its length, and neither has been tried without.

Sign-off
--------

``signoff run signoff/rpu_slice.toml`` (8 threads, 22 minutes) ended in
``SIGNOFF FAIL`` with 23 checks passed and four failed::

    FAIL  slack   setup/func/SS: -0.010858 ns, ord_valid to u_ingress.u_unit_gate.u_cell/ENA
                  hold/func/SS: -0.003505 ns, bq_data[42] to u_ingress.g_update_entry[1].u_entry.q[42]
                  hold/func/FF: -0.002885 ns, u_relink.u_s3.q[171] to u_queue_3.u_macro/wdata_in[6]
    FAIL  clocks  slew/func/TT: 83.068 ps (at most 60); 25 of 9035 pins over
    FAIL  electrical  slew/func/SS: 7 pins over; worst _63663_/A1 0.3564 ns (at most 0.32)
                  port_buffers: 143 ports meet logic with no buffer or pad between
    FAIL  ir      drop/VDD: 1.0293 % (at most 1); drop/VSS: 1.035 % (at most 1)

DRC (on 61 of the die's 304 windows, as the command draws them), LVS,
equivalence (scan_en held at 0), crossings, the gate-level bench, coverage
and mutants passed. The shift mode meets setup with 4.4 ns to spare.

=====================  ========  ========  ========
figure                 SS        TT        FF
=====================  ========  ========  ========
setup slack, func      -10.9 ps  +128.9    +203.6
hold slack, func       -3.5 ps   +0.2      -2.9
setup slack, shift     +4,439    +4,579    +4,654
hold slack, shift      -3.5      +0.2      -2.9
clock arrival          368.4     270.1     215.3
=====================  ========  ========  ========

Other figures of that run: power 59.2 mW on the workload (56.3 mW of it the
SRAMs' Liberty power and the specification's figure, so an estimate), IR
drop 1.035%, 429,725 um of wire, 0 router markers, clock skew 101.5 ps, and
port skew 41.0 ps. The routed slice is at 54.12% utilization against the
53% of the plan, and its SLVT share is 8.32%.

Causes and the fixes for the next pass
--------------------------------------

The setup miss is the path that the placed runs could not show. The input
budget counts 700 ps from the mean register arrival (395 ps), while the
ingress and event-builder unit gates are clocked at 75 ps, on the trunk.
``ord_valid`` and ``evt_credit`` reach the gates' enables through five
gates, so about 150 ps remain for them. Repair cannot recover this. The fix
is in the RTL (the order's capture register on a free-running clock, so that
the unit gate's enable starts at a register) or in the budget, and it
is the one RTL change that this pass calls for.

The hold misses are what routing took from the 10 ps margin of the clock-tree
stage. The clock slew misses come from leaf buffers that drive flops spread
over about 36 by 33 um. In a scratch run, ``repair_clock_nets
-max_wire_length 40`` after the tree brought the worst to 48 ps at WC, for
18 ps more insertion. The slew misses at SS are on hold buffers that no
repair followed, and the port buffers were never inserted. All of these
go into the next pass, with a post-route hold and slew ECO stage.

The IR drop misses by 0.03 points at the macros on the south edge, away from
the M6 straps that feed the slice.

Not run in this pass: the scan shift simulation on the final netlist, flat
timing with the top, and idle power with parasitics, since the top is not
routed yet.
