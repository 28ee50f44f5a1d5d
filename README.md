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
every corner. Setup, recovery, electrical limits and clock slew are still missed, with the figures below. The
flow and RTL are those of commit 2b8992f, and the figures come from its run route-3 on this machine
(runs/route-3: route-2 through the ECO stage), with the kit's extra DRC rule sets left out as a release leaves
them out.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | all pass | sign-off `bench` |
| Tracking cycles a frame (workload) | at most 32,768 | 21,717 | `bench_track_cycles` |
| Ingress stall cycles (workload) | 0 | 0 | `bench_ingress_stall_cycles` |
| Line and branch coverage | 90% each | 99.0% and 95.4% | sign-off `coverage`, in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | passes; 30 of 30 and 16 of 20 in the draw of doc/verification.rst | sign-off `mutants`, in CI |
| Size | 31,000 instances planned, 62,000 limit | 52,966 cells after synthesis (`MULTS` = 1) | sign-off `size`, runs/route-2 |
| Global route | no overflow | no overflow | runs/route-2 (route-3 starts from its routed database) |
| Timing, both modes, slow and fast, extracted, 5% OCV | met | setup -0.623 ns (71 endpoints, TNS -19.75 ns), recovery -0.454 ns (8 endpoints); hold, removal and pulse width met (pending) | sign-off `slack`, runs/route-3 |
| Slew, capacitance, fanout | within limits | 58 pins over slew and 59 over capacitance at slow, fanout 16 at the pclk root (pending) | sign-off `electrical` |
| Clock slew at typical | at most 150 ps | 232 ps at 3 register clock pins (pending) | sign-off `clocks` |
| Equivalence | proved | final netlist against synthesis and against the RTL proved | sign-off `equiv`, `rtl` |
| March BIST on the final netlist | pass | pass, 24 of 24 gate-level runs | sign-off `gatesim` |
| Static IR drop at peak (workload, 69.87 mW at typical) | 1.6% | VDD 0.471%, VSS 0.526% | sign-off `ir`, `make grid-em` |
| Electromigration of every grid segment and via | 35% of the LEF DC limit | all under, worst at 0.680 of the bar (a Metal1 rail) | `make grid-em`, runs/route-3-grid.txt |
| Static IR drop at 1.25 times peak | 2% | VDD 0.589%, VSS 0.658% | `make grid-em` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| DRC, LVS | clean | clean (main rules; extra rule sets not run) | sign-off `drc`, `lvs` |
| Clock trunk rule | double width and spacing | 393 of 713 trunk nets (pending) | `make trunk-rule` |
| SRAM clock lead | about 0.8 ns | 0.71 to 0.84 ns at six SRAMs, 0.11 to 0.60 ns at the other six (pending) | `make clock-util` |
| Utilization after routing | 53% | 52.55% | `make clock-util` |
| Clock skew, register arrival spread at slow | no limit given | clk 0.940 ns, pclk 0.028 ns | `make clock-util` |
| Scan: 8 chains of at most 1,000 flops, pclk alone | met | 8 chains, pclk alone, 7 chains of 1,130 or 1,131 (pending) | `make check-scan` |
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
- Specification, interface, integration notes and design review table (`doc/`).
- Bit-exact reference model and generated cases, self-checking testbench with twelve runs, mutants and coverage
  above their bars, coverage and mutants in CI.
- Full RTL at full size, synthesized with scan flops and clock gates, placed, scan-stitched, clock tree built,
  routed to GDS with antenna repair and fill (`make gds`), with the hand-off views (`make views`).
- Full sign-off runs in both modes at every corner (runs/route-1 with the kit's extra DRC rules, runs/route-2
  and runs/route-3, `runs/signoff.csv` from route-3). Gate-level BIST, equivalence to synthesis and to the RTL,
  DRC, LVS, routing, antennas, static IR drop, power, crossings and constraints pass, and so does hold.
- Grid electromigration and IR at 1.25 times peak, utilization, scan shift, pin order and floorplan, four-state
  reset, each with a case that must fail.
- CI: sign-off on sources, the flow through global placement, the early sign-off run and the floorplan check.

Open, each in `signoff/pending` with its figure:
- Setup in the filter (-0.623 ns), recovery at eight reset pins (-0.454 ns), slew, capacitance and the pclk
  root's fanout, and clock slew at three register clock pins (runs/route-3). The ECO stage's setup repair
  judges the nets that it changes by wire load models, and in route-3 it left a drive-1 buffer on 260 fF in
  the worst path.
- Trunk rule on 320 of 713 trunk nets, and the clock lead of six SRAMs.
- Scan chains hold up to 1,131 flops against 1,000: 7,912 clk flops do not fit seven chains of 1,000 while the
  pclk flops keep the eighth, so this needs more scan ports or chains that mix clocks.
- The kit's extra DRC rule sets have not run on route-2. A second full run of route-1 with them took 3.5 hours,
  and none of the six sets found a marker there.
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
| `make check-floorplan`, `check-scan` | hold the placed block to the floorplan and scan targets |
| `make scan-shift`, `grid-em`, `trunk-rule`, `clock-util`, `reset-sim` | the own checks, each with a `-fault` target that must see it fail (`reset-sim` aside) |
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
