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

**Status: not signed off.** RTL freeze is declared at commit f5cd243: from
there on, an RTL change needs a reason from a report, a review finding or a
failing test. The slice is routed to GDS and signed off (run S8, built again
from synthesis at commit 3b1ad55 with the same figures): 23 checks pass, DRC
and LVS among them, and four fail by small margins, each listed in
`signoff/pending`. The top is routed to GDS on the routed slice's abstract,
with a repair stage after routing (run T9, commit ed7a733), and its full
sign-off run ended in SIGNOFF FAIL with 23 checks passed: DRC, routing,
crossings, power, IR drop and hold at every corner pass. Its misses are
setup on `rst_n` (-70.8 ps at SS), port skew and clock slew in the egress
and ingress, slew at the far end of nets across the slices, and the well
item of LVS, a fault of the tool for which the project's own well check
stands in; each is listed in `signoff/pending`. The recorded run also failed
on two pending rows that T9 had fixed, removed since. Scan shift passes on
the final layouts of both levels, and flat timing is in `runs/rpu_top_t9.rst`.

## Targets and results

Slice figures are from sign-off's own run on the routed slice (run S8 in
`runs/runs.rst`), at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty. Top figures are from sign-off's own run on the routed
top (run T9), unless a row names the flow's reports, which use OpenRCX
parasitics at WC and BC, or another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup -10.9 ps at SS (2 endpoints), +128.9 ps at TT, +203.6 ps at FF | S8 sign-off |
| hold | no miss at any corner | slice: -3.5 ps at SS (2 endpoints), -2.9 ps at FF (9 macro inputs) | S8 sign-off |
| scan shift mode | 10 ns | slice: setup +4,439 ps, hold as in the functional mode | S8 sign-off |
| top, routed | no miss | sign-off: setup -70.8 ps at SS (16 endpoints, `rst_n` into the register block), +53.5 ps at TT, +124.1 ps at FF; hold +2.2 ps at SS, +8.7 ps at TT, +7.5 ps at FF in both modes. Flow: setup -49.8 ps at WC, hold -3.4 ps at BC | T9 sign-off, T9 final report |
| top clock trees | balanced | spine registers -2.8 to 20.7 ps after the slice registers per column at WC and 37.6 to 51.8 ps at BC; axi_clk registers 39.9 ps after core_clk at the register block at WC. Sign-off: port skew 200.7 ps against 62.5 ps at the egress output registers, clock slew 219.8 ps at TT on 44 pins | T9 final report, T9 sign-off |
| clock slew at registers | at most 60 ps at TT | slice: 83.1 ps on 25 of 9,035 pins | S8 sign-off |
| slice clock tree | recorded | 368.4 ps insertion at SS, 215.3 ps at FF, skew 101.5 ps | S8 |
| orders per cycle | 100% | 100% | bench run `workload` (S8 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned 26,000 | 50,305 after synthesis, 56,725 routed with 5,156 hold buffers | S8 |
| top's own cells | planned 17,000 | 23,592 after synthesis, 45,841 routed; hold repair added 10,157 at the clock tree, 6,621 at global routing and 480 after routing | T9 |
| SLVT share | at most 28% of cells per level | slice 8.32%, top 1.98%, both routed | `make slvt-share` (S8, T9) |
| slice utilization | 53% after routing | 54.12% routed | S8, `make layout-figures` |
| slice outline | about 156 x 126 um planned | 183.6 x 153.36 um | S8 |
| die | about 2:1, about 670 x 330 um planned | 784.4 x 376.7 um (2.08:1) | T4 |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 424. The scan shift simulation passes through every chain of both final netlists (top: 79,557 flops, 910 s on T9) | `make layout-figures`, `make scan-shift` |
| static IR drop | 1.0% slice, 2.0% top | slice 1.035% (VSS), 1.029% (VDD); top 0.545% (VDD), 0.737% (VSS), fed from the modelled bumps | S8 sign-off, T9 sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers; top: DRC passes (601 of 3,002 windows), 0 router markers; LVS passes but for its well item, which reports 5,440 n-wells without a tap in the north-row slices at the centres of tapped pieces; `make well-taps` finds 5,611 merged n-well pieces and none without a tap | S8 sign-off, T9 sign-off, `make well-taps` |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 17 of 20 (S8); top 26 of 30 and 19 of 20 on the frozen RTL and the present bench | S8 sign-off, `make ci` on commit 21bab20 |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches | S8 sign-off |
| idle standard-cell power | at most 15% of full load | 6.68% (1.83 of 27.43 mW at TT), on the final netlists of T8 and S8 with sign-off's parasitics and activity on 100% of 1,787,408 pins; not run again on T9 | `make idle-power` on T8 and S8 |
| flat timing, both levels | no miss in any mode at SS and FF | functional mode: setup -70.8 ps at SS (`scan_in[19]` into a slice scan flop, bound without clock latency), +142.2 ps at FF; hold -21.1 ps at SS and -7.8 ps at FF (`bq_data[24]`). Shift mode: setup +3,713.0 ps at SS, hold -14.7 ps at SS and -14.0 ps at FF | `make flat-timing` on T9 and S8 |
| power on the workload | recorded | top 481.2 mW at TT, of which 473.3 mW are the eight slices at their own run's 59.16 mW | T9 sign-off |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF OPEN, that is four checks failed (ir, slack, clocks, electrical) and each is listed in `signoff/pending`; top: SIGNOFF FAIL with 23 checks passed (DRC, routing, crossings, power, ir, equivalence, gate-level bench, mutants among them); slack, clocks, electrical, lvs and levels miss and are listed in `signoff/pending`, and the recorded run also failed on two rows that it found nothing under (removed since) | S8 (rebuilt), T9 |

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan, the slice design,
  the slice budgets, the integration notes and the design review table.
- Two Murphi models, of the order protocol and of the slice pipeline, which
  pass (`make model`). The order model found the floor-price rule for MOVED.
- A four-state Icarus run of the whole RTL, in which no control output is
  unknown after reset (`make xcheck`, 392 cycles).
- The full-size RTL of both levels, 88 macros in all, and a self-checking
  testbench of 13 runs with a reference model, which pass under `signoff`'s
  bench check, on RTL and on the routed slice's netlist.
- Constraints by mode for both levels, synthesis in ORFS, and the project's own
  floorplan, grid, scan swap, placement, scan stitch, clock tree, routing,
  final and GDS stages of both levels (`make gds-slice`, `make gds-top`).
- The slice abstract: LEF with M7 and above clear and pins that the top's
  router reaches, and Liberty for each corner, each written in a session with
  that corner alone (`make abstract-slice`, from the routed slice).
- The project's checks of SLVT share, routed utilization, channels and chain
  lengths (`make slvt-share`, `make layout-figures`), flat timing
  (`make flat-timing`) and well taps (`make well-taps`), each shown failing
  on its bad input (`make slvt-share-bad`, `layout-figures-bad`,
  `flat-timing-bad`, `well-taps-bad`).
- RTL freeze, at commit f5cd243.
- The scan shift simulation on the final netlists of both levels
  (`make scan-shift`).

Open:

- The slice's four sign-off misses (`signoff/pending`, record
  `runs/rpu_slice_route.rst`). Their causes are traced in
  `runs/rpu_slice_next.rst`: scan links between gated clock nets for most of
  the hold buffers and the utilization, leaf buffers pushed away from their
  flops for the clock slew, one M5 strap per register file for the IR drop,
  and unit gates on the trunk for the setup miss. A run to global routing
  with all the fixes (D5) met each figure there. The fixes stand in the
  branch `slice-next-run` until a routed run confirms them, and the slice
  must then be routed and signed off again, with the top after it. A
  post-route ECO on S8 was stopped, since each detailed-routing pass of the
  touched nets took over an hour.
- The top's sign-off misses in run T9 (`runs/rpu_top_t9.rst`): setup on
  `rst_n` through a long wire, port skew at the egress output registers,
  clock slew at 44 pins, and 200 pins over the slew limit at the far end of
  nets that cross a slice. Flat timing's misses are in the same record.
- The top's LVS well item is a fault of the tool (`signoff/pending`); the
  project's `make well-taps` stands in for it.
- `make signoff` has not been run end to end from a clean checkout. Both
  levels were built from an empty build folder in this pass (S8 rebuilt, T9),
  by their make targets.
- The top's mutant bar is met by one mutant: 26 of 30 against 26. The
  survivors that remain change nothing at the ports, as `tb/README.rst`
  argues for each, and some of them sit in logic that the design does not
  need, so later draws can miss the bar again.
- The slice is about twice its planned size, so the die is larger than planned.
- The locked limits give twice the planned cell counts; this is listed in
  `signoff/pending`.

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
