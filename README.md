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

![Placed top level](runs/rpu_top_placed.png)

**Status: not signed off.** The slice is routed to GDS and has had its first
full sign-off run (run S8, RTL of commit 98eff68, flow of commit 9e96743): 23
checks pass, DRC and LVS among them, and four fail by small margins, each listed
in `signoff/pending`. The top is placed, its scan chains are stitched and its
clock tree is built and globally routed, but it is not routed in detail yet, so
it has no GDS and no full sign-off run. Flat timing across both levels, the scan
shift simulation on the final netlists and idle power with parasitics wait for
the routed top. RTL freeze is not declared, since the slice's run calls for one
RTL change (below).

## Targets and results

Slice figures are from sign-off's own run on the routed slice (run S8 in
`runs/runs.rst`), at SS, TT and FF with extracted parasitics, 5% OCV and
40 ps setup uncertainty. Top figures are from the flow's own reports after
global routing, on an abstract of the placed slice, so they are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | slice: setup -10.9 ps at SS (2 endpoints), +128.9 ps at TT, +203.6 ps at FF | S8 sign-off |
| hold | no miss at any corner | slice: -3.5 ps at SS (2 endpoints), -2.9 ps at FF (9 macro inputs) | S8 sign-off |
| scan shift mode | 10 ns | slice: setup +4,439 ps, hold as in the functional mode | S8 sign-off |
| top after global routing | estimate | setup -67.6 ps at WC, hold -11.8 ps at BC, no overflow, on a placed-slice abstract | top flow report |
| clock slew at registers | at most 60 ps at TT | slice: 83.1 ps on 25 of 9,035 pins | S8 sign-off |
| slice clock tree | recorded | 368.4 ps insertion at SS, 215.3 ps at FF, skew 101.5 ps | S8 |
| orders per cycle | 100% | 100% | bench run `workload` (S8 sign-off) |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned 26,000 | 50,305 after synthesis, 56,725 routed with 5,156 hold buffers | S8 |
| top's own cells | planned 17,000 | 23,598 after synthesis, 41,068 after global routing with 6,005 hold buffers | top flow report |
| SLVT share | at most 28% of cells per level | slice 8.32% routed, top 2.73% after its clock tree | `make slvt-share` |
| slice utilization | 53% after routing | 54.12% routed | S8, `make layout-figures` |
| slice outline | about 156 x 126 um planned | 183.6 x 153.36 um | S8 |
| die | about 2:1, about 670 x 330 um planned | 784.4 x 376.7 um (2.08:1) | T4 |
| channels between slices | at most 12 um | 9.98 to 10.03 um | `make layout-figures` |
| scan chains | at most 500 flops | slice 22 chains of 410 to 411; top 194 chains, at most 424 | `make layout-figures` |
| static IR drop | 1.0% slice, 2.0% top | slice 1.035% (VSS), 1.029% (VDD); top not run | S8 sign-off |
| DRC and LVS | no class of error beyond a stock block's | slice: DRC and LVS pass, 0 router markers | S8 sign-off |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 17 of 20 (S8); top 26 of 30 and 19 of 20 in one run of its present draw, 25 of 30 in another (see below) | S8 sign-off, `make ci` |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches | S8 sign-off |
| idle standard-cell power | at most 15% of full load | estimate 5.96% (1.59 of 26.69 mW, TT), with the routed slice and its extracted parasitics but the top at its clock tree with parasitics estimated from placement; the final figure needs the routed top | `make idle-power` with `POWER_ALLOW_ESTIMATE=1`, commit bdee32d |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF OPEN, that is four checks failed (ir, slack, clocks, electrical) and each is listed in `signoff/pending` (the recorded run said FAIL before the rows were added); top: not run | S8 |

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
  final and GDS stages of the slice (`make gds-slice`).
- The project's checks of SLVT share, routed utilization, channels and chain
  lengths (`make slvt-share`, `make layout-figures`) and flat timing
  (`make flat-timing`), each shown failing on its bad input
  (`make slvt-share-bad`, `layout-figures-bad`, `flat-timing-bad`).

Open:

- The slice's four sign-off misses (`signoff/pending`, record
  `runs/rpu_slice_route.rst`). The setup miss is at the ingress and event
  builder unit clock gates, whose enables come from `ord_valid` and
  `evt_credit` while the gates are clocked 300 ps ahead of their registers.
  That calls for an RTL change before freeze. The others (hold, clock slew,
  port buffers, IR drop) are flow fixes for the next pass.
- The top's detailed routing, which stops at pin access on the slice
  abstract's pins (DRT-0073, no access point on the first connected pin, whose
  obstruction leaves it a 0.024 um gap), so the slice abstract's pin cut-outs
  must be written again. After it, the final database, GDS merged with the
  slice's (the merge itself ran on a database of global routing), and the
  top's full sign-off run, with the power sources at the modelled bumps
  (16 um pads, 50 um per rail). The top's clock tree was balanced to an
  abstract of the placed slice, whose clock insertion reads 0, and must be
  built again on the abstract of the routed slice (368 ps at SS).
- Flat timing across both levels, the scan shift simulation on the final
  netlists of both levels, and idle power with parasitics, which all read the
  routed top. `make scan-shift-slice` passes on the routed slice's netlist
  (22 chains, 9,035 flops, 410 to 411 each, lengths and polarity measured), and
  `make scan-shift-bad` rejects a cut chain by number. The top's run passes
  through all 194 chains (79,557 flops, at most 424 each) on its netlist after
  global routing with the routed slice linked eight times, but not yet on a
  final top netlist. The simulation has no delays, so shift-mode hold is left
  to timing sign-off.
- `make signoff` runs every level to GDS, both sign-off runs and the project's
  checks, but has not been run end to end, since the top does not route yet.
- RTL freeze.
- The top's mutant bar is met by one mutant only. In two runs of the same
  draw, mutant 25 (bit 48 of an ingress update entry stuck at 0) survived once,
  which gave 25 of 30 and failed the bar of 26, and was set aside by the
  command's rule and redrawn in the other, which gave 26 of 30. CI can
  therefore fail on it until the bench catches more of the steady survivors:
  6 (the price check's write-to-read merge), 11 (the event FIFO's full flag at
  a wrong count), 16 (a record queue push gate) and 24 (the announce side
  bits). At the slice, a few mutants survive above the bar; `tb/README.rst`
  gives the reason for each one that the ports cannot show.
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
| `make stitch-top cts-top route-top final-top gds-top` | the same stages of the top (detailed routing onwards not yet run through) |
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
