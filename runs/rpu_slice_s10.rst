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

To be completed with the run's figures.
