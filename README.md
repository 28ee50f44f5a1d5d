# Niigata-CTA

Niigata-CTA is the crossing-traffic detector and tracker of a rear corner radar chip. The block `cta` takes
range-Doppler maps of 256 range by 128 Doppler cells from the DSP, runs a range CA-CFAR and a Doppler
local-maximum test, converts the peaks to vehicle coordinates with ego-motion compensation, and tracks up to 64
targets with a 24-bit fixed-point Kalman filter. It sends the confirmed tracks once a frame and raises warning
and critical alerts for targets about to cross the vehicle's path. It is one flat block in IHP SG13G2 at
137.5 MHz with 12 SRAMs and memory BIST over APB.

![Routed block, run route-9](doc/images/cta_routed_route9.png)

The picture shows run route-9: the six macro rows (blue) in two columns, with the 200 um street between them
and a 100 um gap at the east edge, the west region beside the DSP edge, and the signal wiring on Metal2 to
Metal5. Release 1.0's picture is `doc/images/cta_routed.png`, and the congestion map of its global route
`doc/images/cta_congestion_grt.png`.

## Closure run route-10

Run route-10 (`runs/route-10.rst`) is a clean checkout's `make signoff RECORD=--record` with an empty build
folder, of commit ae31288, whose `signoff/pending` holds only the `grid_em` `tool:` row. The sign-off command's
verdict is `SIGNOFF PASS cta: 29 passed`, in that one run. The block is still **not signed off**, because one of
the project's own checks, `make grid-em`, fails on the sign-off solver's tables, and that failure rests on the
solver itself (the `tool:` row below). `make signoff` therefore exits with an error. The run repeats run route-9
(`runs/route-9.rst`, commit e309fa1), since no stage input changed between the two commits. The flow's figures
at every stage, the synthesized netlist and the final DEF are those of route-9, and the GDS differs only in its
dates. Every figure in the table comes from run route-10 and equals route-9's, and the excerpts and the picture
are route-9's files.

| Target | Limit | Measured in route-10 (commit ae31288) | Source |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | all pass | sign-off `bench` |
| Tracking cycles a frame (workload) | at most 32,768 | 21,717 | `bench_track_cycles` |
| Ingress stall cycles (workload) | 0 | 0 | `bench_ingress_stall_cycles` |
| Line and branch coverage | 90% each | 99.0% and 95.4% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 16 of 20 in control (the --only lock,design,bench,coverage,mutants run of commit 77aa768) | sign-off `mutants` |
| Size | 31,000 instances planned, 62,000 limit | 52,966 cells after synthesis (`MULTS` = 1) | sign-off `size` |
| Outline | die at most 4,004,600 um2 | 2,817.60 x 1,421.28 um, 4,004,599 um2 | sign-off `goals` |
| Global route | no overflow | no overflow | `runs/route-10.rst` |
| Timing, both modes, slow and fast, extracted, 5% OCV | met | setup +0.113 ns, hold +0.092 ns, recovery +3.80 ns; removal and pulse width met | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | within limits, a buffer at each port | met: worst slew 0.520 ns against 0.595 ns at an SRAM input, worst load 57.2 fF against 64 fF at an SRAM output | sign-off `electrical` |
| Clock slew at typical | at most 150 ps | 70 ps | sign-off `clocks` |
| Port register skew at slow | at most 0.5 ns | clk 0.340 ns, pclk 0.009 ns | sign-off `clocks` |
| Equivalence | proved | final netlist against synthesis and against the RTL proved | sign-off `equiv`, `rtl` |
| March BIST on the final netlist | pass | pass, 24 of 24 gate-level runs | sign-off `gatesim` |
| Power at typical | none | 72.40 mW workload mean; peak window 121.17 mW, 1.6601 times the workload by the project's own measurement (72.99 mW) | sign-off `power`, `make peak-power` |
| Static IR drop at peak | 1.6% | 0.811% VDD, 0.923% VSS (estimate, typical-only SRAM models) | `make grid-em`, `runs/route-9-grid.txt` (equal in route-10) |
| Static IR drop at 1.25 times peak | 2% | 1.014% VDD, 1.153% VSS on the sign-off solver's tables; 1.200% and 1.283% with rail-only pins (estimates) | `make grid-em`, `make grid-rails` |
| Electromigration of every grid segment and via at peak | 35% of the LEF DC limit | rail-only pins: worst Metal1 0.660 of the bar, Metal5 0.750, all pass; sign-off solver's tables: 8 VSS Metal1 segments over, worst 1.121 (`tool:` row, estimates) | `make grid-rails`, `make grid-em` |
| Routing, antennas | clean | clean, 0 of 81,640 nets open | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean; the kit's extra rule sets, run on route-9's GDS (the same layout), found no marker | sign-off `drc`, `lvs`; `make drc-extra` |
| Clock trunk rule | double width and spacing | 0 of 452 trunk nets off the rule | `make trunk-rule` |
| SRAM clock lead | inside the window its pins allow | all 12 inside, leads -0.097 to 0.593 ns at slow | `make clock-util` |
| Utilization after routing | 53% | 52.41% | `make clock-util` |
| Clock skew, register arrival spread at slow | no limit given | clk 1.053 ns, pclk 0.031 ns | `make clock-util` |
| Scan: 8 chains, pclk alone, clk chains within one flop | met | 1,130 or 1,131 flops in chains 0 to 6, 77 pclk flops in chain 7 | `make check-scan` |
| Scan shift through every chain | pass | pass on the final netlist | `make scan-shift` |
| West pin order, floorplan, keep-outs | as doc/integration.rst | pass | `make check-floorplan`, `make views-check` |
| No control output unknown after reset (four-state, Icarus) | none unknown | none unknown | `make reset-sim` |
| Hand-off views | built and read back | GDS, LEF, Liberty, netlists, SPEF and SDC built; `make views-check` passes | `make views`, `make views-check` |

The one open item is electromigration on the sign-off solver's tables, a `tool:` row in `signoff/pending`:
the solver joins every rectangle of a cell's supply pin at one node through 1 mOhm, so the Metal1 rails under
packed flops carry the neighbouring rails' current through the gaps between flops (`runs/grid-2.rst`). The
project's stand-in, `make grid-rails`, solves the same grid and powers with each supply pin reduced to its
rail, and passes. `make grid-em`, which judges the sign-off solver's tables, fails on this run and is listed
as a miss, not a pass. Core Metal5 straps of 6 um at six rows per rail pass both solves on route-10's layout
(worst Metal1 0.856 with the change in the west region only), but neither the whole-core nor the west-region
version has yet given a routed block: the first left global route unconverged (run route-11), the second was
1 ns further from setup at global route and crashed OpenROAD in the buffer-chain removal (run route-12). The
flow keeps route-10's grid (`runs/grid-3.rst`).

## Releases

Release 1.1 is tag `v1.1`, commit 137283f, the block of run route-10 (`runs/release-1.1.rst`). That commit
changes no stage input of route-10's commit ae31288. `signoff run signoff/cta.toml --release` on route-10's results gave
`SIGNOFF PASS cta: 30 passed`, and `make views-check` passed on its views. It is **not signed off**, because
`make grid-em` fails on the sign-off solver's tables (the `tool:` row above).

Release 1.0 is tag `v1.0`, commit 7018950, built and judged by run route-5 (`runs/release-1.0.rst`,
`runs/route-5.rst`). It is **not signed off**: sign-off ended `SIGNOFF OPEN` with setup (-0.605 ns),
electrical limits and clock slew open, and the trunk rule, utilization (53.44%) and grid EM failing.

A rebuild on another machine reproduces the verdicts and the netlist up to global route, but not the routed
layout and the figures that follow from it. A clean checkout of 137283f built on a second machine of 15 cores
(4 h 07 min) gave `SIGNOFF PASS cta: 29 passed` and the same own-check results, with setup +0.235 ns against
+0.113 ns, hold +0.090 ns against +0.092 ns, cell area 1,267,915 um2 against 1,267,810 um2, worst VSS Metal1 on
the sign-off tables 1.130 against 1.121 and worst rail-only Metal5 0.749 against 0.750. The two builds part at
detailed routing. On this machine detailed routing repeats exactly at its pinned eight threads, also with the
C library's AVX, AVX2 and FMA paths turned off, so the cause was not found (`runs/release-1.1.rst`). A release's
figures are those of its release run.

No `MULTS` setting comes within 15% of the planned 31,000 instances: the tracker needs seven multipliers (six
in the search for one Mahalanobis test a cycle, one in the filter) and about 10,500 cells of filter control.
Per-unit counts after synthesis at `MULTS` = 1:

| Unit | Cells | Unit | Cells |
|---|---|---|---|
| `cta_mult` (7 copies) | 20,786 | `cta_divider` | 2,374 |
| `cta_filter` | 10,538 | `cta_manager` | 1,282 |
| `cta_ego` | 4,986 | `cta_regs` | 1,194 |
| `cta_search` | 3,959 | `cta_track_out` | 964 |
| `cta_cfar` | 3,685 | `cta_mbist` | 855 |
| SRAM wrappers (704 output flops) | 704 | other units | 2,311 |

`MULTS` = 2 gives about 58,400 cells and gains 24 tracking cycles a frame, since the divider limits predict.

## Status

The RTL is frozen at commit 578b61e, and it has not changed since. From there on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outline that 53% utilization gave at
floorplan is a core of 2,797.44 x 1,398.60 um (3,912,500 um2) and a die of 2,817.60 x 1,421.28 um, which is
4,004,599 um2 of die area, the figure for `die_area_um2`. Synthesis changed after the freeze (register arrays
keep their RTL names), and route-2 kept the same outline.

Closed:
- Specification, interface, integration notes, grid report and design review table (`doc/`).
- Bit-exact reference model and generated cases, self-checking testbench with twelve runs, mutants and coverage
  above their bars, coverage and mutants in CI.
- Full RTL at full size, synthesized with scan flops and clock gates, placed, scan-stitched, clock tree built,
  routed to GDS with antenna repair and fill (`make gds`), and the hand-off views with their reading checks
  (`make views`, `make views-check`, on route-5, route-9 and route-10).
- The sign-off command's checks: `SIGNOFF PASS cta` in one clean `make signoff` of commit ae31288 (run route-10, `runs/signoff.csv`
  from route-10), with only the `grid_em` `tool:` row pending: timing in both modes at every corner, electrical
  limits, clock slew and port skew, routing, LVS, parasitics, DRC (main rules), antennas, static IR drop,
  power, equivalence to synthesis and to the RTL, gate-level BIST, crossings and constraints.
- The kit's extra DRC rule sets (`make drc-extra`) on route-9's GDS, the layout of route-10: no marker.
- The project's own checks on route-10: scan chains to the corrected rule, SRAM clock leads inside their derived
  windows, utilization, trunk rule, scan shift, pin order and floorplan, four-state reset, the rail-only grid
  solve and the peak-window power measurement, each with a case that must fail.
- Release 1.1 (tag `v1.1`, run route-10) and release 1.0 (tag `v1.0`, run route-5), recorded in
  `runs/release-1.1.rst` and `runs/release-1.0.rst` with their `--release` runs.
- An SRAM access monitor on the pins of all twelve macros in the project's own bench build, which CI runs on
  all twelve bench runs with cases that must fail (`doc/verification.rst`). Sign-off's bench may not reach
  inside the design, so its runs do not carry the monitor.
- CI: sign-off on sources, the flow through global placement, the early sign-off run and the floorplan check.

Open (the block is not signed off while the first item stands):
- `grid_em` (a `tool:` row): the sign-off solver's tables put 8 VSS Metal1 rail segments over the bar at
  peak-window power, worst 1.121; the rail-only solve that stands in passes (see above). Of the grid changes
  tried in `runs/grid-3.rst`, the two that pass both solves have not yet routed, and design review row 20 is
  open.
- Four control mutants survive in sign-off (the --only lock,design,bench,coverage,mutants run of commit
  77aa768). `doc/verification.rst` gives for each the run outside sign-off that catches it, its equivalence
  argument, or its open review row.
- `make grid-em` prints its failures on the sign-off tables and exits with an error, so `make signoff` ends
  with an error while that row stands.

The runs from route-6 to route-10 and what each fixed are in `runs/runs.rst`. route-8 met setup at all but one
endpoint and left two clock nets open from an incremental route of its sizing ECO; route-9's sizing ECO routes
the whole block again with the trunk rule on and checks every net for pieces (`runs/eco-3.rst`,
`runs/eco-4.rst`).

## Tools

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. Nothing is fetched at build time.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cta.toml --only lock,design,bench,coverage,mutants`, the model's self-checks, the
twelve bench runs with the SRAM access monitor and the monitor's fault cases (`make bench-monitor-fault`), the
four-state reset simulation, the flow through global placement (`make place`), `signoff run --early` on the
placed database, and the floorplan check with its fault case. It takes about 10 minutes. Other targets:

| Target | Does |
|---|---|
| `make signoff` | rebuild the block to GDS and the views, run the whole sign-off and every own check (hours); `RECORD=--record` renews `runs/signoff.csv` |
| `make drc-extra` | the kit's extra DRC rule sets on the GDS, which `make signoff` leaves out as a release does above 10,000 cells (about 3 hours) |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's hand-worked checks |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | flow stages, each saved under `build/cta/` and redone when the content of its inputs changes |
| `make eco` | repair on the extracted routed block and route it again (`5_3_eco.odb`) |
| `make eco2` | on the extraction of that route, size drivers, buffer single-drive gates, shorten delay cells on near-failing paths and repair hold, then route the whole block again with the trunk rule on and route any net in pieces again (`5_4_eco2.odb`), which `final` reads |
| `make check-floorplan`, `check-scan` | hold the placed block to the floorplan and scan targets, each with a `-fault` target |
| `make scan-shift`, `grid-em`, `grid-rails`, `trunk-rule`, `clock-util`, `reset-sim` | the own checks, each with a `-fault` target that must see it fail (`reset-sim` aside); `grid-rails` judges the grid on a solve whose cells' supply pins are their rails alone |
| `make peak-power` | workload and peak-window power on the final netlist, which `grid-em` scales the grid currents by |
| `make views-check` | read every hand-off view back (LEF and Liberty with a small top, GDS against LEF, pin order) |
| `make own-checks` | every own check and its fault case |
| `make layout-image`, `congestion-map` | pictures of the placed block and of the global route's congestion |
| `scripts/run_bench.sh [TEST]` | quick Verilator runs of the bench |

`build/` is meant to be a link to a cache folder, so that clean checkouts begin empty.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and the cases the model writes |
| `model/` | reference model, case generator, self-checks |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Tcl flow and its make file |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
| `scripts/` | CI, bench runner, pin order, floorplan and own checks, sine-table generator, path excerpt |
