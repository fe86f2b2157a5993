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

**Status: the slice is signed off; the top is not.** RTL freeze is declared
at commit f5cd243: from there on, an RTL change needs a reason from a report,
a review finding or a failing test, and none has been made since. The slice
(run S10, flow of commit e1a9cd2) ended its recorded sign-off run in
**SIGNOFF PASS** with 28 checks passed, every mode and corner met. The top
(run T11, built by `make gds-top` at commit e1a9cd2 on S10's views) ended
its recorded sign-off run in SIGNOFF FAIL with 24 checks passed, setup,
clock slew, port skew, DRC, IR drop, power and the levels check among them;
the clocks and levels checks failed only on pending rows that T11 had
cleared, removed since. Its remaining misses are
slew on 15 pins at SS (33 at FF, mostly scan enable pins), hold on three
`scan_in` paths in the shift mode (-47.7 ps at SS), and the LVS well item,
a fault of the tool for which the project's own well check stands in; each
is listed in `signoff/pending`. T11 was built on slice views written before
the slice's final stage renamed 169 nets, and the views written afterwards
differ in the timing of the slice's data inputs, so the top must be built
again on them. The records are `runs/rpu_slice_s10.rst` and
`runs/rpu_top_t11.rst`.

## Targets and results

Slice figures are from sign-off's recorded run on S10, top figures from its
recorded run on T11, at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty, unless a row names the flow's reports (OpenRCX
parasitics at WC and BC) or another run. Both runs are at commit e1a9cd2
(slice sign-off with the configuration of commit 6be05a9).

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup +20.6 ps at SS, +161.1 ps at TT, +225.5 ps at FF; top: +13.1 ps at SS, +181.0 ps at TT, +250.3 ps at FF (T9: -70.8 ps at SS) | S10, T11 sign-off |
| hold | no miss at any corner | slice: +21.4 ps at SS, +13.9 ps at TT, +6.5 ps at FF; top: +13.0 ps at SS, +15.9 ps at TT, +5.6 ps at FF in the functional mode | S10, T11 sign-off |
| scan shift mode | 10 ns | slice: setup +4,480 ps, hold as in the functional mode; top: setup +4,323 ps, hold -47.7 ps at SS, -25.1 ps at TT, -17.7 ps at FF on three `scan_in` paths | S10, T11 sign-off |
| clock slew at registers | at most 60 ps at TT | slice 46.3 ps; top 58.0 ps (T9: 219.8 ps) | S10, T11 sign-off |
| port skew | at most 62.5 ps | slice 35.7 ps at SS; top 46.1 ps at SS (T9: 200.7 ps), AXI 17.4 ps against 125 ps | S10, T11 sign-off |
| slew | at most 320 ps | slice: no pin over (310 ps at SS); top: 15 pins over at SS (worst 393.5 ps), 9 at TT, 33 at FF | S10, T11 sign-off |
| top clock trees | balanced | spine registers -6.1 to 38.4 ps after the slices' registers per column at WC; AXI registers 16.7 ps after the core registers at the register block at WC, 6.3 ps before at BC | T11 final report |
| slice clock tree | recorded | 317.0 ps insertion at WC, 202.4 ps at BC, 67.0 ps skew | S10 final report |
| orders per cycle | 100% | 100% | bench run `workload` (S10 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned about 50,300 (corrected) | 50,316 after synthesis, 53,782 routed with 1,918 hold cells (S8: 5,156) | S10 |
| top's own cells | planned about 23,600 (corrected) | 23,592 after synthesis, 30,393 routed with 1,825 hold cells (1,094 at the tree, 477 at global routing, 254 after routing; T9: 17,258) | T11 |
| SLVT share | at most 28% of cells per level | slice 11.15%, top 3.06% | `make slvt-share` (S10, T11) |
| slice utilization | 53% after routing | 53.01% | `make layout-figures` (S10) |
| slice outline | at most 28,800 um2 | 183.6 x 153.36 um, 28,156.9 um2 | S10 sign-off goals |
| die | at most 301,000 um2 | 784.4 x 376.72 um, 295,499 um2 | T11 sign-off goals |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` (T11) |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 424 | `make layout-figures` (S10, T11) |
| scan shift simulation | every chain shifts | passes: slice 22 chains and 9,035 flops in 99 s, top 194 chains and 79,557 flops in 982 s | `make scan-shift` (S10, T11) |
| static IR drop | 1.0% slice, 2.0% top | slice 0.66% (VDD), 0.68% (VSS); top 0.52% (VDD), 0.58% (VSS), fed from the modelled bumps | S10, T11 sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers; top: DRC passes (0 markers on the judged rules, 179,354 in stock-block rule classes not judged), 0 router markers, 0 shorts and 0 opens in 31,571 nets; LVS passes but for its well item (5,448 n-wells reported without a tap, in the mirrored north row); `make well-taps` finds 5,611 merged n-well pieces and none without a tap | S10, T11 sign-off, `make well-taps` (T11) |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 18 of 20; top 26 of 30 and 19 of 20. `make gate-idle` catches the five survivors that sit in clock-gate enables | S10, T11 sign-off |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches | S10 sign-off |
| clock gates when idle | closed in the idle window, open with work | 0 gates open in the 3,984 idle cycles, 0 cycles closed while needed, 1,110 gates | `make gate-idle` |
| idle standard-cell power | at most 15% of full load | 6.68% (1.83 of 27.43 mW at TT) on T8 and S8; not run again on S10 and T11 | `make idle-power` (T8, S8) |
| flat timing, both levels | no miss in any mode at SS and FF | functional mode: setup +13.1 ps at SS and +250.3 ps at FF, hold -3.7 ps at SS (out of `u_slice_7` at `evt_data[75]`) and +5.6 ps at FF; shift mode: hold -47.7 ps at SS and -17.7 ps at FF on the `scan_in` paths that sign-off also reports. The port references are sign-off's, and the T9 misses that the script set (`scan_in` bound, `bq_data` reference) are gone. Worst boundary slack by instance, direction, mode and corner in `runs/rpu_top_t11.rst` | `make flat-timing` (T11, S10) |
| power on the workload | recorded | slice 59.47 mW at TT; top 482.8 mW at TT, 475.7 mW of it in the eight slices | S10, T11 sign-off |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 28 checks; top: SIGNOFF FAIL, 24 checks passed; electrical (slew) and slack (shift-mode hold) miss, the LVS well item is a fault of the tool | S10, T11 |

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan, the slice design,
  the slice budgets, the integration notes and the design review table.
- Two Murphi models, of the order protocol and of the slice pipeline, which
  pass (`make model`). The order model found the floor-price rule for MOVED.
- A four-state Icarus run of the whole RTL, in which no control output is
  unknown after reset (`make xcheck`, 392 cycles).
- The full-size RTL of both levels, 88 macros in all, and a self-checking
  testbench of 14 runs with a reference model, which pass under `signoff`'s
  bench check, on RTL and on both levels' final netlists.
- Constraints by mode for both levels, synthesis in ORFS, and the project's own
  floorplan, grid, scan swap, placement, scan stitch, clock tree, routing,
  repair, final and GDS stages of both levels (`make gds-slice`,
  `make gds-top`).
- The slice, signed off: run S10, SIGNOFF PASS (`runs/rpu_slice_s10.rst`).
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
- Hand-off views and notes (`make handoff`, `doc/handoff.rst`).
- RTL freeze, at commit f5cd243.

Open:

- The top's sign-off (run T11): slew at 15 pins at SS, mostly on the scan
  enable tree, which the functional constraints hide from repair, and hold on
  three `scan_in` paths in the shift mode. A shift-mode repair in the repair
  stage after routing was tried on a trial run and stopped in `repair_design`
  (RSZ-0074, a net whose incremental global route was incomplete), so it is
  not in the flow.
- The top must be built again on the slice views written from S10's final
  database after its nets were renamed, and signed off, with flat timing
  after it.
- The top's LVS well item is a fault of the tool (`signoff/pending`); the
  project's `make well-taps` stands in for it.
- The physical ECO of the one-tick-inside rule (`make eco-slice`). Run E2
  put the patch's logic into the routed S10 and missed setup by 907.6 ps at
  WC after repair, with 4,037 overflow at global routing, so the patch must
  compute the new level differently (`runs/rpu_slice_eco.rst`). Its sign-off
  and the top that carries it follow.
- Release 1.0, and the release run of `make signoff` from a clean checkout,
  which has not been run end to end as one command.
- `make idle-power` was not run again on S10 and T11.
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
| `make ci` | sign-off of sources, bench and mutants at both levels, the four-state reset check, the slice through global placement with its own checks, and the constraints of both levels (`signoff run --early`) |
| `make bench-quick` | the testbench alone, built with Verilator into `build/bench/` |
| `make model` | the two Murphi protocol models (not in CI) |
| `make xcheck` | a four-state Icarus run of the whole RTL, in which no control output may be unknown after reset (in CI, with `make xcheck-bad`, which shows it failing on an unknown input) |
| `make idle-power` | idle standard-cell power against full load at the TT corner, from a gate-level run of the bench's `idle` and `workload` windows on the netlists and TT parasitics of both levels' sign-off runs (others given as `POWER_*` variables, see `scripts/idle_power.sh`). It fails on a missing or sparse parasitics file unless `POWER_ALLOW_ESTIMATE=1` marks the result as an estimate. The gate-level build takes about an hour and 17 GB. `make idle-power-bad` shows it failing on three bad inputs |
| `make synth-slice place-slice` | synthesis in ORFS, then the project's floorplan, grid, scan swap and placement of the slice |
| `make synth-top abstract-slice place-top` | the top with the slice as a hardened block |
| `make stitch-slice cts-slice groute-slice route-slice final-slice gds-slice` | the slice's scan chains, clock tree, global and detailed routing, final database and GDS, each stage from the one before |
| `make stitch-top cts-top route-top eco-top final-top gds-top` | the same stages of the top, on the abstract of the routed slice, with a repair stage after routing that times the routed top with extracted parasitics and routes the touched nets again |
| `make scan-shift` | shifts a pseudo-random pattern through every chain of both levels' final netlists and checks it at the far end (`scan-shift-bad` shows it failing on a cut chain) |
| `make slvt-share layout-figures flat-timing` | the project's checks of the final layouts (each with a `-bad` target that shows it failing) |
| `make well-taps` | every merged n-well piece of the top's final GDS holds a well tap; it stands in for the top's LVS well item, which the sign-off command reports wrongly (`well-taps-bad` shows it failing) |
| `make gate-idle` | a simulation of the RTL with the bench's stimulus that checks every clock gate closed in the idle window, open whenever its unit has work and open in reset (in CI; `gate-idle-bad` shows it failing on each clock-gate enable mutant) |
| `make eco-rtl bench-eco synth-eco` | the one-tick-inside rule: the RTL patch applied to a copy under `build/eco/`, the bench's runs on it under the new rule, and its synthesis |
| `make handoff` | the hand-off views of each level into `build/handoff/LEVEL[_VARIANT]/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode with sign-off's effective SDCs, scan chain list and flop order, power and IR figures, `MANIFEST.tsv`), from the final databases and each level's sign-off run, starting no flow stage. It fails on a missing input or a sign-off record of another layout, so it fails on the ECO until the ECO has a layout; `HANDOFF_VARIANTS=base` hands off the frozen design alone (`doc/handoff.rst`) |
| `make ir-maps congestion-maps` | the static drop maps from sign-off's voltages and the congestion maps of the global-route databases, as pictures under `runs/` |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's checks (hours, outside CI) |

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
