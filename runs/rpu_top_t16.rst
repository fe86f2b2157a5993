Top: run T16, the first top on the mended RTL
=============================================

Run T16 built the top with ``make gds-top`` at commit 630bc27, on the views
that ``make abstract-slice`` wrote from S11's final database. Its RTL has the
13-deep reject buffer, the TICK_SIZE guard on unanswered orders, and SDCs
that give transfers between ``core_clk`` and ``axi_clk`` 100 ps of pin skew
(140 ps setup and 108 ps hold uncertainty). It was stopped at the start of
detailed routing, since global routing ended 126 ps short of setup.

Synthesis gave 26,705 of the top's own cells and 8,143 flops, against T15's
23,584 and 7,277. The first start stopped in the scan stitch::

  Error: scan_stitch.tcl, 19 the domains need 19 chains of at most 450 flops

The top's 18 chains were allowed up to the limit of 500 flops (the stitch's
change in commit ad16916), and the run went on from the stitch: 8,060 ``clk`` flops in
17 chains of 474 or 475, and 83 ``axi_aclk`` flops in one.

Flow figures
------------

=================  ==========  ==========  ===========  ==========
stage              own cells   hold cells  setup (ps)   hold (ps)
=================  ==========  ==========  ===========  ==========
4_cts              34,312      2,209       -288.5       +2.0
5_1 global route   35,454      1,136 more  -126.2       -20.2
=================  ==========  ==========  ===========  ==========

Setup at WC and hold at BC, from the flow's summaries. Global routing ended
with no overflow. T15 had 1,146 hold cells at the tree and 516 at global
routing.

Diagnosis
---------

The worst paths at global routing, at WC::

  -126.2  ord_valid -> u_ingress.u_skid_gate.u_cell (clock gating check)
  -103.3  rst_n -> u_regs.u_axi_slave.access_write
   -88.3  u_regs.u_axi_slave.read_word[0] -> u_regs.ctrl[0]
   -82.8  u_regs.u_axi_slave.access_write -> u_regs.access_rdata[10]

- The TICK_SIZE guard read ``ord_ready``, so the ingress's ready register
  drove the register block at the die's centre as well as the west port. The
  take logic that enables the skid gate sat at x = 386 um and the gate at
  x = 20 um, with six wire buffers between them. The port registers' gated
  clock, whose gate sat between the two (x = 89 um), came 250 ps late at WC
  (``clock_split_13`` at 1,074.7 ps against a core target of 826.1 ps), and
  hold repair then padded the ``ord_data`` inputs by up to 200 ps.
- The AXI tree was balanced to the register block's core registers as they
  read at that step, 963.8 ps at WC. Those registers ended at 873.4 ps after
  the tree's repair and 848.2 ps at global routing, so the AXI registers were
  139.5 ps late at WC (7.7 ps at BC) and the transfers from the AXI domain
  into the core missed by up to 88 ps with the 140 ps setup uncertainty.
- ``rst_n`` into the AXI slave carries the pin skew too. Hold padding on the
  ``rst_n`` trunk (an HB4xp67 and a BUFx2, 221 ps at WC) made those paths
  103 ps short at WC.
- The spine registers of columns 1 and 2 came 28 to 76 ps after their slices'
  registers (T15: -6.1 to 38.2 ps).

Changes for the next run (commit ad16916)
-----------------------------------------

- The TICK_SIZE guard keeps its own register of CTRL bit 0 cleared at the last
  edge, which implies ``ord_ready`` low, and ``ord_ready`` drives the port
  alone again.
- The AXI tree is aimed no later than the core tree's target.
- The ``rst_n`` paths into the AXI slave and the spine skew of columns 1 and
  2 are not addressed by a change of their own, and are judged again at the
  next run's global routing.

Run T17
-------

Run T17 (commit ad16916) took the top from synthesis to the tree with those
two changes and was stopped there. The AXI registers ended 84.5 ps after the
block's core registers at WC, which again moved 59 ps earlier in the tree's
repair (849.8 to 790.6 ps). Setup at WC was -223.4 ps after the tree's repair,
on the same ``ord_valid`` path into ``u_skid_gate``: the take logic still sat
at the spine, since the gate's enable ``skid_load`` needs ``port_free``, which
comes from the credit counters there, whatever drives ``ord_ready``. ``rst_n``
into the AXI slave missed by up to 212 ps and into ``u_regs.u_config_gate``
by 157 ps.

Changes for T18 (commit f32e9b5):

- The skid gate opens on each take while the port register is full, from
  signals at the west port alone. That covers every ``skid_load``, and a take
  never overwrites a held order, since ``ord_ready`` is low while the skid
  buffer is valid. ``make gate-idle`` first failed on an enable of ``take``
  alone (the gate open under the stopped unit clock in 315 cycles), and
  passes on ``take & port_valid``.
- ``rst_n``'s loads in the AXI slave get a branch of their own before the
  tree's repair.

Run T18
-------

Run T18 (commit f32e9b5) took the top from synthesis to GDS. The split of
``rst_n`` found no net that held both AXI-slave loads and others, so it
changed nothing, and the ``rst_n`` paths came right with the AXI tree aimed at
the core target.

=================  ==========  ==========  ===========  ==========
stage              own cells   hold cells  setup (ps)   hold (ps)
=================  ==========  ==========  ===========  ==========
4_cts              33,232      1,962       -55.7        +9.8
5_1 global route               +781        +1.1         -10.4
=================  ==========  ==========  ===========  ==========

At the tree the AXI registers were 14.7 ps after the block's core registers at
WC and 5.2 ps before them at BC, and the worst path was ``ord_valid`` into
the port register's gate (-55.7 ps). Global routing repaired setup to +1.1 ps
at WC with no overflow, and ``rst_n``'s worst setup slack was +1.1 ps.

The repair stage after routing read -33.9 ps of setup and -26.8 ps of hold
with extracted parasitics, and its repairs left +19.5 ps and -15.6 ps before
routing 1,204 nets again. The router then stopped on a pin without access
points (DRT-1231 at ``u_egress...value[103]/SI``), and the stage's retry did
not find the pin's name in its log, whose line was written later. With commit
f11029e the stage routes every signal net again along its guides in that
case, and the stage was run again from the routed database.

Detailed routing itself (5_2) had ended with 0 markers and 34,030 of the
top's own cells. The second run of the repair stage repeated the same repairs
(536 hold cells, 115 drivers upsized and 28 wires split for slew), met the same
DRT-1231, destroyed the wires of all 34,441 routed nets and routed the top
again. The router then held at 43 markers over its last iterations, and the
stage stopped on them::

  5_3_eco: nets routed again 35645
  5_3_eco: router DRC markers 43
  Error: eco.tcl, 344 43 router DRC markers

Of the 43, 30 are cut spacing (``Lef58CutSpacingTable``), 6 end-of-line
keep-outs, 3 shorts and 3 metal spacings, mostly on M2 and M3 in the spine
(x = 146 to 154 um and 549 um, y = 167 to 193 um). No final database or GDS
was written, and sign-off did not run. The next run starts from T18's routed
database (5_2), which had no marker. That run should find the pin that
loses its access points without rerouting everything: the log line comes too
late for the retry to read it.

Run T19
-------

Run T19 is T18's layout taken on from its routed database (5_2, 0 markers)
with the repair stage after routing of commit caf9406. The stages before
routing were not run again.

- The first pass (5_3) read the router's messages as a string, so its first
  session found the pin of T18's stop, the ``SI`` pin of
  ``u_egress...g_entry[0].value[103]`` on net ``_01264_``, and put the net on
  the pass's retry list. A second detailed routing in the same session had
  held 210 markers that its iterations no longer worked on (215 at the fifth
  iteration, 210 from the sixth to the 64th, each taking no time), as T18's
  full reroute had held 43, so a retry now runs in a new session. The second
  session routed the pass's 1,205 nets, ``_01264_`` among them, with 0
  markers.
- The final stage then read -46.1 ps of hold at BC and -54.7 ps at WC on
  ``rst_n`` into the AXI slave. It had read the SDC before extraction, so the
  port budgets counted from a mean clock arrival measured on estimated wires
  (439.1 ps at BC, against 466.7 ps on the extracted wires). The final stage
  now reads the SDC again after the SPEF, as sign-off does. Read that way, the
  same database gave +23.6 ps of setup at WC and -18.5 ps (BC) and -19.8 ps
  (WC) of hold on 19 endpoints: ``rst_n`` into ``axi_arready``,
  ``axi_awready`` and ``axi_wready``, which the first pass's setup repair had
  taken back with threshold swaps on the ``rst_n`` trunk, and column 3's merge
  register into the east buffer, whose clock arrives 117 ps later.
- The second pass (5_4) added 19 hold buffers (137 cells with the slew
  repair) and routed 316 nets with 0 markers. Extracted, it left -11.8 ps of
  hold at BC on five endpoints of column 3's east buffer: its BUFx2 hold
  buffer there (``hold16050``) came out about 24 ps short of its estimate.
- The third pass (5_5) may use the kit's delay cells. A first try with a
  20 ps margin in place of 12 ps found 7,893 endpoints under it and was
  stopped during its hold repair. With 12 ps and the delay cells it found 44,
  added 22 cells and routed 51 nets with 0 markers.

::

  5_5_eco: routed, extracted: setup WNS 26.6 ps at WC, 174.6 ps at BC; hold WNS 13.5 ps at WC, -11.8 ps at BC
  5_5_eco: repaired, new nets unextracted: setup WNS 26.6 ps at WC, 174.6 ps at BC; hold WNS 13.5 ps at WC, 9.6 ps at BC
  6_final: setup WNS 26.6 ps, TNS 0.0 ps at WC
  6_final: hold WNS 9.6 ps, TNS 0.0 ps at BC
  6_final: hold WNS 19.5 ps, TNS 0.0 ps at WC

=================  ==========  ============  ===========  ============  ===========
stage              own cells   cells added   setup (ps)   hold (ps)     nets routed
=================  ==========  ============  ===========  ============  ===========
5_2 routed         34,030                    -33.9        -26.8
5_3 first pass     34,594      564           +23.6        -18.5         1,205
5_4 second pass    34,731      137           +26.6        -11.8         316
5_5 third pass     34,753      22            +26.6        +9.6          51
=================  ==========  ============  ===========  ============  ===========

Setup at WC and hold at BC, each pass's figures as the next pass (and the
final stage) read them, extracted, with the SDC read after extraction.

The first two passes ran before their script took the pass's name, hold
margin and delay cells from the make rule (commits d8e8ea4 and caf9406).
Those changes leave what the two passes do unchanged, so their databases were
kept and their hashes written again by hand; ``make`` from an empty build
folder runs all three passes, and the first pass's first session stops on the
same pin.

In the final stage the spine registers of column 2 are clocked 61.0 ps after
the slices' registers at WC (50.6 ps at BC), and the other columns -4.4 to
+13.3 ps. At the register block the ``axi_clk`` registers are 1.7 ps before
the ``core_clk`` registers at WC and 20.6 ps before them at BC.

Sign-off of T19
---------------

``signoff run signoff/rpu_top.toml --record -j 7`` took 57 minutes, of which
the DRC deck took most, beside the ECO top's flow. It ended in
**SIGNOFF OPEN rpu_top: 28 passed; open: lvs**. The open item is the LVS
well item, which reports 5,456 n-wells without a tap (5,448 on T15), all in
the north row, and which ``signoff/pending`` lists with a ``tool:`` reason.

==========================================  ====================  ====================
figure (sign-off)                           T15                   T19
==========================================  ====================  ====================
setup WNS, functional, SS / TT / FF (ps)    +43.8 / +170.3        +25.4 / +122.3
                                            / +240.0              / +172.6
hold WNS, functional, SS / TT / FF (ps)     +19.3 / +16.2         +19.5 / +15.9
                                            / +9.9                / +10.2
setup WNS, shift, SS (ps)                   +4,300.2              +4,257.8
clock slew at registers, TT                 59.0 ps               51.2 ps
port skew, functional, SS, core / AXI       49.7 / 17.5 ps        34.7 / 18.1 ps
static IR drop, VDD / VSS                   0.49% / 0.58%         0.56% / 0.56%
power on the workload, TT                   482.8 mW              483.1 mW
own cells, area                             30,469, 5,110.5 um2   34,753, 5,796.9 um2
DRC markers on judged rules                 0                     0
LVS shorts, opens                           0, 0                  0, 0 of 35,849 nets
mutants caught, all / control               26/30, 19/20          26/30, 19/20
coverage, lines and branches                100%                  100%
==========================================  ====================  ====================

The worst setup path at SS and TT is ``rst_n`` into the AXI slave's read
data gate (``u_regs.u_axi_slave.u_read_data_gate``), which carries the
140 ps setup uncertainty between the clocks, and the worst hold path at SS is
a scan link from ``u_distribute.reject_data[81]`` into the egress buffer of
column 1. The DRC deck ran on 601 of the die's 3,002 windows, with 186,640
markers in the 17 rule classes that stock blocks break too, which sign-off
does not judge.

Flat timing and the project's checks on T19
-------------------------------------------

``make flat-timing`` timed T19 with its eight S11 slices flat, from both
sign-off runs' netlists and parasitics. It passes in every mode and corner,
and every slice boundary is positive (``build/checks/flat_timing.txt``):

======  ======  ==========  =========  =============================================
mode    corner  setup (ps)  hold (ps)  worst setup path
======  ======  ==========  =========  =============================================
func    SS      +25.4       +16.0      ``rst_n`` into the AXI read data gate
func    FF      +172.6      +6.5
shift   SS      +4,005.5    +16.0      ``scan_in[97]`` into ``u_slice_4``
shift   FF      +4,304.3    +6.5
======  ======  ==========  =========  =============================================

The transfers between the clocks, with the 100 ps pin skew in their
uncertainty, keep +29.9 ps (AXI to core) and +25.4 ps (core to AXI) of setup
at SS, and +13.3 ps and +11.5 ps of hold at FF.

- ``make scan-shift``: the slice passes with 22 chains and 9,035 flops in
  114 s, and the top with 194 chains and 80,424 flops (83 to 475 a chain) in
  1,287 s.
- ``make well-taps`` on T19's GDS: 5,611 merged n-well pieces, 34,269 tap
  areas, none without a tap.
- ``make layout-figures``: slice utilization 53.04%, channels 9.98 to
  10.03 um, the longest chain 475 flops; the check notes the top's 17 core
  chains of 474 and 475 flops as over the plan's 450, within the limit of 500.
- ``make slvt-share``: slice 11.07%, top 3.31%.
- ``make idle-power`` on T19 and S11: 2.240 mW idle against 29.272 mW at full
  load at TT, 7.65% against 15% (T15 and S10: 7.76%), every pin annotated and
  parasitics on 98.37% of the top's drivers and 98.21% of each slice's. The
  run took 80 minutes beside the other checks.

``make release-figures`` then printed the table of S11, T19, E6 and TE2 and
failed, as it must, on the one report that was missing, the ECO's idle
power, which was still building its gate-level bench. The table counts 3,410
hold cells in T19's final database. Once ``make idle-power-eco`` had run on
TE2 and E6 (7.88%, ``runs/rpu_top_eco.rst``), it printed every figure and
passed.

The LVS well item again
-----------------------

``signoff run signoff/rpu_top.toml --only lvs`` ran twice more on T19's GDS
with sign-off 1.6d (472 s, then 511 s in the next session). Each time six of
its seven items passed again, and the wells item gave the same count and the
same first five points:

.. code-block:: text

   fail wells: 5456 n-wells reach no tap (fill every row): 741.816,276.27 um,
     548.184,276.27 um, 640.998,276.27 um, 447.366,276.27 um, 649.908,297.33 um
     and 5451 more

``make well-points`` on T19's GDS, given those five points, found each one
inside a merged n-well piece of ``u_slice_6`` or ``u_slice_7`` (both FS) that
holds six or seven tap areas, and passed. The item stays on its ``tool:``
row.

.. code-block:: text

   point 741.816 276.270 um
     merged n-well piece   709.632 276.135 774.000 276.405 um, 6 tap areas in it
     tap cell              u_slice_7 (rpu_slice, FS, at 590.832 213.360 um) / TAP_TAPCELL_ROW_326_2_3556
   PASS every point lies in an n-well piece that holds a tap

T19 rebuilt by make
-------------------

T19's first two repair passes had been run before their script took the
pass names and hold margin from the make rule, and their hashes were written
again by hand. To show that ``make`` alone gives T19, ``make gds-top
TOP_BUILD=build/top-repro`` built the top from synthesis in an empty folder at
the flow's 4 threads, on S11's database and GDS, in 168 minutes. Synthesis
first had to be made to work in the folder given by ``TOP_BUILD``, since it
had always cleaned and written ``build/top`` (commit 55cfedb).

The first repair pass stopped in its first session on the pin that T19's had
stopped on, added that pin's net to the retry list and ended in a second
session. Every stage's summary equals T19's, and so do the final files:

=====================  ==========================================================
file                   against T19
=====================  ==========================================================
``1_2_yosys.v``        the same file
``6_final.def``        the same file (MD5 ``acc5a6f3dd0c1eb7cef90f9f280e05df``)
``6_final.v``          the same file
``6_final.spef``       the same but for the ``*DATE`` line
``6_final.gds``        no difference reported by ``strmcmp``
=====================  ==========================================================

============================  ========
stage                         minutes
============================  ========
synthesis and slice views     3
floorplan to global route     16
detailed routing              36
repair pass 5_3 (2 sessions)  59
repair pass 5_4               26
repair pass 5_5               26
final and GDS                 2
============================  ========

The slice was not rebuilt here.
