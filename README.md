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
failing test. The slice is routed to GDS and has had its full sign-off run
(run S8): 23 checks pass, DRC and LVS among them, and four fail by small
margins, each listed in `signoff/pending`. The top is routed to GDS on the
abstract of the routed slice (run T7, commit f5cd243): 2 router markers, and
misses of -40.8 ps setup (functional-mode scan outputs) and -36.5 ps hold at
the flow's own extraction. Its full sign-off run on that GDS (run T7) ended
in SIGNOFF FAIL: 18 checks pass and 11 fail, each listed in `signoff/pending`.
Its power and IR drop stopped on an error in the configuration, which is
mended, after which both pass (`--only power,ir`). On the final layouts of
both levels, the scan shift simulation and idle power pass, and flat timing
fails on the same top paths as the top's sign-off.

## Targets and results

Slice figures are from sign-off's own run on the routed slice (run S8 in
`runs/runs.rst`), at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty. Top figures are from the flow's own reports on the
routed top (run T7), with OpenRCX parasitics at WC and BC, unless a row names
sign-off.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup -10.9 ps at SS (2 endpoints), +128.9 ps at TT, +203.6 ps at FF | S8 sign-off |
| hold | no miss at any corner | slice: -3.5 ps at SS (2 endpoints), -2.9 ps at FF (9 macro inputs) | S8 sign-off |
| scan shift mode | 10 ns | slice: setup +4,439 ps, hold as in the functional mode | S8 sign-off |
| top, routed | no miss | sign-off: setup -21.9 ps at SS (15 endpoints, `rst_n` into AXI read data), output setup -18.0 ps (`scan_out[79]`, functional mode); hold -24.4 ps at SS, -16.8 ps at TT, -19.1 ps at FF (145 endpoints). Flow: setup +128.2 ps at BC | T7 sign-off, T7 final report |
| top clock trees | balanced | core_clk insertion 742.2 ps at WC, spine to slice registers within 15 ps per column at WC and 36 to 55 ps at BC; axi_clk 50.1 ps after core_clk at the register block | T7 final report |
| clock slew at registers | at most 60 ps at TT | slice: 83.1 ps on 25 of 9,035 pins | S8 sign-off |
| slice clock tree | recorded | 368.4 ps insertion at SS, 215.3 ps at FF, skew 101.5 ps | S8 |
| orders per cycle | 100% | 100% | bench run `workload` (S8 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned 26,000 | 50,305 after synthesis, 56,725 routed with 5,156 hold buffers | S8 |
| top's own cells | planned 17,000 | 23,389 after synthesis, 37,971 routed, of which 9,654 are hold buffers | T7 |
| SLVT share | at most 28% of cells per level | slice 8.32%, top 2.37%, both routed | `make slvt-share` (S8, T7) |
| slice utilization | 53% after routing | 54.12% routed | S8, `make layout-figures` |
| slice outline | about 156 x 126 um planned | 183.6 x 153.36 um | S8 |
| die | about 2:1, about 670 x 330 um planned | 784.4 x 376.7 um (2.08:1) | T4 |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 424. The scan shift simulation passes through every chain of both final netlists (top: 79,557 flops, 1,926 s) | `make layout-figures`, `make scan-shift` |
| static IR drop | 1.0% slice, 2.0% top | slice 1.035% (VSS), 1.029% (VDD); top 0.50% (VDD), 0.36% (VSS), fed from the modelled bumps | S8 sign-off, T7 sign-off `--only power,ir` |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers; top: DRC fails on 755 M6 and 1,275 M7 width markers at the grid's via stacks and 4 M7 spacing markers at the `axi_aclk` pin (601 of 3,002 windows), LVS fails on 5,440 n-wells without a tap inside the north-row slices | S8 sign-off, T7 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 17 of 20 (S8); top 26 of 30 and 19 of 20 on the frozen RTL and the present bench | S8 sign-off, `make ci` on commit 21bab20 |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches | S8 sign-off |
| idle standard-cell power | at most 15% of full load | 6.39% (1.72 of 26.84 mW at TT), on the final netlists of both levels with extracted parasitics (the top's from the flow's final stage, the slice's from sign-off) and activity on 100% of 1,772,646 pins | `make idle-power` with `POWER_TOP_NETLIST=build/top/6_final.v POWER_TOP_SPEF=build/top/6_final.spef`, T7 and S8 |
| flat timing, both levels | no miss in any mode at SS and FF | functional mode: setup -76.1 ps at SS (slice `scan_out` to top `scan_out[165]`), +70.8 ps at FF; hold -44.4 ps at SS (`bq_data[43]`), -37.1 ps at FF; 194 scan inputs unconstrained in that mode. Shift mode: setup +4,051.6 ps at SS, hold -33.5 ps at SS and -39.5 ps at FF | `make flat-timing` on T7 and S8 |
| power on the workload | recorded | top 480.7 mW at TT, of which 473.3 mW are the eight slices at their own run's 59.16 mW | T7 sign-off `--only power,ir` |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF OPEN, that is four checks failed (ir, slack, clocks, electrical) and each is listed in `signoff/pending` (the recorded run said FAIL before the rows were added); top: SIGNOFF FAIL with 18 checks passed (equivalence, gate-level bench, mutants, grid, placement among them) and crossings, routing, power, ir, drc, lvs, slack, clocks, electrical, constrained and levels failed, each listed in `signoff/pending`; power and ir pass after the configuration was mended | S8, T7 |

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
  lengths (`make slvt-share`, `make layout-figures`) and flat timing
  (`make flat-timing`), each shown failing on its bad input
  (`make slvt-share-bad`, `layout-figures-bad`, `flat-timing-bad`).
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
- The top's misses in run T7 (`runs/rpu_top_route.rst`): functional-mode
  `scan_out` paths, hold at a north port and between the two clocks, 287 pins
  over the slew limit at the far end of nets that cross a slice, and two M7
  spacing markers at the `axi_aclk` pin. The floorplan fix for the last is in
  the same branch.
- The top's sign-off misses and flat timing's misses (the same top paths).
  The top's grid must keep its via stacks' M6 and M7 pads within 640 nm.
- `make signoff` has not been run end to end from a clean checkout.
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
| `make stitch-top cts-top route-top final-top gds-top` | the same stages of the top, on the abstract of the routed slice |
| `make scan-shift` | shifts a pseudo-random pattern through every chain of both levels' final netlists and checks it at the far end (`scan-shift-bad` shows it failing on a cut chain) |
| `make slvt-share layout-figures flat-timing` | the project's checks of the final layouts (each with a `-bad` target that shows it failing) |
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
