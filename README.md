# Niigata-CTA

Niigata-CTA is the crossing-traffic detector and tracker of a rear corner radar chip. The block `cta` takes
range-Doppler maps of 256 range by 128 Doppler cells from the DSP, runs a range CA-CFAR and a Doppler
local-maximum test, converts the peaks to vehicle coordinates with ego-motion compensation, and tracks up to 64
targets with a 24-bit fixed-point Kalman filter. It sends the confirmed tracks once a frame and raises warning
and critical alerts for targets about to cross the vehicle's path. It is one flat block in IHP SG13G2 at
137.5 MHz with 12 SRAMs and memory BIST over APB.

![Routed block](doc/images/cta_routed.png)

The picture shows run route-2: the six macro rows (blue) in two columns, with the 200 um street between them
and a 100 um gap at the east edge, the west region beside the DSP edge, and the signal and supply wiring on
Metal2 to Metal5. The congestion map of its global route is `doc/images/cta_congestion_grt.png`.

## Targets and results

The design is **not signed off**. The block is routed to GDS and the whole sign-off has run in both modes at
every corner. Setup, electrical limits and clock slew are still missed, and so are four of the project's own
checks, with the figures below. The flow is that of commit d5b9d27 (the RTL and synthesis are unchanged since
route-2), and the figures come from its run route-4 on this machine (`runs/route-4.rst`), with the kit's extra
DRC rule sets left out as a release leaves them out. Release 1.0 has not been made.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | all pass | sign-off `bench` |
| Tracking cycles a frame (workload) | at most 32,768 | 21,717 | `bench_track_cycles` |
| Ingress stall cycles (workload) | 0 | 0 | `bench_ingress_stall_cycles` |
| Line and branch coverage | 90% each | 99.0% and 95.4% | sign-off `coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | passes; 30 of 30 and 16 of 20 in the draw of doc/verification.rst | sign-off `mutants`, in CI |
| Size | 31,000 instances planned, 62,000 limit | 52,966 cells after synthesis (`MULTS` = 1) | sign-off `size` |
| Outline | die at most 4,004,600 um2 | 2,817.60 x 1,421.28 um, 4,004,599 um2 | sign-off `goals` |
| Global route | no overflow | no overflow | runs/route-4 |
| Timing, both modes, slow and fast, extracted, 5% OCV | met | setup -1.151 ns (37 endpoints, TNS -26.97 ns); hold (+0.072 ns), recovery, removal and pulse width met (pending) | sign-off `slack` |
| Slew, capacitance, fanout | within limits | 16 pins over slew (MBIST address nets at the macros), 13 over capacitance (worst 775 fF); fanout met (pending) | sign-off `electrical` |
| Clock slew at typical | at most 150 ps | 324 ps at 4 register clock pins (pending) | sign-off `clocks` |
| Equivalence | proved | final netlist against synthesis and against the RTL proved | sign-off `equiv`, `rtl` |
| March BIST on the final netlist | pass | pass, 24 of 24 gate-level runs | sign-off `gatesim` |
| Power at typical | none | 80.52 mW workload mean; peak window 134.87 mW, 1.661 times the workload by the project's own measurement (81.20 mW) | sign-off `power`, `make peak-power` |
| Static IR drop at peak | 1.6% | 0.906% (VDD), from the sign-off run scaled to the peak window | `make grid-em`, runs/route-4-grid.txt |
| Static IR drop at 1.25 times peak | 2% | 1.133% (VDD) | `make grid-em` |
| Electromigration of every grid segment and via at peak | 35% of the LEF DC limit | 29 Metal1 rail segments over, worst 1.268 of the bar (pending) | `make grid-em` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean (main rules; extra rule sets not run) | sign-off `drc`, `lvs` |
| Clock trunk rule | double width and spacing | 157 of 441 trunk nets with default-width Metal2 (pending) | `make trunk-rule` |
| SRAM clock lead | inside the window its pins allow | all 12 inside, leads 0.04 to 0.65 ns | `make clock-util` |
| Utilization after routing | 53% | 54.11% (pending) | `make clock-util` |
| Clock skew, register arrival spread at slow | no limit given | clk 1.096 ns | `make clock-util` |
| Scan: 8 chains, pclk alone, clk chains within one flop | met | 1,130 or 1,131 flops in chains 0 to 6, 77 pclk flops in chain 7 | `make check-scan` |
| Scan shift through every chain | pass | pass on the final netlist | `make scan-shift` |
| West pin order, floorplan, keep-outs | as doc/integration.rst | pass | `make check-floorplan`, in CI |
| No control output unknown after reset (four-state, Icarus) | none unknown | none unknown | `make reset-sim`, in CI |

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
  (`make views`, `make views-check`, run on route-3's database).
- Full sign-off runs in both modes at every corner (route-1 to route-4, `runs/signoff.csv` from route-4).
  Gate-level BIST, equivalence to synthesis and to the RTL, DRC, LVS, routing, antennas, static IR drop, power,
  crossings and constraints pass, and so do hold, recovery and removal.
- Scan chains to the corrected rule, SRAM clock leads inside their derived windows, scan shift, pin order and
  floorplan, four-state reset, and the peak-window power measurement, each with a case that must fail.
- CI: sign-off on sources, the flow through global placement, the early sign-off run and the floorplan check.

Open, each in `signoff/pending` with its figure and cause (runs/route-4):
- Setup -1.151 ns in the filter. Its worst path starts at a flop whose net the global route sent round the macro
  rows (775 fF). The global route needs 45 extra congestion iterations to clear channel K, and the detours that
  its last incremental route makes go unrepaired. The ECO's second round on a fresh global route was tried and
  dropped (runs/eco-2).
- Slew on the MBIST address nets at the macros, capacitance on that flop and some SRAM output flops, and clock
  slew at four bank output registers.
- Electromigration of Metal1 rails at peak-window power (1.268 of the bar): the rails join the grid only under
  the TopMetal1 straps, 60 um apart a rail.
- Trunk rule on 157 of 441 trunk nets: the router still leaves default-width Metal2 on clock nets held to Metal3
  to Metal5 at global route.
- Utilization 54.11% after routing against 53%.
- Release 1.0 (a clean-checkout `make signoff` and `--release` run, tag `v1.0`) waits for a closing run.
- The kit's extra DRC rule sets have not run since route-1, where none of the six sets found a marker.
- Four control mutants survive (three in this run's draw). They are listed in `doc/verification.rst`.

## Tools

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 and make, with the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`. Nothing is fetched at build time.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cta.toml --only lock,design,bench,coverage,mutants`, the model's self-checks, the
four-state reset simulation, the flow through global placement (`make place`), `signoff run --early` on the
placed database, and the floorplan check with its fault case. It takes about 9 minutes. Other targets:

| Target | Does |
|---|---|
| `make signoff` | rebuild the block to GDS and the views, run the whole sign-off and every own check (hours); `RECORD=--record` renews `runs/signoff.csv` |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's hand-worked checks |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | flow stages, each saved under `build/cta/` and redone when the content of its inputs changes |
| `make eco` | repair on the extracted routed block and route it again (`5_3_eco.odb`), which `final` reads |
| `make check-floorplan`, `check-scan` | hold the placed block to the floorplan and scan targets, each with a `-fault` target |
| `make scan-shift`, `grid-em`, `trunk-rule`, `clock-util`, `reset-sim` | the own checks, each with a `-fault` target that must see it fail (`reset-sim` aside) |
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
