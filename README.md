# Maladra-RPU

Maladra-RPU is the price-band reprice subsystem of an exchange order-entry
ASIC, in ASAP7 at 800 MHz. One copy owns 2,048 listings. Orders enter on the
west edge, band and quote updates on the north edge, and order events leave on
the east edge. Eight identical hardened slices (`rpu_slice`, 256 symbols and
512 resting orders each, 11 SRAM macros each) stand in two rows of four
around the top's spine (`rpu_top`). A slice checks every order against the
band and the protected quote of its symbol, rests a locking, crossing or
out-of-band order at the repriced price, and moves or releases its resting
orders whenever the band or quote changes.

![Routed top level](runs/rpu_top_routed.png)

**Status: the RTL now carries the mends of three faults at the ports of
`rpu_top` and times the transfers between `clk` and `axi_aclk` with 100 ps of
pin skew (commit 600278e and later), and its layouts are being rebuilt. The
mended slice (run S11) and its one-tick-inside ECO (run E6) are signed off,
each in SIGNOFF PASS. The top on S11 is not yet closed: run T18 met setup
at global routing and routed with no marker, but its repair stage after
routing stopped on 43 router markers, so no final top exists and sign-off has
not run on it. Neither design is signed off at this RTL. The sections below on release 1.0
and the targets give the layouts of the RTL before the mends (S10, T15, E5,
TE1), which no longer match it.** The faults, their tests and the new
layouts are under The mended ports below.

RTL freeze is declared at commit
f5cd243: from there on, an RTL change needs a reason from a report, a review
finding or a failing test. The changes since are the mends of three failing
tests (commit 600278e) and two made for the top's timing reports (commits
ad16916 and f32e9b5). Before them, the slice (run S10,
flow of commit e1a9cd2) ended its recorded sign-off run in **SIGNOFF PASS**
with 28 checks passed, every mode and corner met. The top (run T15, built by
`make gds-top` at commit efc6c11 on the views written from S10's final
database) ended its recorded sign-off run in SIGNOFF OPEN with 28 checks
passed and one open: the LVS well item, which reports 5,448 n-wells without a
tap where the project's `make well-taps` finds every merged n-well piece
tapped. It is listed in `signoff/pending` with a reason that starts with
`tool:`, so nothing of the design holds the top open. The records are
`runs/rpu_slice_s10.rst` and `runs/rpu_top_t15.rst`.

The ECO variant takes the one-tick-inside rule into S10's signed-off layout.
The ECO slice (run E5, flow of commit 1730d55) ended its recorded sign-off run
in **SIGNOFF PASS** with 29 checks passed, the outline, pins and pin order
frozen against S10. The top that carries it (run TE1, flow of commit 12522e7)
is T15's layout with 102 repeaters on the tick size's wires, which the ECO
slice reads. Its first recorded sign-off run failed mutants at 25 of 30
caught, where 26 are needed. After the bench's `ticks` run was extended
(commit 32bb294), its second recorded run ended in SIGNOFF OPEN with 29
checks passed, the frozen check against T15 and mutants (26 of 30) among
them, and the LVS well item open on its `tool:` row alone. The records are
`runs/rpu_slice_eco.rst` and `runs/rpu_top_eco.rst`.

## The mended ports

Three faults were found at the ports of `rpu_top`. Each has a bench run that
fails on the RTL before the mend (commit b4982a2) and passes after it, on the
frozen design and on the ECO.

| fault | mend | bench run | before | after |
|---|---|---|---|---|
| rejected orders mixed with valid ones held the west port below one order per cycle | reject buffer and credits 13 deep, the loop of 5 plus the 8 cycles by which a REJECTED event made at the top overtakes a slice's event (plan, Credit loops and FIFO depths) | `mixes` | 0.7172 to 0.9898 orders per cycle over seven mixes | 1.0000 in every mix |
| a TICK_SIZE write was carried out while orders taken before order entry closed were unanswered | the write needs CTRL bit 0 clear since the last edge, every order taken answered on the evt port and RESTING at 0 (interface specification, Registers) | `tickguard` | OKAY with 24 orders unanswered; on the ECO the held buys were REPRICED at 1,000 | SLVERR until every order is answered, then carried out |
| releases, MOVED events and sweeps waited for a stream of updates at one every two cycles | a release, announcement or sweep start that has waited 16 cycles takes the next free symbol-table cycle ahead of an update | `scanwait` | over 4,000 cycles | MOVED at 87 cycles (bound 115), the sweep's MOVED at 339 (bound 432) |

The transfers between `clk` and `axi_aclk` are timed with 100 ps of pin skew
either way (140 ps setup and 108 ps hold uncertainty between the two clocks, in
both modes), which the plan derives and the integration and hand-off notes ask
of the chip. CI now applies the ECO patch and runs the ECO configurations'
function checks beside the frozen ones.

The mended RTL needs new layouts of every level:

| run | level | result | figures | record |
|---|---|---|---|---|
| S11 | slice, flow at 10 threads | SIGNOFF PASS, 28 checks | setup +29.9 / +164.9 / +233.0 ps and hold +19.5 / +12.7 / +6.4 ps at SS / TT / FF; 53,907 cells, 53.04%; 59.41 mW; mutants 28 of 30 and 18 of 20 | `runs/rpu_slice_s11.rst` |
| E6 | ECO of S11 | SIGNOFF PASS, 29 checks, frozen against S11 | setup +20.0 / +167.5 / +233.8 ps, hold +18.0 / +10.6 / +5.9 ps; 2,417 cells added; 54.06%; 59.53 mW; mutants 29 of 30 and 18 of 20 | `runs/rpu_slice_eco.rst` |
| T16, T17 | top on S11 | stopped at global routing and at the tree | setup -126.2 and -223.4 ps at WC (flow) | `runs/rpu_top_t16.rst` |
| T18 | top on S11 | repair stage after routing stopped on 43 router markers | global routing: setup +1.1 ps at WC, hold -10.4 ps at BC, no overflow; routed with 0 markers; after the routed repair, +19.5 ps and -15.6 ps before routing again | `runs/rpu_top_t16.rst` |

## Release 1.0

Release 1.0 is the frozen design and its ECO variant at both levels, with the
hand-off views of `make handoff` and the notes in `doc/handoff.rst`. The
release notes are in `doc/release.rst`. Release run R1 (`make signoff` from a
fresh clone of commit 20a0ed6 with an empty build folder, 6 h 14 min) rebuilt
every layout, and each final DEF is the same file as S10's, T15's, E5's and
TE1's. Every figure of its recorded runs and checks equals the figure in the
tables below. The record is `runs/release_1_0.rst`.

| design | recorded sign-off run | `signoff run --release` |
|---|---|---|
| `rpu_slice` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `rpu_top` | SIGNOFF OPEN, 28 passed, LVS well item on its `tool:` row | SIGNOFF FAIL, 29 passed, held open by the `tool:` row alone |
| `rpu_slice`, ECO | SIGNOFF PASS, 29 checks | SIGNOFF PASS |
| `rpu_top`, ECO | SIGNOFF OPEN, 29 passed, LVS well item on its `tool:` row | SIGNOFF FAIL, 30 passed, held open by the `tool:` row alone |

Only `tool:` rows hold the two tops' release runs open, and a release allows
no open item, so the tops are not signed off. Of the project's checks in R1,
all passed but idle power, whose Verilator build the kernel stopped for
memory beside two top sign-off runs. Rerun alone in the same checkout after
R1, `make idle-power` passed at 7.76% (2.250 of 28.988 mW at TT), as in the
table below, and `make idle-power-eco` passed at 8.01% (2.364 of 29.528 mW).

## Targets and results

These are the figures of the layouts of the RTL before the mends. Slice
figures are from sign-off's recorded run on S10, top figures from its
recorded run on T15, at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty, unless a row names the flow's reports (OpenRCX
parasitics at WC and BC) or another run. S10 is at commit e1a9cd2 (slice
sign-off with the configuration of commit 6be05a9), T15 at commit efc6c11.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup +20.6 ps at SS, +161.1 ps at TT, +225.5 ps at FF; top: +43.8 ps at SS, +170.3 ps at TT, +240.0 ps at FF (T11: +13.1 ps at SS) | S10, T15 sign-off |
| hold | no miss at any corner | slice: +21.4 ps at SS, +13.9 ps at TT, +6.5 ps at FF; top: +19.3 ps at SS, +16.2 ps at TT, +9.9 ps at FF in the functional mode | S10, T15 sign-off |
| scan shift mode | 10 ns | slice: setup +4,480 ps, hold as in the functional mode; top: setup +4,300 ps at SS, hold +16.5 ps at SS, +16.2 ps at TT, +9.9 ps at FF (T11: -47.7 ps at SS on three `scan_in` paths) | S10, T15 sign-off |
| clock slew at registers | at most 60 ps at TT | slice 46.3 ps; top 59.0 ps (T11 58.0 ps, T9 219.8 ps) | S10, T15 sign-off |
| port skew | at most 62.5 ps | slice 35.7 ps at SS; top 49.7 ps at SS (T11 46.1 ps, T9 200.7 ps), AXI 17.5 ps against 125 ps | S10, T15 sign-off |
| slew | at most 320 ps | slice: no pin over (310 ps at SS); top: no pin over in either mode, worst 311.1 ps at SS (T11: 15 pins over at SS, 33 at FF) | S10, T15 sign-off |
| top clock trees | balanced | spine registers -6.1 to 38.2 ps after the slices' registers per column at WC; AXI registers 0.4 ps before the core registers at the register block at WC, 19.2 ps before at BC | T15 final report |
| slice clock tree | recorded | 317.0 ps insertion at WC, 202.4 ps at BC, 67.0 ps skew | S10 final report |
| orders per cycle | 100% | 100% | bench run `workload` (S10 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned about 50,300 (corrected) | 50,316 after synthesis, 53,782 routed with 1,918 hold cells (S8: 5,156) | S10 |
| top's own cells | planned about 23,600 (corrected) | 23,584 after synthesis, 30,469 routed with 1,879 hold cells (1,146 at the tree, 516 at global routing with the shift mode, 217 after routing; T11: 1,825, T9: 17,258) | T15 |
| SLVT share | at most 28% of cells per level | slice 11.15%, top 3.05% | `make slvt-share` (S10, T15) |
| slice utilization | 53% after routing | 53.01% | `make layout-figures` (S10) |
| slice outline | at most 28,800 um2 | 183.6 x 153.36 um, 28,156.9 um2 | S10 sign-off goals |
| die | at most 301,000 um2 | 784.4 x 376.72 um, 295,499 um2 | T15 sign-off goals |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` (T15) |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 424 | `make layout-figures` (S10, T15) |
| scan shift simulation | every chain shifts | passes: slice 22 chains and 9,035 flops in 69 s, top 194 chains and 79,557 flops in 766 s | `make scan-shift` (S10, T15) |
| static IR drop | 1.0% slice, 2.0% top | slice 0.66% (VDD), 0.68% (VSS); top 0.49% (VDD), 0.58% (VSS), fed from the modelled bumps | S10, T15 sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers; top: DRC passes (0 markers on the judged rules in the 601 of 3,002 windows that the deck ran on, 182,103 in stock-block rule classes not judged), 0 router markers, 0 shorts and 0 opens in 31,647 nets; LVS passes but for its well item (5,448 n-wells reported without a tap, in the mirrored north row); `make well-taps` finds 5,611 merged n-well pieces and none without a tap | S10, T15 sign-off, `make well-taps` (T15) |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 18 of 20; top 26 of 30 and 19 of 20. `make gate-idle` catches the five survivors that sit in clock-gate enables | S10, T15 sign-off |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches | S10 sign-off |
| clock gates when idle | closed in the idle window, open with work | 0 gates open in the 3,984 idle cycles, 0 cycles closed while needed, 1,110 gates | `make gate-idle` |
| idle standard-cell power | at most 15% of full load | 7.76% (2.250 of 28.988 mW at TT), every pin annotated (T8 and S8: 6.68%) | `make idle-power` (T15, S10) |
| flat timing, both levels | no miss in any mode at SS and FF | functional mode: setup +20.6 ps at SS (inside `u_slice_1`) and +240.0 ps at FF, hold +17.8 ps at SS and +6.5 ps at FF; shift mode: setup +4,072.9 ps at SS, hold +16.5 ps at SS and +6.5 ps at FF (T11: hold -3.7 ps at SS out of `u_slice_7`, -47.7 ps on `scan_in`). Every slice instance's boundary slack is positive in both directions, modes and corners; the table is in `runs/rpu_top_t15.rst` | `make flat-timing` (T15, S10) |
| power on the workload | recorded | slice 59.47 mW at TT; top 482.8 mW at TT, 475.7 mW of it in the eight slices | S10, T15 sign-off |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 28 checks; top: SIGNOFF OPEN, 28 checks passed, the LVS well item open as a fault of the tool (`tool:` row) | S10, T15 |

### The one-tick-inside ECO

Figures of the ECO slice are from sign-off's recorded run on E5, of the top
that carries it from its second recorded run on TE1 (the layout and timing
figures of both TE1 runs are equal), and the flat figures from
`make flat-timing-eco` on E5 and TE1's first run.

| figure | frozen design | ECO design | source |
|---|---|---|---|
| slice setup WNS at SS, TT, FF | +20.6, +161.1, +225.5 ps | +21.4, +159.2, +223.7 ps | S10, E5 sign-off |
| slice hold WNS at SS, TT, FF | +21.4, +13.9, +6.5 ps | +26.2, +16.2, +9.3 ps | S10, E5 sign-off |
| slice changes against S10 | - | 2,819 cells added, 0 removed, 23 resized, 0 moved, 27,424 nets rerouted; outline, pins and pin order equal | E5 sign-off, frozen check |
| slice cells, utilization | 53,782, 53.01% | 56,601, 54.2% | S10, E5 sign-off |
| worst path through the new logic | - | setup +22.0 ps at SS, hold +53.5 ps at FF | `make eco-paths` (E5) |
| top setup WNS at SS, TT, FF | +43.8, +170.3, +240.0 ps | +42.9, +170.3, +240.0 ps | T15, TE1 sign-off |
| top hold WNS at SS, TT, FF | +19.3, +16.2, +9.9 ps | +19.3, +16.2, +9.9 ps | T15, TE1 sign-off |
| top changes against T15 | - | 102 repeaters on the tick size's nets, 0 cells removed, resized or moved, 151 nets rerouted | TE1 sign-off, frozen check |
| slew at the slices' tick size pins | 957.4 ps (unread) | 149.7 ps | T15, TE1 reassembly |
| flat timing, functional | setup +20.6 / +240.0 ps, hold +17.8 / +6.5 ps at SS / FF | setup +21.4 / +240.0 ps, hold +17.1 / +9.3 ps | `make flat-timing`, `make flat-timing-eco` |
| flat timing, shift | setup +4,072.9 / +4,363.9 ps, hold +16.5 / +6.5 ps | setup +4,055.2 / +4,351.4 ps, hold +15.5 / +9.3 ps | the same |
| power on the workload, TT | slice 59.47 mW, top 482.8 mW | slice 59.60 mW, top 483.8 mW | sign-off |
| mutants caught | slice 28 of 30, top 26 of 30 | slice 29 of 30 (28 in E5, before the `edges` run's sweeps of symbols 160 to 167; 29 in R3's release sign-off), top 26 of 30 (TE1; 25 before commit 32bb294) | sign-off |
| well taps of the top's GDS | 5,611 pieces, none untapped | 5,611 pieces, none untapped | `make well-taps` |
| SLVT share of cells | slice 11.15%, top 3.05% | slice 11.99%, top 3.04% | `make slvt-share` on E5, TE1 |
| slice utilization after routing (53%) | 53.01% | 54.20%, over the check's 0.5-point tolerance: the ECO's 324.7 um2 of cells go into the frozen outline | `make layout-figures` on E5, TE1 |
| channels, scan chains | 9.98 to 10.03 um; chains at most 424 flops | the same channels; slice chains at most 450 flops, top at most 450 | `make layout-figures` on E5, TE1 |
| scan shift simulation | slice 22 chains, 9,035 flops; top 194 chains, 79,557 flops | passes: slice 22 chains, 9,107 flops in 79 s; top 194 chains, 80,133 flops in 908 s | `make scan-shift` with `SCAN_SLICE_NETLIST=build/eco/slice/6_final.v SCAN_TOP_NETLIST=build/eco/top/6_final.v SCAN_BUILD=build/scan-eco` |
| idle standard-cell power (at most 15%) | 7.76% (2.250 of 28.988 mW) | 8.01% (2.364 of 29.528 mW), every pin annotated | `make idle-power`, `make idle-power-eco` after R1 |
| sign-off | slice PASS, top OPEN (`tool:` row) | slice PASS, top OPEN (`tool:` row) | E5, TE1 |

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan, the slice design,
  the slice budgets, the integration notes and the design review table.
- Two Murphi models, of the order protocol and of the slice pipeline, which
  pass (`make model`). The order model found the floor-price rule for MOVED.
- A four-state Icarus run of the whole RTL, in which no control output is
  unknown after reset (`make xcheck`, 392 cycles).
- The full-size RTL of both levels, 88 macros in all, and a self-checking
  testbench of 17 runs with a reference model, which pass under `signoff`'s
  bench check, on RTL and on both levels' final netlists. Sign-off takes
  twelve runs from each design file and the rest as an extra bench.
- The mends of the three faults at the ports, each with the bench run that
  fails before it (`mixes`, `tickguard`, `scanwait`), the 100 ps pin skew
  between the clocks in both modes' SDCs with its derivation in the plan, and
  the ECO's patch step and function checks in CI (`make eco-rtl-bad` shows the
  step stopping on a stale patch).
- The slice on the mended RTL, signed off: run S11, SIGNOFF PASS with 28
  checks (`runs/rpu_slice_s11.rst`), and its one-tick-inside ECO, run E6,
  SIGNOFF PASS with 29 checks, frozen against S11 (`runs/rpu_slice_eco.rst`).
- Constraints by mode for both levels, synthesis in ORFS, and the project's own
  floorplan, grid, scan swap, placement, scan stitch, clock tree, routing,
  repair, final and GDS stages of both levels (`make gds-slice`,
  `make gds-top`).
- The slice, signed off: run S10, SIGNOFF PASS (`runs/rpu_slice_s10.rst`).
- The top, built on S10's views and through every check of sign-off but the
  LVS well item: run T15, SIGNOFF OPEN on the `tool:` row alone
  (`runs/rpu_top_t15.rst`). T11's misses are closed: shift-mode hold from
  `scan_in` (now repaired at global routing with the scan case lifted), slew
  on the scan enable tree and the tick size's wires (repaired at global
  routing and after routing), and the views written before the slice's nets
  were renamed.
- The slice abstract: LEF with M7 and above clear, and Liberty for each
  corner, each written in a session with that corner alone
  (`make abstract-slice`). S10's pins and outline are recorded with a checksum
  of the pin shapes (`scripts/abstract_pins.py`).
- The project's checks: SLVT share, routed utilization, channels and chain
  lengths (`make slvt-share`, `make layout-figures`), flat timing
  (`make flat-timing`), well taps (`make well-taps`) and clock gates in idle
  (`make gate-idle`), each shown failing on its bad input (the `-bad`
  targets), and the scan shift simulation (`make scan-shift`).
- The one-tick-inside rule as a second rule of the slice: its specification,
  the reference model with the rule as a setting, the bench's runs under both
  rules and the directed `ticks` run, and the RTL change as a patch
  (`eco/tick_inside.patch`, `make eco-rtl`, `make bench-eco`), whose bench,
  coverage and mutants pass in sign-off (`signoff/rpu_slice_eco.toml`).
- The one-tick-inside ECO of the slice, in three saved stages on S10's final
  database (`make eco-slice-groute eco-slice`): run E5, SIGNOFF PASS with the
  outline, pins and pin order frozen (`runs/rpu_slice_eco.rst`), its region
  picture (`make eco-picture`) and its worst paths (`make eco-paths`).
- The top on the ECO slice: T15's layout with repeaters on the tick size's
  wires (`make eco-top-tick`), timed on the ECO slice's views
  (`make reassemble-top-eco`), its GDS, and flat timing of both ECO levels,
  which passes (`make flat-timing-eco`, `runs/rpu_top_eco.rst`). Run TE1,
  SIGNOFF OPEN on the LVS well item's `tool:` row alone.
- Hand-off views and notes (`make handoff`, `doc/handoff.rst`), written for
  all four designs: the frozen slice and top (S10, T15) and the ECO slice and
  top (E5, TE1).
- The release run's script (`make signoff`): each step reserves its threads
  and measured peak memory while it runs, at most 15 threads and 42 GB of the
  47 GB machine, one `signoff run --release` a design against the committed
  record, both idle power checks, a plan of 6 h 31 min that
  `SIGNOFF_DRY_RUN=1` prints, and a resume at the same commit after a stop.
  Its figures table (`make release-figures`) shows both idle power figures.
  Both are described in `doc/release.rst`.
- Release run R1 of commit 20a0ed6 (`runs/release_1_0.rst`): both levels and
  the ECO variant rebuilt from an empty build folder to the same layouts, the
  four recorded sign-off runs and the four release runs, the project's checks
  and the hand-off. The ECO slice's sign-off there ran on the bench of commit
  32bb294 and passed with E5's figures.
- ECO slice mutant 29 traced: it inverts bit 1 of the pending pick encoder's
  offset for symbols 166 and 167, so a sweep of either is never made. The
  `edges` run now ends with sweeps of symbols 160 to 167 in slice 0 (commit
  e727d34) and catches it under both rules. Sign-off's function checks on that
  bench gave 29 of 30 and 18 of 20 for the ECO slice's draw, with the other
  three draws unchanged (`tb/README.rst`).
- RTL freeze, at commit f5cd243.

Open:

- The top on the mended RTL is not signed off, and neither design is signed
  off at this RTL. T18's routed database (no marker) is the starting point.
  Its repair stage after routing must mend hold (-26.8 ps at BC, extracted)
  and then route the touched nets again. The last attempt routed the whole top
  again and stopped on 43 markers, because the pin that the router named
  (DRT-1231) did not reach the log in time for the stage's retry
  (`runs/rpu_top_t16.rst`). The function checks of the top and the ECO top
  pass on this RTL (top mutants 26 of 30 and 19 of 20, ECO top 27 of 30 and
  19 of 20, coverage 100%, measured at 4 and 3 threads).
- On the mended RTL, the ECO top, flat timing of both levels in both modes,
  idle power of both designs, scan shift, the hand-off views and the figures
  table have not been run, and no release run has been made. The figures in
  Targets and results, the hand-off guide and the release notes are those of
  S10, T15, E5 and TE1.
- The ECO slice E6's utilization is 54.06% after routing, against 53%, for the
  same reason as E5's below.

- The top's LVS well item is a fault of the tool (`signoff/pending`, a
  `tool:` row); the project's `make well-taps` stands in for it. Tried again
  with signoff 1.6d on T11 and T15, and in both tops' release runs of R3:
  it still reports 5,448 n-wells. The report names five of them, all in
  `u_slice_6` and `u_slice_7`; `make well-points` finds each at the centre of
  a merged n-well piece that holds four to seven tap areas, and names the tap
  cells (`runs/rpu_top_t15.rst`). No point in `u_slice_4` or `u_slice_5` is
  named, so those two slices are not checked this way.
- The ECO slice's utilization is 54.20% after routing, where the requirement
  gives 53% and `make layout-figures` allows half a point. The ECO adds its
  cells into S10's outline, which the frozen check keeps, so the figure can
  only come back with a new slice outline, which all eight instances and the
  top's floorplan would have to take.
- Survivors of the ECO top's mutants: 11, 25 and 29 of its draw change
  nothing that the ports show (`runs/rpu_top_eco.rst`), and 16 is a
  clock-gate enable that `make gate-idle` catches.
- The ECO top's LVS well item is the same fault of the tool as the top's
  (`tool:` row `rpu_top_eco:lvs:wells`); `make well-taps` on its GDS finds
  5,611 n-well pieces and none untapped.
- Both tops' release runs in R1 fail on the LVS well item's `tool:` rows
  alone, so 1.0 is not signed off at the top.
- Release run R3 of commit 903fb6c (1.0.1) was stopped after 5 h 45 min,
  with every layout step, all four sign-off runs and both designs' flat timing
  done (`runs/release_1_0_1.rst`), and its build folder was lost before it
  could resume, so R3 is void, as R2 was. 1.0.1 was not made, and the mended
  RTL has since replaced its design.
- The release run's reservations replace R1's free-memory check at a step's
  start, but no release run has yet passed every step with them. R3 reserves
  17 GB for a slice's sign-off run, from R2's measured 16.5 GB, and 18 GB for
  a top's. Summed over their processes, R3's sign-off runs reached 17.7 to
  20.4 GB, above those reservations, yet at 17:51, with the ECO slice and the slice's sign-off running (summed
  peaks 23.2 and 20.4 GB), 22.2 GB of the 47 GB machine was free. The sum
  counts pages that processes share more than once; the plan has not been
  changed for it.
- The locked limits give 1.03 and 1.44 times the corrected planned cell
  counts; this is listed in `signoff/pending`.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `make model`
also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (it runs `make ci`); this is the test command |
| `make ci` | the ECO patch applied with no fuzz (and `eco-rtl-bad`, which shows it stopping on a stale patch); sign-off's lock, design, bench, mutant and coverage checks of the frozen and the ECO configurations at both levels, side by side; the four-state reset check, the clock-gate check and the figures table's bad case; the slice through global placement with its own checks; and the constraints of both levels (`signoff run --early`). 14 steps |
| `make bench-quick` | the testbench alone, built with Verilator into `build/bench/` |
| `make model` | the two Murphi protocol models (not in CI) |
| `make xcheck` | a four-state Icarus run of the whole RTL, in which no control output may be unknown after reset (in CI, with `make xcheck-bad`, which shows it failing on an unknown input) |
| `make idle-power` | idle standard-cell power against full load at the TT corner, from a gate-level run of the bench's `idle` and `workload` windows on the netlists and TT parasitics of both levels' sign-off runs (others given as `POWER_*` variables, see `scripts/idle_power.sh`). It fails on a missing or sparse parasitics file unless `POWER_ALLOW_ESTIMATE=1` marks the result as an estimate. The gate-level build takes about an hour and 17 GB. `make idle-power-bad` shows it failing on three bad inputs |
| `make idle-power-eco` | the same on the ECO variant's sign-off runs |
| `make synth-slice place-slice` | synthesis in ORFS, then the project's floorplan, grid, scan swap and placement of the slice |
| `make synth-top abstract-slice place-top` | the top with the slice as a hardened block |
| `make stitch-slice cts-slice groute-slice route-slice final-slice gds-slice` | the slice's scan chains, clock tree, global and detailed routing, final database and GDS, each stage from the one before |
| `make stitch-top cts-top route-top eco-top final-top gds-top` | the same stages of the top, on the abstract of the routed slice, with a repair stage after routing that times the routed top with extracted parasitics and routes the touched nets again |
| `make scan-shift` | shifts a pseudo-random pattern through every chain of both levels' final netlists and checks it at the far end (`scan-shift-bad` shows it failing on a cut chain) |
| `make slvt-share layout-figures flat-timing` | the project's checks of the final layouts (each with a `-bad` target that shows it failing) |
| `make well-taps` | every merged n-well piece of the top's final GDS holds a well tap; it stands in for the top's LVS well item, which the sign-off command reports wrongly (`well-taps-bad` shows it failing). For the ECO top, give `WELL_GDS=build/eco/top/6_final.gds CHECKS_DIR=build/checks-eco` |
| `make well-points WELL_POINTS="X,Y ..."` | for each point in um (as the LVS well item reports them), the merged n-well piece of the top's final GDS that holds it, the tap areas in it and the tap cell that draws the nearest one, named from the top's and the slice's DEF. It fails on a point in an untapped piece and cannot run on a point in no n-well (`well-points-bad` shows it failing on the slice without its west taps) |
| `make gate-idle` | a simulation of the RTL with the bench's stimulus that checks every clock gate closed in the idle window, open whenever its unit has work and open in reset (in CI; `gate-idle-bad` shows it failing on each clock-gate enable mutant) |
| `make eco-rtl bench-eco synth-eco` | the one-tick-inside rule: the RTL patch applied to a copy under `build/eco/`, the bench's runs on it under the new rule, and its synthesis |
| `make eco-slice-groute eco-slice` | the ECO slice on S10's final database: stage A (patch, placement, repair, global routing, `5_1_global_route.odb`), stage B (detailed routing of every net, `5_2_detail_route.odb`), stage C (threshold swaps, `6_final.odb`), its GDS and scan chain list |
| `make eco-paths eco-picture` | the worst paths through the new logic at SS and FF, and the picture of the ECO's region (`runs/rpu_slice_eco_region.png`) |
| `make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco` | the ECO slice's views, the repeaters on the top's tick size wires, the timing of that layout on the views with its checks, and the ECO top's GDS, under `build/eco/top/` |
| `make flat-timing-eco` | flat timing of both ECO levels from their sign-off runs, into `build/checks-eco/` |
| `make release-figures` | one table of the four sign-off records and the checks, for comparison with this file (`release-figures-bad` shows it failing) |
| `make handoff` | the hand-off views of each level into `build/handoff/LEVEL[_VARIANT]/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode with sign-off's effective SDCs, scan chain list and flop order, power and IR figures, `MANIFEST.tsv`), from the final databases and each level's sign-off run, starting no flow stage. It fails on a missing input or a sign-off record of another layout; `HANDOFF_VARIANTS=base` hands off the frozen design alone (`doc/handoff.rst`) |
| `make ir-maps congestion-maps` | the static drop maps from sign-off's voltages and the congestion maps of the global-route databases, as pictures under `runs/` |
| `make signoff` | the release run: both levels and the ECO variant to GDS, `signoff run --release` on each, the project's checks, both idle power checks and the hand-off, each step holding a reservation of threads and memory, planned at 6 h 31 min; it resumes at the same commit after a stop (`SIGNOFF_DRY_RUN=1` prints the plan; `doc/release.rst`) |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification, the slice design, slice budgets, integration notes and the design review table |
| `rtl/` | SystemVerilog RTL: `common/` (package, FIFO, macro and clock-gate wrappers), `slice/`, `top/` |
| `models/` | behavioural models of the SRAM, the register file and the clock gate for simulation |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the order protocol and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl for each level |
| `designs/`, `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
