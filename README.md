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

**Status: not signed off.** Both levels are placed at 1.25 ns, on the RTL of
commit 98eff68, in which the slice registers its own reset. Clock trees,
routing, GDS and the full sign-off run are still open. The table's figures come
from the runs that it names, on the commits named below it.

## Targets and results

The placement and function figures come from commit 1ffa08c (flow runs S4 and
T4 in `runs/runs.rst`) and from `signoff run --only bench,mutants,coverage` on
the same RTL. Runs S7 and T5 placed the RTL of commit 98eff68 again (slice
setup +7.4 ps, hold -4.1 ps at BC, 48,940 cells, 50.3%; top setup +5.7 ps,
hold +14.0 ps, 25,703 own cells), and `signoff run --only
lock,design,bench,mutants,coverage` passed at both levels on that RTL. Timing is
at the slow corner with 5% OCV and 40 ps setup uncertainty, after placement,
with ideal clocks.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.25 ns (800 MHz) at SS, 0.63 V, 100 C | both levels placed at 1.25 ns | S4, T4 |
| placed setup slack, slice | no worse than -62 ps at this stage | +4.0 ps (TNS 0) | S4 |
| placed setup slack, top | no worse than -62 ps at this stage | +67.8 ps (TNS 0) | T4 |
| hold before repair, ideal clocks | repaired after the clock tree | slice -4.1 ps, top +13.3 ps | S4, T4 |
| orders per cycle | 100% | 100% | bench run `workload` |
| order in to event out, idle | at most 15 cycles | 13 cycles | bench run `latency` |
| full-slice rescan | recorded | 287 cycles, update to MOVED, with two scan lanes | bench run `rescan` |
| slice cells | planned 26,000 | 50,853 after synthesis, 49,392 placed (cause in `runs/rpu_slice_placement.rst`) | S4 |
| top's own cells | planned 17,000 | 23,598 after synthesis, 26,175 placed | T4 |
| SLVT share | at most 28% of cells per level | slice 7.3%, top 3.0% | S4, T4 |
| slice utilization | 53% after routing | 50.4% placed, macros included | S4 |
| slice outline | about 156 x 126 um planned | 183.6 x 153.36 um | S4 |
| die | about 2:1, about 670 x 330 um planned | 784.4 x 376.7 um (2.08:1) | T4 |
| channels between slices | at most 12 um | 10 um | T4 |
| mutants caught | 26 of 30 and 14 of 20 | slice 28 of 30 and 17 of 20, top 26 of 30 and 19 of 20 | `signoff run --only bench,mutants` |
| coverage | 90% of lines and branches, from RTL freeze | 100% of lines and branches at both levels | `signoff run --only coverage` |
| scan chains | at most 500 flops | not stitched yet; 22 chains per slice and 18 in the top (194 scan ports), about 411 flops each | - |
| static IR drop | 1.0% slice, 2.0% top | not run | - |
| idle standard-cell power | at most 15% of full load | 5.2% (1.09 of 20.97 mW, TT), on placed netlists without clock trees or parasitics, so not yet the routed figure | `make idle-power` on S7 and T5 netlists |
| sign-off | SIGNOFF PASS at every level | not run | - |

## What is closed and what is open

Closed:

- The interface specification (`doc/interface.rst`), the plan, the slice design,
  the slice budgets, the integration notes and the design review table.
- Two Murphi models, of the order protocol and of the slice pipeline, which
  pass (`make model`). The order model found the floor-price rule for MOVED.
- A four-state Icarus run of the whole RTL, in which no control output is
  unknown after reset (`make xcheck`, 392 cycles).
- The full-size RTL of both levels, 88 macros in all, and a self-checking
  testbench of 12 runs with a reference model, which pass under `signoff`'s
  bench check, with mutants at both levels above their bars.
- Constraints by mode for both levels, synthesis in ORFS, and the project's own
  floorplan, grid, scan swap and placement for both levels.

Open:

- The back-end scripts (scan stitch stages, slice clock tree, global and
  detailed route, final stage, GDS streaming, top clock tree) and the flat
  timing, SLVT and layout-figure scripts are committed as they stand, not yet
  run end to end from `make`. A development run of the slice's clock tree on
  the stitched S7 database gave 458.9 ps insertion at WC, setup -45.0 ps
  (TNS -1,638 ps) at WC, hold -81.7 ps at BC after repair with 9,483 added
  cells, so the tree needs work before routing.
- The slice's scan chains are stitched by location in a development run
  (22 chains of 410 or 411 flops, one domain), but the stitch stage is not yet
  part of `make`, and neither is the top's. The scan shift simulation, the flat
  timing script, the SLVT script and the routed-layout figures script are not
  landed yet.
- The idle-power script (`make idle-power`) reads the routed netlists by
  default, which don't exist yet, so its figure comes from the placed netlists
  given as `POWER_TOP_NETLIST` and `POWER_SLICE_NETLIST`. Its failure test
  (`make idle-power-bad`) passes with those variables set, since the script
  rejects an activity file that reaches no pin. The gate-level build takes
  about 28 minutes and 16 GB.

- Clock trees, routing, GDS and the full sign-off of both levels, with the
  scan chains stitched, flat timing, IR drop, SLVT share and idle power.
- RTL freeze is not declared yet.
- A few mutants survive at each level; `tb/README.rst` gives the reason for
  each one that the ports cannot show.
- The slice's first clock tree (`runs/rpu_slice_cts.rst`) did not reach a
  saved database: after the tree, setup fails by 171 ps at the unit clock
  gates' enables and hold by 168 ps at the macros, whose branches are mostly
  wire. The record gives the fixes planned for the next pass (a gate in front
  of each macro, `rst_n` registered in the slice, a shallower tree, a
  buffered `scan_en`).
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
| `make idle-power` | idle standard-cell power against full load at the TT corner, from a gate-level run of the bench's `idle` and `workload` windows (netlists and parasitics given as `POWER_*` variables, see `scripts/idle_power.sh`) |
| `make synth-slice place-slice` | synthesis in ORFS, then the project's floorplan, grid, scan swap and placement of the slice |
| `make synth-top abstract-slice place-top` | the top with the slice as a hardened block |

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
