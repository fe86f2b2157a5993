Slice: runs S9 and S10, the fixes for S8's misses
=================================================

Runs S9 and S10 built the slice from synthesis to GDS with the fixes that
run D5 had tried at global routing for S8's misses, and took each through
``signoff run signoff/rpu_slice.toml``. The RTL is the frozen RTL of commit
f5cd243, and synthesis gave 50,316 cells, as before.

Changes from S8 (run S9, commit ffc54c2)
----------------------------------------

- Scan order keeps to one clock net. A step onto another gated clock net
  costs 20 um in the nearest-neighbour order, so a chain runs through one
  leaf net before it moves on (``flow/common/scan_stitch.tcl``).
- Every clock gate is SLVT, with ICGx4 on the trunk, and the tree is built
  of SLVT BUFx12.
- Leaf buffers more than 15 um from the centre of their flops are moved to
  the flop nearest that centre before legalization (109 moved).
- A buffer at each data input port (173 ports).
- A second pair of M5 straps over each register file, halfway between the
  core pairs (``flow/slice/pdn.tcl``).
- ``ord_valid`` beside ``clk`` in the pin order.
- Setup repair after the tree with a 30 ps margin.
- 10 ps more hold margin at the macro clock pins and 6 ps more at the 2,112
  registers that capture from an input port, in the flow's sessions only
  (``flow/slice/hold_margins.tcl``).
- Two rounds of repair at global routing. One round left setup at -27.8 ps
  and hold at -2.3 ps once the repaired nets were routed again; the second
  round ended at +10.3 ps and +9.8 ps.

Run S9
------

=======================  ==========  ===========  ============  ================
stage                    hold cells  setup (ps)   hold (ps)     utilization
=======================  ==========  ===========  ============  ================
S8, clock tree           4,846       -23.6        not recorded  54.0%
S8, global route         5,156       -35.0        +2.4          54.1%
S9, clock tree           1,569       +36.4        +8.3          52.8%
S9, global route         2,015       +10.3        +9.8          53.0%
S9, final (extracted)    2,015       -29.4        +6.9          53.0%
=======================  ==========  ===========  ============  ================

Setup at WC and hold at BC, from the flow's summaries. Detailed routing took
1 h 16 min with 6 threads and ended with 0 markers (23.0 GB at peak).

Sign-off of S9 (not recorded) ended in SIGNOFF FAIL with 24 checks passed.
The drop passed (VDD 0.66%, VSS 0.68%, S8 1.03%), hold passed at every
corner (+6.1 ps at SS, +10.4 ps at TT, +6.9 ps at FF), and power was
59.47 mW. It missed on:

- setup -29.1 ps at SS, ``ord_data[52]`` into ``u_ingress.u_s0_data``, 10
  endpoints. Hold repair had put two HB4xp67 (215 ps at WC) ahead of the
  port buffer, for the FIFO entries that capture from the same buffer behind
  late entry gates, and S0 reads that buffer through logic on an early
  branch;
- clock slew 61.1 ps at TT on one pin (``u_ingress.g_update_entry[2]``),
  against 60 ps; the next pin was at 50.2 ps;
- slew at FF, 15 pins at up to 325.9 ps, all loads of one BUFx10 with 81
  loads, though 318.7 ps at SS;
- port buffers: 8 scan ports without a buffer.

Changes for run S10 (commit ebb9966)
------------------------------------

- Each port buffer's direct register loads get a branch of their own, so
  that hold delay for the FIFO entries stays off the logic branch (169 nets).
- A buffer at every scan input and scan output (44).
- Slew repair with a 10% margin at global routing.

Run S10
-------

=======================  ==========  ===========  ============  ================
stage                    hold cells  setup (ps)   hold (ps)     utilization
=======================  ==========  ===========  ============  ================
S10, clock tree          1,551       +36.4        +8.4          52.9%
S10, global route        1,918       +14.1        +9.9          53.0%
S10, final (extracted)   1,918       +20.6        +6.5          53.0%
=======================  ==========  ===========  ============  ================

Global routing before repair read -23.5 ps of setup and -10.7 ps of hold,
and the two repair rounds added 367 hold cells. Detailed routing took
1 h 13 min with 6 threads and ended with 0 markers (22.8 GB at peak).

The first sign-off run of S10 stopped on the netlist: ``insert_buffer``
had given each of the 169 port branch buffers and its output net the same
name (``port_branch8179``), and sign-off's netlist reader and parasitics
name map both reject that. The final stage now renames such nets
(``port_branch8179_net``), which changes no shape, and the final stage and
GDS were made again from the same routed database (commit e1a9cd2). A
second run failed only on the pending row of the drop, which S10 had fixed.

Sign-off
--------

``signoff run signoff/rpu_slice.toml --record -j 6`` on S10 (commit e1a9cd2
with that row removed) ended in **SIGNOFF PASS rpu_slice: 28 passed**.

========  ==================  =================  =================  ==================
corner    setup, func (ps)    hold, func (ps)    setup, shift (ps)  hold, shift (ps)
========  ==================  =================  =================  ==================
SS        +20.6               +21.4              +4,480.0           +21.4
TT        +161.1              +13.9              +4,611.1           +13.9
FF        +225.5              +6.5               +4,675.5           +6.5
========  ==================  =================  =================  ==================

The worst setup path at SS is ``u_relink.s3_unlink`` into ``u_relink.u_s3``;
the unit gate enable fed by ``ord_valid`` is the worst path at TT and FF
(+161.1 ps and +225.5 ps). The worst hold path at FF is ``u_ingress.u_s0_data``
into ``u_pipeline.u_sa_data``.

- Clocks: slew at most 46.3 ps at TT (S8 83.1 ps), port skew 35.7 ps at SS
  against 62.5 ps, insertion 317.0 ps at WC with 67.0 ps of skew (flow).
- Electrical: worst slew 310 ps at SS, 287.8 ps at FF, every input port
  buffered.
- Static drop: VDD 0.66%, VSS 0.68% against 1.0% (S8 1.03%).
- Power on the workload at TT: 59.47 mW, 56.33 mW of it in the macros.
- DRC: 0 markers on the judged rules (61 of 304 windows; 19,483 markers in
  the 14 rule classes that stock blocks break too are not judged).
- LVS: 0 shorts, 0 opens in 54,165 nets, every n-well tapped.
- Cells: 53,782 placed, 7,866.4 um2 of cells, 53.01% utilization, die
  28,156.9 um2 against the 28,800 um2 goal.
- Mutants 28 of 30 and 18 of 20, coverage 100% of lines and branches.

The frozen abstract
-------------------

The top is built on the views that ``make abstract-slice`` wrote from this
run's final database, before the nets were renamed (the rename changes no
shape and no timing arc). ``scripts/abstract_pins.py`` on that LEF::

  macro rpu_slice
  outline 183.600 x 153.360 um
  pins 368 signal, 2 supply, 1404 shapes
  pin shapes sha256 596b941cac686f9c158e2843b22b183a3e876624a5630c96e781627b97d20332

The pins and outline are those of S9, and the LEF's obstructions differ
from S9's in 12 rectangles along the bottom edge.

Not checked
-----------

- The views were not written again from the renamed database.
- SLVT share, routed utilization by ``make layout-figures``, and scan shift
  are in the top's record, which runs them on both levels.
