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

**Status: the RTL carries the mends of three faults at the ports of
`rpu_top` and times the transfers between `clk` and `axi_aclk` with 100 ps of
pin skew (commit 600278e and later), and every level has been laid out and
run through sign-off again on it. The slice (run S11) and the ECO slice (run E6) are in
SIGNOFF PASS. The top (run T19) and the ECO top (run TE2) are in SIGNOFF OPEN
with one item open each, the LVS well item, which the sign-off command reports
wrongly and `signoff/pending` lists with a `tool:` reason, so neither top is
signed off. Flat timing of both levels passes in both modes for both
designs, and the project's checks pass but for the ECO slice's utilization
(54.06%, listed below). `make gds-slice` and `make gds-top` in empty
folders give S11 and T19 again file for file. No release run of this RTL has finished. The figures below
are of S11, T19, E6 and TE2, from the sign-off runs recorded at commits
7a531fb (S11), 92ed645 (E6), c20f4c5 (T19) and f01cd6c (TE2), unless a row
names another source.**

RTL freeze is declared at commit f5cd243: from there on, an RTL change needs
a reason from a report, a review finding or a failing test. The changes since
are the mends of three failing tests (commit 600278e) and two made for the
top's timing reports (commits ad16916 and f32e9b5). On that RTL the slice
(run S11, `make gds-slice` at commit 600278e) ended its recorded sign-off run
in **SIGNOFF PASS** with 28 checks passed. The top (run T19, T18's routed
layout on S11's views, repaired after routing by the three passes of commit
caf9406) ended its recorded sign-off run in SIGNOFF OPEN with 28
checks passed and the LVS well item open. That item reports 5,456 n-wells
without a tap where the project's `make well-taps` finds every merged n-well
piece tapped. It is listed in `signoff/pending` with a reason that starts with
`tool:`, so nothing of the design holds the top open. The records are
`runs/rpu_slice_s11.rst` and `runs/rpu_top_t16.rst` (T16 to T19).

The ECO variant takes the one-tick-inside rule into S11's signed-off layout.
The ECO slice (run E6) ended its recorded sign-off run in **SIGNOFF PASS**
with 29 checks passed, the outline, pins and pin order frozen against S11.
The top that carries it (run TE2) is T19's layout with 72 repeaters on the
tick size's wires, which the ECO slice reads. Its recorded sign-off run ended
in SIGNOFF OPEN with 29 checks passed, the frozen check against T19
among them, and the LVS well item open on its `tool:` row alone. The records
are `runs/rpu_slice_eco.rst` and `runs/rpu_top_eco.rst`.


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
of the chip. Sign-off and flat timing of every level meet it. CI applies the
ECO patch and runs the ECO configurations' function checks beside the frozen
ones.

The mended RTL took new layouts of every level:

| run | level | result | figures | record |
|---|---|---|---|---|
| S11 | slice, flow at 10 threads | SIGNOFF PASS, 28 checks | setup +29.9 / +164.9 / +233.0 ps and hold +19.5 / +12.7 / +6.4 ps at SS / TT / FF; 53,907 cells, 53.04%; 59.41 mW; mutants 28 of 30 and 18 of 20 | `runs/rpu_slice_s11.rst` |
| E6 | ECO of S11 | SIGNOFF PASS, 29 checks, frozen against S11 | setup +20.0 / +167.5 / +233.8 ps, hold +18.0 / +10.6 / +5.9 ps; 2,417 cells added; 54.06%; 59.53 mW; mutants 29 of 30 and 18 of 20 | `runs/rpu_slice_eco.rst` |
| T16, T17 | top on S11 | stopped at global routing and at the tree | setup -126.2 and -223.4 ps at WC (flow) | `runs/rpu_top_t16.rst` |
| T18 | top on S11 | repair stage after routing stopped on 43 router markers | global routing: setup +1.1 ps at WC, hold -10.4 ps at BC, no overflow; routed with 0 markers | `runs/rpu_top_t16.rst` |
| T19 | T18's routed top, three repair passes | SIGNOFF OPEN, 28 passed, the LVS well item on its `tool:` row | setup +25.4 / +122.3 / +172.6 ps, hold +19.5 / +15.9 / +10.2 ps; 34,753 own cells; 483.1 mW; mutants 26 of 30 and 19 of 20 | `runs/rpu_top_t16.rst` |
| TE2 | T19 on E6's views, with repeaters on the tick size's wires | SIGNOFF OPEN, 29 passed with the frozen check against T19, the LVS well item on its `tool:` row | 72 repeaters added, nothing else changed; setup +25.4 / +122.3 / +172.6 ps, hold +19.5 / +15.9 / +10.2 ps; 484.1 mW; mutants 27 of 30 and 19 of 20 | `runs/rpu_top_eco.rst` |

## Release 1.0

Release 1.0 is the frozen design and its ECO variant at both levels, with the
hand-off views of `make handoff` and the notes in `doc/handoff.rst`. The
release notes are in `doc/release.rst`. Release run R1 (`make signoff` from a
fresh clone of commit 20a0ed6 with an empty build folder, 6 h 14 min) rebuilt
every layout, and each final DEF is the same file as S10's, T15's, E5's and
TE1's, and every figure of its recorded runs and checks equals theirs. The
record is `runs/release_1_0.rst`. Those layouts are of the RTL before the
mends and no longer match it.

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
R1, `make idle-power` passed at 7.76% (2.250 of 28.988 mW at TT) and
`make idle-power-eco` at 8.01% (2.364 of 29.528 mW).

## Targets and results

Slice figures are from sign-off's recorded run on S11, top figures from its
recorded run on T19, at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty, unless a row names the flow's reports (OpenRCX
parasitics at WC and BC) or another run. S11 is built at commit 600278e and
signed off with the configuration of commit ad16916. T19 is T18's layout
(commit f32e9b5) taken on from its routed database by the repair stage of
commit caf9406 and run through sign-off there.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup +29.9 ps at SS, +164.9 ps at TT, +233.0 ps at FF; top: +25.4 ps at SS, +122.3 ps at TT, +172.6 ps at FF, on `rst_n` into the AXI slave's read data gate | S11, T19 sign-off |
| hold | no miss at any corner | slice: +19.5 ps at SS, +12.7 ps at TT, +6.4 ps at FF; top: +19.5 ps at SS, +15.9 ps at TT, +10.2 ps at FF in both modes | S11, T19 sign-off |
| scan shift mode | 10 ns | slice: setup +4,479.9 ps at SS, hold as in the functional mode; top: setup +4,257.8 ps at SS, hold as in the functional mode | S11, T19 sign-off |
| clock slew at registers | at most 60 ps at TT | slice 52.6 ps; top 51.2 ps | S11, T19 sign-off |
| port skew | at most 62.5 ps | slice 27.4 ps at SS; top 34.7 ps at SS, AXI 18.1 ps against 125 ps | S11, T19 sign-off |
| slew | at most 320 ps | no pin over at either level, worst 319.9 ps in the slice and 312.7 ps in the top, at SS | S11, T19 sign-off |
| skew between `clk` and `axi_aclk` at the pins | 100 ps either way, which the block must tolerate | timed in both modes as 140 ps setup and 108 ps hold uncertainty between the clocks; met in sign-off and flat timing | T19 sign-off, `make flat-timing` |
| top clock trees | balanced | spine registers -4.4 to 61.0 ps after the slices' registers per column at WC (column 2 the 61.0 ps); AXI registers 1.7 ps before the core registers at the register block at WC, 20.6 ps before at BC | T19 final report |
| slice clock tree | recorded | 305.2 ps insertion at SS, 56.3 ps skew | S11 sign-off |
| orders per cycle | 100% | 100% | bench run `workload` (S11 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned about 50,300 (corrected) | 50,602 after synthesis, 53,907 routed with 1,934 hold cells | S11 |
| top's own cells | planned about 23,600 (corrected) | 26,108 after synthesis (the 13-deep reject buffers among them), 34,753 routed with 3,410 hold cells in the final database (1,962 added at the tree, 781 at global routing, the rest in the three passes after routing) | T19 |
| SLVT share | at most 28% of cells per level | slice 11.07%, top 3.31% | `make slvt-share` (S11, T19) |
| slice utilization | 53% after routing | 53.04% | `make layout-figures` (S11) |
| slice outline | at most 28,800 um2 | 183.6 x 153.36 um, 28,156.9 um2 | S11 sign-off goals |
| die | at most 301,000 um2 | 784.4 x 376.72 um, 295,499 um2 | T19 sign-off goals |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` (T19) |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 475 (the top's own 17 core chains of 474 or 475 and one AXI chain of 83) | `make layout-figures` (S11, T19) |
| scan shift simulation | every chain shifts | passes: slice 22 chains and 9,035 flops in 114 s, top 194 chains and 80,424 flops in 1,287 s | `make scan-shift` (S11, T19) |
| static IR drop | 1.0% slice, 2.0% top | slice 0.67% (VDD), 0.68% (VSS); top 0.56% (VDD), 0.56% (VSS), fed from the modelled bumps | S11, T19 sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers; top: DRC passes (0 markers on the judged rules in the 601 of 3,002 windows that the deck ran on, 186,640 in stock-block rule classes not judged), 0 router markers, 0 shorts and 0 opens in 35,849 nets; LVS passes but for its well item (5,456 n-wells reported without a tap, in the mirrored north row); `make well-taps` finds 5,611 merged n-well pieces and none without a tap | S11, T19 sign-off, `make well-taps` (T19) |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 18 of 20; top 26 of 30 and 19 of 20 | S11, T19 sign-off |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches at both levels | S11, T19 sign-off |
| clock gates when idle | closed in the idle window, open with work | 0 gates open in the 3,984 idle cycles, 0 cycles closed while needed, 1,118 gates | `make gate-idle` in CI at commit 4a3a0e9 |
| idle standard-cell power | at most 15% of full load | 7.65% (2.240 of 29.272 mW at TT), every pin annotated (T15 and S10: 7.76%) | `make idle-power` (T19, S11) |
| flat timing, both levels | no miss in any mode at SS and FF | functional mode: setup +25.4 ps at SS (`rst_n` into the AXI read data gate) and +172.6 ps at FF, hold +16.0 ps at SS and +6.5 ps at FF; shift mode: setup +4,005.5 ps at SS and +4,304.3 ps at FF, hold +16.0 ps at SS and +6.5 ps at FF. The transfers between the clocks keep +29.9 ps (AXI to core) and +25.4 ps (core to AXI) of setup at SS and +13.3 ps and +11.5 ps of hold at FF with the pin skew taken. Every slice instance's boundary slack is positive in both directions, modes and corners | `make flat-timing` (T19, S11) |
| power on the workload | recorded | slice 59.41 mW at TT; top 483.1 mW at TT, 475.3 mW of it in the eight slices | S11, T19 sign-off |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 28 checks; top: SIGNOFF OPEN, 28 checks passed, the LVS well item open as a fault of the tool (`tool:` row) | S11, T19 |

### The one-tick-inside ECO

Figures of the ECO slice are from sign-off's recorded run on E6, of the top
that carries it from its recorded run on TE2, and the flat figures from
`make flat-timing-eco` on E6 and TE2.

| figure | frozen design | ECO design | source |
|---|---|---|---|
| slice setup WNS at SS, TT, FF | +29.9, +164.9, +233.0 ps | +20.0, +167.5, +233.8 ps | S11, E6 sign-off |
| slice hold WNS at SS, TT, FF | +19.5, +12.7, +6.4 ps | +18.0, +10.6, +5.9 ps | S11, E6 sign-off |
| slice changes against S11 | - | 2,417 cells added, 0 removed, 55 resized, 0 moved, 26,721 nets rerouted; outline, pins and pin order equal | E6 sign-off, frozen check |
| slice cells, utilization | 53,907, 53.04% | 56,324, 54.06% | S11, E6 sign-off |
| slice abstract | 183.6 x 153.36 um, 368 signal pins | the same outline, pins and pin-shape checksum | `scripts/abstract_pins.py` on both views |
| top setup WNS at SS, TT, FF | +25.4, +122.3, +172.6 ps | +25.4, +122.3, +172.6 ps | T19, TE2 sign-off |
| top hold WNS at SS, TT, FF | +19.5, +15.9, +10.2 ps | +19.5, +15.9, +10.2 ps | T19, TE2 sign-off |
| top changes against T19 | - | 72 repeaters on the tick size's nets, 0 cells removed, resized or moved, 122 nets rerouted | TE2 sign-off, frozen check |
| slew at the slices' tick size pins | 583.5 ps (unread) | 145.4 ps | T19, TE2 reassembly |
| tick size paths on E6's views | - | setup +424.7 ps at WC, hold +43.7 ps at BC, 192 of 192 pins timed | TE2 reassembly |
| flat timing, functional | setup +25.4 / +172.6 ps, hold +16.0 / +6.5 ps at SS / FF | setup +20.1 / +172.6 ps, hold +16.8 / +6.1 ps | `make flat-timing`, `make flat-timing-eco` |
| flat timing, shift | setup +4,005.5 / +4,304.3 ps, hold +16.0 / +6.5 ps | setup +3,987.0 / +4,289.4 ps, hold +16.8 / +6.1 ps | the same |
| power on the workload, TT | slice 59.41 mW, top 483.1 mW | slice 59.53 mW, top 484.1 mW | sign-off |
| mutants caught | slice 28 of 30, top 26 of 30 | slice 29 of 30, top 27 of 30 | sign-off |
| well taps of the top's GDS | 5,611 pieces, none untapped | 5,611 pieces, none untapped | `make well-taps` |
| SLVT share of cells | slice 11.07%, top 3.31% | slice 11.97%, top 3.30% | `make slvt-share` |
| slice utilization after routing (53%) | 53.04% | 54.06%, over the check's 0.5-point tolerance, so `make layout-figures` fails on the ECO: the ECO's cells go into S11's frozen outline | `make layout-figures` |
| scan shift simulation | slice 22 chains, 9,035 flops; top 194 chains, 80,424 flops | passes: slice 22 chains, 9,107 flops in 132 s; top 194 chains, 81,000 flops in 1,321 s | `make scan-shift`, with `SCAN_SLICE_NETLIST=build/eco/slice/6_final.v SCAN_TOP_NETLIST=build/eco/top/6_final.v SCAN_BUILD=build/scan-eco` for the ECO |
| idle standard-cell power (at most 15%) | 7.65% (2.240 of 29.272 mW) | 7.88% (2.347 of 29.796 mW), every pin annotated (TE1 and E5: 8.01%) | `make idle-power`, `make idle-power-eco` |
| sign-off | slice PASS, top OPEN (`tool:` row) | slice PASS, top OPEN (`tool:` row) | S11, T19, E6, TE2 |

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
  step stopping on a stale patch). `bash .ci/run` on a fresh clone of commit
  8ee46ab with an empty home folder passed its 14 steps in 17 min 19 s on the
  15-core machine, beside nothing else.
- Constraints by mode for both levels, synthesis in ORFS, and the project's own
  floorplan, grid, scan swap, placement, scan stitch, clock tree, routing,
  repair, final and GDS stages of both levels (`make gds-slice`,
  `make gds-top`). The top's repair after routing runs in three passes, each
  from the one before, and a pass whose router stops on a pin without access
  points (DRT-1231) runs again in a new session with that pin's net routed
  afresh.
- The slice on the mended RTL, signed off: run S11, SIGNOFF PASS with 28
  checks (`runs/rpu_slice_s11.rst`).
- The top on S11, through every check of sign-off but the LVS well item: run
  T19, SIGNOFF OPEN on the `tool:` row alone (`runs/rpu_top_t16.rst`).
- `make gds-top` in an empty folder rebuilds T19 from synthesis, all three
  repair passes included, in 168 min at 4 threads, and `make gds-slice`
  rebuilds S11 in 122 min: for each, the final DEF and netlist are the same
  files and `strmcmp` finds no difference in the GDS (`runs/rpu_top_t16.rst`,
  `runs/rpu_slice_s11.rst`).
- Idle power of both designs on the new layouts: `make idle-power` on T19 and
  S11 at 7.65%, `make idle-power-eco` on TE2 and E6 at 7.88%, each with every
  pin annotated, and `make release-figures` printing every figure of the four
  runs (`runs/rpu_top_t16.rst`, `runs/rpu_top_eco.rst`).
- The slice abstract: LEF with M7 and above clear, and Liberty for each
  corner, each written in a session with that corner alone
  (`make abstract-slice`). The pins and outline are recorded with a checksum
  of the pin shapes (`scripts/abstract_pins.py`), and the ECO slice E6's views
  give the same outline, 368 signal pins and checksum as S11's.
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
- The one-tick-inside ECO of the slice, in three saved stages on S11's final
  database (`make eco-slice-groute eco-slice`): run E6, SIGNOFF PASS with the
  outline, pins and pin order frozen against S11 (`runs/rpu_slice_eco.rst`).
- The top on the ECO slice: T19's layout with repeaters on the tick size's
  wires (`make eco-top-tick`), timed on the ECO slice's views
  (`make reassemble-top-eco`), and its GDS: run TE2, SIGNOFF OPEN on the LVS well item's `tool:` row alone, with the frozen check against T19 passed
  (`runs/rpu_top_eco.rst`).
- Hand-off views and notes (`make handoff`, `doc/handoff.rst`), written for
  all four designs: the frozen slice and top (S11, T19) and the ECO slice and
  top (E6, TE2).
- The release run's script (`make signoff`): each step reserves its threads
  and measured peak memory while it runs, at most 15 threads and 42 GB of the
  47 GB machine, one `signoff run --release` a design against the committed
  record, both idle power checks, a plan of 7 h 57 min that
  `SIGNOFF_DRY_RUN=1` prints, and a resume at the same commit after a stop.
  Its figures table (`make release-figures`) shows both idle power figures.
  Both are described in `doc/release.rst`.
- Release run R1 of commit 20a0ed6 (`runs/release_1_0.rst`): release 1.0, the
  RTL before the mends, with both levels and the ECO variant rebuilt from an
  empty build folder to the layouts S10, T15, E5 and TE1.
- The nine mutants that survive sign-off's frozen draws (top 7, 11, 16, 25
  and 92, slice 4, 29, 97 and 100) are proved to change no port by
  `make mutant-proofs`, fifteen SymbiYosys proofs and one structural check
  that pass in 1,679 s at two jobs, and each of the fifteen negative controls
  of `make mutant-proofs-bad` fails as it must (193 s; Testbench, section
  Mutants). `make mutant-proofs-eco` passes the same proofs on the ECO's copy
  of the RTL in 1,654 s, which covers the ECO draws' survivors. Top 7's
  proof is split by unit, and the join of its parts is reasoned in Testbench,
  section Mutants, not proved.
- RTL freeze, at commit f5cd243.

Open:

- Neither top is signed off. T19 and TE2 end in SIGNOFF OPEN on the LVS well
  item alone, a fault of the tool (`signoff/pending`, `tool:` rows
  `rpu_top:lvs:wells` and `rpu_top_eco:lvs:wells`); the project's
  `make well-taps` stands in for it. On T19 and TE2 the item reports 5,456
  n-wells, and `make well-taps` finds 5,611 merged n-well pieces and none
  without a tap on the GDS of each. The lvs group run alone on T19 twice more
  gave the same 5,456. The five points that it names lie in `u_slice_6` and
  `u_slice_7`, and `make well-points` finds each inside a merged n-well piece
  that holds six or seven tap areas (`runs/rpu_top_t16.rst`), as on T15
  (`runs/rpu_top_t15.rst`).
- No release run of the mended RTL has finished, so no release holds it.
  Release run R4 of commit bc88266 was stopped after its first session
  (5 h 27 min) with the slice and the ECO slice rebuilt to S11's and E6's
  final DEFs, the slice's release sign-off run in SIGNOFF PASS, and the top's
  layout and the ECO slice's sign-off cut by the stop. It resumes at the same
  commit (`runs/release_r4.rst`). The release plan takes 7 h 57 min.
- The ECO slice E6's utilization is 54.06% after routing, where the
  requirement gives 53% and `make layout-figures` allows half a point. The ECO
  adds its cells into S11's outline, which the frozen check keeps, so the
  figure can only come back with a new slice outline, which all eight
  instances and the top's floorplan would have to take.
- The proof of top 7 joins four unit proofs by reasoning, and the proofs
  assume what the slice guarantees at their boundaries (Testbench, section
  Mutants).
- The release run's reservations replace R1's free-memory check at a step's
  start, but no release run has yet passed every step with them. R3 reserves
  17 GB for a slice's sign-off run, from R2's measured 16.5 GB, and 18 GB for
  a top's. Summed over their processes, R3's sign-off runs reached 17.7 to
  20.4 GB, above those reservations, yet with the ECO slice and the slice's
  sign-off running (summed peaks 23.2 and 20.4 GB), 22.2 GB of the 47 GB
  machine was free. The sum counts pages that processes share more than once;
  the plan has not been changed for it.
- Both tops' release runs in R1 fail on the LVS well item's `tool:` rows
  alone, so 1.0 is not signed off at the top. Release run R3 of commit 903fb6c
  (1.0.1) was stopped after 5 h 45 min and its build folder was lost, so R3 is
  void, as R2 was (`runs/release_1_0_1.rst`), and 1.0.1 was not made.
- The locked limits give 1.03 and 1.44 times the corrected planned cell
  counts; this is listed in `signoff/pending`.

## Building and testing

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `make model`
also needs the Debian package `rumur`, and `make mutant-proofs` SymbiYosys
with Yices.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (it runs `make ci`); this is the test command |
| `make ci` | the ECO patch applied with no fuzz (and `eco-rtl-bad`, which shows it stopping on a stale patch); sign-off's lock, design, bench, mutant and coverage checks of the frozen and the ECO configurations at both levels, side by side; the four-state reset check, the clock-gate check and the figures table's bad case; the slice through global placement with its own checks; and the constraints of both levels (`signoff run --early`). 14 steps |
| `make bench-quick` | the testbench alone, built with Verilator into `build/bench/` |
| `make model` | the two Murphi protocol models (not in CI) |
| `make xcheck` | a four-state Icarus run of the whole RTL, in which no control output may be unknown after reset (in CI, with `make xcheck-bad`, which shows it failing on an unknown input) |
| `make mutant-proofs` | SymbiYosys proofs (with Yices) that the nine mutants surviving sign-off's frozen draws change no port, with the assumptions that Testbench, section Mutants, gives: fifteen proofs and a structural check from `tests/formal/`, four at a time (`FORMAL_JOBS`), each stopped after 60 min. It passes only when every proof's status is PASS, and a failure, an unknown result, a time-out or a missing tool fails it. The longest, a relink engine miter with its relocation scans, takes about 18 min on a loaded machine (not in CI) |
| `make mutant-proofs-bad` | the proofs' fifteen negative controls, each of which must fail with a counterexample or, for the structural check, a mismatch |
| `make mutant-proofs-eco` | the same proofs on the ECO's copy of the RTL, for the ECO draws' survivors |
| `make idle-power` | idle standard-cell power against full load at the TT corner, from a gate-level run of the bench's `idle` and `workload` windows on the netlists and TT parasitics of both levels' sign-off runs (others given as `POWER_*` variables, see `scripts/idle_power.sh`). It fails on a missing or sparse parasitics file unless `POWER_ALLOW_ESTIMATE=1` marks the result as an estimate. The gate-level build takes about an hour and 17 GB. `make idle-power-bad` shows it failing on three bad inputs |
| `make idle-power-eco` | the same on the ECO variant's sign-off runs |
| `make synth-slice place-slice` | synthesis in ORFS, then the project's floorplan, grid, scan swap and placement of the slice |
| `make synth-top abstract-slice place-top` | the top with the slice as a hardened block |
| `make stitch-slice cts-slice groute-slice route-slice final-slice gds-slice` | the slice's scan chains, clock tree, global and detailed routing, final database and GDS, each stage from the one before |
| `make stitch-top cts-top route-top eco-top final-top gds-top` | the same stages of the top, on the abstract of the routed slice, with a repair stage after routing in three passes, each of which times the top with extracted parasitics, repairs hold, setup and slew, and routes the touched nets again |
| `make scan-shift` | shifts a pseudo-random pattern through every chain of both levels' final netlists and checks it at the far end (`scan-shift-bad` shows it failing on a cut chain) |
| `make slvt-share layout-figures flat-timing` | the project's checks of the final layouts (each with a `-bad` target that shows it failing) |
| `make well-taps` | every merged n-well piece of the top's final GDS holds a well tap; it stands in for the top's LVS well item, which the sign-off command reports wrongly (`well-taps-bad` shows it failing). For the ECO top, give `WELL_GDS=build/eco/top/6_final.gds CHECKS_DIR=build/checks-eco` |
| `make well-points WELL_POINTS="X,Y ..."` | for each point in um (as the LVS well item reports them), the merged n-well piece of the top's final GDS that holds it, the tap areas in it and the tap cell that draws the nearest one, named from the top's and the slice's DEF. It fails on a point in an untapped piece and cannot run on a point in no n-well (`well-points-bad` shows it failing on the slice without its west taps) |
| `make gate-idle` | a simulation of the RTL with the bench's stimulus that checks every clock gate closed in the idle window, open whenever its unit has work and open in reset (in CI; `gate-idle-bad` shows it failing on each clock-gate enable mutant) |
| `make eco-rtl bench-eco synth-eco` | the one-tick-inside rule: the RTL patch applied to a copy under `build/eco/`, the bench's runs on it under the new rule, and its synthesis |
| `make eco-slice-groute eco-slice` | the ECO slice on S11's final database: stage A (patch, placement, repair, global routing, `5_1_global_route.odb`), stage B (detailed routing of every net, `5_2_detail_route.odb`), stage C (threshold swaps, `6_final.odb`), its GDS and scan chain list |
| `make eco-paths eco-picture` | the worst paths through the new logic at SS and FF, and the picture of the ECO's region (`runs/rpu_slice_eco_region.png`) |
| `make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco` | the ECO slice's views, the repeaters on the top's tick size wires, the timing of that layout on the views with its checks, and the ECO top's GDS, under `build/eco/top/` |
| `make flat-timing-eco` | flat timing of both ECO levels from their sign-off runs, into `build/checks-eco/` |
| `make release-figures` | one table of the four sign-off records and the checks, for comparison with this file (`release-figures-bad` shows it failing) |
| `make handoff` | the hand-off views of each level into `build/handoff/LEVEL[_VARIANT]/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode with sign-off's effective SDCs, scan chain list and flop order, power and IR figures, `MANIFEST.tsv`), from the final databases and each level's sign-off run, starting no flow stage. It fails on a missing input or a sign-off record of another layout; `HANDOFF_VARIANTS=base` hands off the frozen design alone (`doc/handoff.rst`) |
| `make ir-maps congestion-maps` | the static drop maps from sign-off's voltages and the congestion maps of the global-route databases, as pictures under `runs/` |
| `make signoff` | the release run: both levels and the ECO variant to GDS, `signoff run --release` on each, the project's checks, both idle power checks and the hand-off, each step holding a reservation of threads and memory, planned at 7 h 57 min; it resumes at the same commit after a stop (`SIGNOFF_DRY_RUN=1` prints the plan; `doc/release.rst`) |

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
