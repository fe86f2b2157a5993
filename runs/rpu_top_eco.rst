Top on the ECO slice: the tick size's repeaters and the reassembly (run TE1)
============================================================================

All eight slice instances take the ECO slice. Its outline, pins and
obstructions are the frozen slice's, so the top keeps its floorplan, cells and
wires in place. One thing changes at the top: the frozen slice leaves
``cfg_tick_size`` unread, and the ECO slice reads it.

Why the top changes
-------------------

The top of run T15 drives each bit of ``cfg_tick_size`` from the
register block to the eight slices over one wire along the spine. The slices'
timing views give their input pins no slew limit, so neither the flow nor
sign-off held these wires to one, and with T15's extracted parasitics 69 of
the 192 slice pins see more than the library's 320 ps, up to 957.4 ps at
``u_slice_4/cfg_tick_size[0]``. The frozen slice does not read these pins. The
ECO slice does, and it was signed off with a ``BUFx4_ASAP7_75t_R`` driving each
input, so the top must deliver a slew within the limit.

What the stages do
------------------

``make eco-top-tick`` (``flow/top/eco_tick.tcl``) reads T15's final database
and its extracted parasitics. It sets the library's limit on the design, so
that the timer also takes it at the slice pins, and keeps every net from
repair except the 70 nets that drive a tick size pin, and keeps the cells on
those nets at their size. Repair (``repair_design`` with a 25% slew margin and
200 um of wire at most) then adds repeaters to those nets. The stage removes
the fill within 3 um of each new cell, places the new cells with every other
cell locked, and fails if a frozen cell moved. It fills again, routes the
changed nets globally and in detail among the kept wires, checks antennas and
the router's markers, and extracts. It writes its layout to
``build/eco/top/layout``.

``make reassemble-top-eco`` (``flow/top/reassemble.tcl``) times that layout
on the ECO slice's views in both modes. It compares the views' abstract with
the slice in the top's database shape by shape, and checks every path into a
tick size pin for setup and hold at both corners in the functional mode and
the slew at each pin that the slice reads. In the shift mode the session
times no tick size path. The tick size registers sit behind ``u_regs``'s
configuration clock gate, and OpenSTA passes no rising edge through an ICG
cell whose SE pin is held at 1, as the shift constraints hold it, so those
registers launch nothing there. ``make flat-timing`` disconnects such pins
before it times the shift mode, and sign-off reads an ICG model that passes the
edge, so both time these paths. The session reports the shift mode's counts
and does not judge them. Only
when every check passes does the stage copy the layout's database, DEF,
netlist, parasitics and scan chain list to ``build/eco/top``. ``make
gds-top-eco`` writes the GDS with the ECO slice's GDS in each slice.

Run TE1
-------

Run TE1 built the ECO top on the views of the signed-off ECO slice (run E5)
with ``make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco``. The
views took 2 minutes, the tick size stage 25 minutes at 8 threads (detailed
routing 19 minutes, peak 10.0 GB, markers 713, 7, 3 and 0 after its passes),
the two timing sessions 3 minutes and the GDS 1 minute.

The stage lines are from ``reports/5_4_tick_size.summary.txt`` and
``reports/6_final.summary.txt``:

==============================================  =================  =================
figure                                          T15 (recorded)     TE1
==============================================  =================  =================
tick size pins over 320 ps, extracted           69 of 192          0 of 192
worst slew at a tick size pin                   957.4 ps           149.7 ps
cells added                                     -                  102 (93 BUFx16f,
                                                                   5 BUFx12f, 4 BUFx6f)
frozen cells resized, moved                     -                  0, 0
fill cells removed and placed again             -                  4,272, then 4,393
                                                                   filled in
nets routed again                               -                  149
router markers, antenna violations              -                  0, 0
setup WNS at WC, functional (flow's timing)     +66.6 ps           +66.6 ps
hold WNS at BC, at WC, functional               +9.5, +12.6 ps     +9.5, +12.5 ps
own cells, area                                 30,469,            30,571,
                                                5,110.5 um2        5,142.2 um2
SLVT share of own cells                         3.05%              3.0%
==============================================  =================  =================

The reassembly's checks on the ECO slice's views, functional mode:

======================================  ===============  ================
tick size paths                         WC               BC
======================================  ===============  ================
setup WNS (192 of 192 pins timed)       +347.3 ps        +695.2 ps
hold WNS (192 of 192 pins timed)        +247.2 ps        +101.5 ps
======================================  ===============  ================

The slice abstract has 2,934 shapes, and none differs from the slice in the
top's database. In the shift mode no tick size path is timed (see above),
and setup is
+4,515.2 ps at BC and hold +17.1 ps at BC, +34.6 ps at WC.

A first trial of the tick size stage on the views of run E4's slice gave the
same 102 repeaters and slews (4,268 fill cells removed); it was not kept.

Sign-off of TE1
---------------

``signoff run signoff/rpu_top_eco.toml --record -j 11`` took 47 minutes, of
which the DRC deck took 39. It ended in SIGNOFF FAIL with 28 checks passed,
the LVS well item open on its ``tool:`` row, and the mutants check failed.

==========================================  ================  ================
figure (sign-off)                           T15 (frozen)      TE1 (ECO)
==========================================  ================  ================
setup WNS, functional, SS / TT / FF (ps)    +43.8 / +170.3    +42.9 / +170.3
                                            / +240.0          / +240.0
hold WNS, functional, SS / TT / FF (ps)     +19.3 / +16.2     +19.3 / +16.2
                                            / +9.9            / +9.9
hold WNS, shift, SS (ps)                    +16.5             +15.5
clock slew at registers, TT                 59.0 ps           59.0 ps
port skew, functional, SS (bar 62.5 ps)     49.7 ps           49.7 ps
port skew, shift, SS (bar 500 ps)           59.9 ps           59.8 ps
static IR drop, VSS                         0.58%             0.58%
power on the workload, TT                   482.8 mW          483.8 mW
own cells, area                             30,469,           30,571,
                                            5,110.5 um2       5,142.2 um2
cells added / removed / resized / moved     -                 102 / 0 / 0 / 0
nets rerouted (sign-off's count)            -                 151
DRC markers on judged rules                 0                 0
LVS wells                                   5,448 reported    5,448 reported
                                            (``tool:`` row)   (``tool:`` row)
mutants caught, all / control               26/30, 19/20      25/30, 19/20
==========================================  ================  ================

The frozen check against T15's DEF passed all 8 items (ports, logic, clock
tree, placement, pins, pin order and the outline without the core, which a
DEF does not hold). The port skew is the same at both runs in each mode. An
earlier draft of this table set T15's functional figure beside the record's
``port_skew_ns``, which is the worst over both modes and comes from the shift
mode's 458 port registers. ``make well-taps`` on TE1's GDS finds 5,611
merged n-well pieces and none without a tap, as on T15.

The mutants drawn on the ECO RTL differ from those of the frozen RTL. Of the
five survivors, survivor 4 inverts a bit of the sell level's stop at
0xFFFFFE in ``u_slice_2``, which only the ``ticks`` run reaches, and that run
worked in slice 0 alone. The run now also moves levels into both stops from
one bit away in every slice (commit 32bb294), which fails on that fault in
``u_slice_2`` and ``u_slice_0`` and on the buy side's in ``u_slice_5``, in a
scratch copy of the RTL. Survivors 11, 25 and 29 change nothing at the ports:
the event FIFO never reaches its full count with a push pending, the bit of
slice 6's update queue is the listing's low bit, which is always 6's, and the
forward of a table write reaches only a cancel, which reads no level.
Survivor 16 is a clock-gate enable held at 1, which ``make gate-idle``
catches.

Second sign-off of TE1
----------------------

With the extended ``ticks`` run, ``signoff run signoff/rpu_top_eco.toml
--record -j 11`` ran again on the same layout (48 minutes) and ended in
**SIGNOFF OPEN** with 29 checks passed and the LVS well item open on its
``tool:`` row alone. Mutants passed at 26 of 30 (86.7%) and 19 of 20 control
mutants. Survivor 4 is caught, and survivors 11, 16, 25 and 29 remain. Every
timing, power and layout figure equals the first run's.

Flat timing
-----------

``make flat-timing-eco`` timed the ECO top with its eight ECO slices flat,
with the netlists and parasitics of TE1's and E5's sign-off runs. It passes
in every mode and corner, and every slice boundary is positive in both
directions (``build/checks-eco/flat_timing.txt``):

======  ======  ==========  =========  ==========================================
mode    corner  setup (ps)  hold (ps)  worst setup path
======  ======  ==========  =========  ==========================================
func    SS      +21.4       +17.1      inside ``u_slice_6``, ``u_pipeline.u_s1_data``
                                       to ``u_price_check.u_s2_new_rule``
func    FF      +240.0      +9.3
shift   SS      +4,055.2    +15.5
shift   FF      +4,351.4    +9.3
======  ======  ==========  =========  ==========================================

The worst hold path at SS leaves ``u_slice_7``'s event output for the egress
(+17.1 ps), and at FF it is a scan link inside ``u_slice_0`` (+9.3 ps). The
paths into the slices keep +209.5 ps of setup at SS, and the tick size's
paths +421.6 ps from the AXI side to its register.

Run TE2
-------

Run TE2 built the ECO top on the views of E6 with ``make eco-top-views
eco-top-tick reassemble-top-eco gds-top-eco`` at commit caf9406, from T19's
final database. The whole took 27 minutes (peak 12.4 GB). Since commit
55c8c19 the reassembly reads the SDC again after the SPEF, as the top's
final stage does.

==============================================  =================  =================
figure                                          T19 (recorded)     TE2
==============================================  =================  =================
tick size pins over 320 ps, extracted           11 of 192          0 of 192
worst slew at a tick size pin                   583.5 ps           145.4 ps
cells added                                     -                  72 (66 BUFx16f,
                                                                   6 BUFx12f)
frozen cells resized, moved                     -                  0, 0
fill cells removed                              -                  4,334
nets routed again                               -                  119
router markers, antenna violations              -                  0, 0
setup WNS at WC, functional (flow's timing)     +26.6 ps           +26.6 ps
hold WNS at BC, at WC, functional               +9.6, +19.5 ps     +9.6, +19.5 ps
own cells, area                                 34,753,            34,825,
                                                5,796.9 um2        5,819.6 um2
==============================================  =================  =================

The tick size paths on E6's views keep +424.7 ps (WC) and +723.2 ps (BC) of
setup and +43.7 ps (BC) and +134.7 ps (WC) of hold over all 192 pins, and
the abstract's 2,934 shapes equal the slice in the top's database. T19's
wires reach 583.5 ps of slew at ``u_slice_7/cfg_tick_size[0]``, fewer and
less than T15's 957.4 ps, since T19's repair passes upsized and split the
longest of them for slew.

The reassembly's shift-mode summary reads -18.1 ps of hold at BC, with three
paths from ``rst_n`` into the AXI slave at -11.0 to -2.1 ps in its report. Its
port budgets count from a mean clock arrival taken as a number when the SDC
is read (446.1 ps at BC in the shift mode). Sign-off takes the arrival at a
reference register's clock pin, and passes hold in the shift mode at every
corner on T19 (+10.2 ps at FF, its worst shift-mode hold) and
on TE2. The reassembly does not judge the shift mode's slack.

Sign-off of TE2
---------------

``signoff run signoff/rpu_top_eco.toml --record -j 7`` took 59 minutes beside
the top's sign-off and ended in **SIGNOFF OPEN rpu_top_eco: 29 passed; open:
lvs**, the LVS well item open on its ``tool:`` row alone (5,456 n-wells
reported, as on T19).

==========================================  ================  ================
figure (sign-off)                           T19 (frozen)      TE2 (ECO)
==========================================  ================  ================
setup WNS, functional, SS / TT / FF (ps)    +25.4 / +122.3    +25.4 / +122.3
                                            / +172.6          / +172.6
hold WNS, functional, SS / TT / FF (ps)     +19.5 / +15.9     +19.5 / +15.9
                                            / +10.2           / +10.2
setup WNS, shift, SS (ps)                   +4,257.8          +4,249.1
clock slew at registers, TT                 51.2 ps           51.2 ps
port skew, functional, SS, core / AXI       34.7 / 18.1 ps    34.7 / 18.1 ps
static IR drop, VDD / VSS                   0.56% / 0.56%     0.56% / 0.56%
power on the workload, TT                   483.1 mW          484.1 mW
own cells, area                             34,753,           34,825,
                                            5,796.9 um2       5,819.6 um2
cells added / removed / resized / moved     -                 72 / 0 / 0 / 0
nets rerouted (sign-off's count)            -                 122
DRC markers on judged rules                 0                 0
LVS wells                                   5,456 reported    5,456 reported
                                            (``tool:`` row)   (``tool:`` row)
mutants caught, all / control               26/30, 19/20      27/30, 19/20
==========================================  ================  ================

The frozen check against T19's DEF passed all 8 items. Of the ECO top's 30
mutants one was set aside by sign-off and 27 caught.

``make flat-timing-eco`` timed TE2 with its eight ECO slices flat, from the
netlists and parasitics of TE2's and E6's sign-off runs. It passes in every
mode and corner, and every slice boundary is positive
(``build/checks-eco/flat_timing.txt``):

======  ======  ==========  =========  ==========================================
mode    corner  setup (ps)  hold (ps)  worst setup path
======  ======  ==========  =========  ==========================================
func    SS      +20.1       +16.8      inside ``u_slice_6``, ``u_pipeline.u_s2_data``
                                       to ``u_price_check.s3_sell_level_change``
func    FF      +172.6      +6.1
shift   SS      +3,987.0    +16.8
shift   FF      +4,289.4    +6.1
======  ======  ==========  =========  ==========================================

The transfers between the clocks keep +29.9 ps (AXI to core) and +25.4 ps
(core to AXI) of setup at SS and +13.3 ps and +11.5 ps of hold at FF, as on
T19 with S11.

``make idle-power-eco`` ran the bench's ``idle`` and ``workload`` windows at
gate level on the netlists of TE2's and E6's sign-off runs, with their TT
parasitics, under the one-tick-inside rule (96 minutes, most of it the
Verilator build). It passes at 7.88% against the 15% allowed:

.. code-block:: text

   mW                        internal   switching     leakage       total
   idle                        0.3408      0.2583      1.7481      2.3471
     top's own cells           0.3270      0.2261      0.0688      0.6219
     rpu_slice x8              0.0138      0.0322      1.6793      1.7252
   full load                  17.6216     10.5710      1.6030     29.7957
   annotated       idle: 100.00% of 1799175 pins (saif 1799175, unannotated 0)
   parasitics on   top 98.37% of 35278 drivers, rpu_slice 98.29% of 57220 drivers in each of 8 instances
   ratio           7.88% of full load, limit 15%
   IDLE POWER PASS

TE1 and E5 gave 8.01% (2.364 of 29.528 mW). ``make release-figures`` then
printed every figure of S11, T19, E6 and TE2 and passed.
