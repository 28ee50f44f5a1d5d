# Niigata-CTA

Niigata-CTA is the crossing-traffic detector and tracker of a rear corner radar chip. The block `cta` takes
range-Doppler maps of 256 range by 128 Doppler cells from the DSP, runs a range CA-CFAR and a Doppler
local-maximum test, converts the peaks to vehicle coordinates with ego-motion compensation, and tracks up to 64
targets with a 24-bit fixed-point Kalman filter. It sends the confirmed tracks once a frame and raises warning
and critical alerts for targets about to cross the vehicle's path. It is one flat block in IHP SG13G2 at
137.5 MHz with 12 SRAMs and memory BIST over APB.

![Routed block, run route-16](doc/images/cta_routed_route16.png)

The picture shows run route-16: the six macro rows (blue) in two columns, with the 200 um street between them
and a 100 um gap at the east edge, the west region beside the DSP edge, and the signal wiring on Metal2 to
Metal5. Route-15's picture is `doc/images/cta_routed_route15.png`, release 1.3's `doc/images/cta_routed_route14.png`, release 1.0's `doc/images/cta_routed.png`,
route-9's `doc/images/cta_routed_route9.png`, route-13's `doc/images/cta_routed_route13.png`, and the congestion
map of release 1.0's global route `doc/images/cta_congestion_grt.png`.

## Latest run, route-16

Run route-16 (`runs/route-16.rst`) is the layout of route-15, which places an antenna diode beside every SRAM
input and beside every gate that an SRAM output drives (`flow/diodes.tcl`), with a third ECO on its final route
(`flow/eco3.tcl`). That stage repairs on the extraction of the second ECO's full route: it buffers one SRAM
input, resizes eight gates for setup and routes again only the 28 nets of the changed cells, with every other
wire held FIXED for the router. Sign-off's `antenna` check runs `check_antennas` on the LEF abstracts and does
not see the metal and gates inside the SRAMs, so the project's own `make antenna-strict` runs a stricter copy
of the kit's antenna deck on the GDS with the SRAMs' layout. It finds nothing on route-16's GDS.

Route-16 is `make signoff RECORD=--record` of commit e77d526 on route-15's build folder. Synthesis ran again
and wrote the same netlist, so the run began at the third ECO. It is **not signed off**. The sign-off
command's verdict is `SIGNOFF FAIL cta (not signed off): 27 passed; failed: routing, lvs`, with the lock
compared. Setup and the SRAM input slew, route-15's two misses, now pass, but the ECO's route left one Metal2
short, between `_10912_` (a net of the resized `u_mbist.cell_167`) and the FIXED wire of `bank_rdata[157]` that
runs over the gate's new pin. The router does not count a violation against a FIXED wire. The short stands in
`signoff/pending` under `routing` and `lvs`. Route-17 (`runs/route-17.rst`) tried two repairs of it in the
stage, freeing that wire and putting the gate back to its old size, and neither completed. The flow at
commit 7064d85 keeps route-16's single route and prints the router checker's markers; its third ECO writes
route-16's database byte for byte (`runs/route-17.rst`). Utilization stays at 53.28% against 53% (`make
clock-util`, in `signoff/pending` as `clock_util`). Every figure in the table comes from run route-16, and
`runs/signoff.csv` is route-16's.

| Target | Limit | Measured in route-16 (commit e77d526) | Source |
|---|---|---|---|
| Bench on RTL, 12 runs | all pass | all pass, 19.0 s of simulation | sign-off `bench` |
| Tracking cycles a frame (workload) | at most 32,768 | 21,717 | `bench_track_cycles` |
| Ingress stall cycles (workload) | 0 | 0 | `bench_ingress_stall_cycles` |
| Line and branch coverage | 90% each | 99.0% and 95.6% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 16 of 20 in control | sign-off `mutants` |
| Size | 31,000 instances planned, 62,000 limit | 53,021 cells after synthesis (`MULTS` = 1) | sign-off `size` |
| Outline | die at most 4,004,600 um2 | 2,817.60 x 1,421.28 um, 4,004,599 um2 | sign-off `goals` |
| Global route | no overflow | no overflow | `runs/route-15.rst` |
| Timing, both modes, slow and fast, extracted, 5% OCV | met | setup +0.225 ns, hold +0.094 ns, recovery +4.26 ns; removal and pulse width met | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | within limits, a buffer at each port | met; worst slew 0.484 ns against 0.595 ns at an SRAM input, worst load 52.1 fF against 64 fF at an SRAM output | sign-off `electrical` |
| Clock slew at typical | at most 150 ps | 62 ps | sign-off `clocks` |
| Port register skew at slow | at most 0.5 ns | clk 0.252 ns, pclk 0.101 ns | sign-off `clocks` |
| Equivalence | proved | final netlist against synthesis and against the RTL proved | sign-off `equiv`, `rtl` |
| March BIST on the final netlist | pass | pass, 24 of 24 gate-level runs | sign-off `gatesim` |
| Routing, antennas on the LEF abstracts | clean | **missed**: one Metal2 short (`_10912_` with `bank_rdata[157]`, pending); antennas clean, no open net | sign-off `routing`, `antenna` |
| DRC, LVS | clean | DRC clean (main rules); LVS **missed** on the same short (pending) | sign-off `drc`, `lvs` |
| Power at typical | none | 72.60 mW workload mean; peak window 121.53 mW, 1.6603 times the workload by the project's own measurement (73.19 mW) | sign-off `power`, `make peak-power` |
| Static IR drop at peak | 1.6% | 0.764% VDD, 0.810% VSS (estimate, typical-only SRAM models) | `make grid-em`, `runs/route-16-grid.txt` |
| Static IR drop at 1.25 times peak | 2% | 0.956% VDD, 1.012% VSS on the sign-off solver's tables; 1.060% and 1.117% with rail-only pins (estimates) | `make grid-em`, `make grid-rails` |
| Electromigration of every grid segment and via at peak | 35% of the LEF DC limit | sign-off solver's tables: worst Metal1 0.878 of the bar, Metal5 0.896; rail-only pins: worst Metal1 0.589, Metal5 0.910; all pass (estimates) | `make grid-em`, `make grid-rails` |
| Antennas on the GDS, SRAMs' own layout included | none over the kit's ratios | none (0 items, 29 min on 4 threads) | `make antenna-strict` |
| Clock trunk rule | double width and spacing | 0 of 468 trunk nets off the rule | `make trunk-rule` |
| SRAM clock lead | inside the window its pins allow | all 12 inside, leads 0.008 to 0.581 ns at slow | `make clock-util` |
| Utilization after routing | 53% | **missed**: 53.28%, of which the 4,318 SRAM pin diodes take 0.60 points (pending) | `make clock-util` |
| Clock skew, register arrival spread at slow | no limit given | clk 0.895 ns, pclk 0.199 ns | `make clock-util` |
| Scan: 8 chains, pclk alone, clk chains within one flop | met | 1,130 or 1,131 flops in chains 0 to 6, 77 pclk flops in chain 7 | `make check-scan` |
| Scan shift through every chain | pass | pass on the final netlist | `make scan-shift` |
| West pin order, floorplan, keep-outs | as doc/integration.rst | pass | `make check-floorplan`, `make views-check` |
| No control output unknown after reset (four-state, Icarus) | none unknown | none unknown | `make reset-sim` |
| Hand-off views | built and read back | GDS, LEF, Liberty, netlists, SPEF and SDC built; `make views-check` passes | `make views`, `make views-check` |

Four control mutants and one other survive in sign-off's mutant run. `doc/verification.rst` gives for each the
monitored bench run outside sign-off that catches it, its equivalence argument, or its open review row (the
track age, which nothing reads). The kit's extra DRC rule sets did not run on this layout.

## Releases

Release 1.3 is tag `v1.3`, commit 7144768, the block of run route-14 (`runs/release-1.3.rst`), with the ingress
repair of design review row 21. `signoff run signoff/cta.toml --release` on route-14's results gave `SIGNOFF PASS
cta: 30 passed`, and `make views-check` passed on its views. It is signed off and is the latest release, but its
GDS breaks the kit's antenna rule on two SRAM BIST address nets once the SRAMs' own metal and gates are counted
(`u_bank2.u_macro/A_BIST_ADDR[5]` at a Metal4 ratio of 249 and `u_list1.u_macro/A_BIST_ADDR[4]` at 221, against
200), which sign-off's `antenna` check does not see. Those figures were measured with the deck that `make
antenna-strict` runs, on a clean checkout of commit 8c89cf2, outside this repository's runs; the deck was not
run on route-14 here. The diodes of route-15 and route-16 are the repair, and no release carries them yet.

Release 1.2 is tag `v1.2`, commit 5e772ee, the block of run route-13 (`runs/release-1.2.rst`). Its ingress
drops a map whose last cell was accepted one or two cycles before `map_ready` falls for a BIST request (design
review row 21). `signoff run signoff/cta.toml --release` on route-13's results gave `SIGNOFF PASS cta: 30 passed`. It
was signed off, and release 1.3 replaces it.

Release 1.1 is tag `v1.1`, commit 137283f, the block of run route-10 at commit ae31288
(`runs/release-1.1.rst`). `signoff run signoff/cta.toml --release` on route-10's results gave
`SIGNOFF PASS cta: 30 passed`, and `make views-check` passed on its views. It is **not signed off**, because
`make grid-em` fails on the sign-off solver's tables. It stays buildable from its commit.

Release 1.0 is tag `v1.0`, commit 7018950, built and judged by run route-5 (`runs/release-1.0.rst`,
`runs/route-5.rst`). It is **not signed off**: sign-off ended `SIGNOFF OPEN` with setup (-0.605 ns),
electrical limits and clock slew open, and the trunk rule, utilization (53.44%) and grid EM failing.

A rebuild on another machine reproduces the verdicts and the netlist up to global route, but not the routed
layout and the figures that follow from it. A clean checkout of release 1.1 (137283f) built on a second machine of 15 cores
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

The RTL was frozen at commit 578b61e. It has changed once since, in commit 0f603cf, where the ingress keeps
passing on the cells in its skid buffer while a BIST request holds the port, so that a map whose last cell was
accepted is tracked and sent (design review row 21, caught by the `bist_mid` sweep). An RTL change needs a
reason from a report, a review or a failing test, named in its commit. The outline that 53% utilization gave at
floorplan is a core of 2,797.44 x 1,398.60 um (3,912,500 um2) and a die of 2,817.60 x 1,421.28 um, which is
4,004,599 um2 of die area, the figure for `die_area_um2`. Synthesis changed after the freeze (register arrays
keep their RTL names), and route-2 kept the same outline.

Closed:
- Specification, interface, integration notes, grid report and design review table (`doc/`).
- Bit-exact reference model and generated cases, self-checking testbench with twelve runs, mutants and coverage
  above their bars, coverage and mutants in CI.
- Full RTL at full size, synthesized with scan flops and clock gates, placed, scan-stitched, clock tree built,
  routed to GDS with a diode at every SRAM pin, antenna repair and fill (`make gds`), and the hand-off views
  with their reading checks (`make views`, `make views-check`).
- A third ECO on the final route that changes only the nets of the cells it repairs, with every other wire
  held and checked unchanged, and its fault cases (`make wire-type-fault`, `make checker-fault`). On route-15's
  layout it met setup and the SRAM input slew (route-16).
- Antennas on the GDS with the SRAMs' own layout (`make antenna-strict`): nothing found on route-15 or route-16.
- Sign-off of release 1.3: `SIGNOFF PASS cta` in one clean `make signoff` of commit 7144768 (run route-14)
  with an empty pending list, and every own check with its fault case passing.
- Release 1.3 (tag `v1.3`, run route-14), signed off, with the two antenna faults above. Release 1.2
  (route-13) was signed off and has the ingress defect of design review row 21. Releases 1.1 and 1.0 are not
  signed off.
- A BIST request around a map's last cell: the `bist_mid` run sweeps it from 4 cycles before the cell's
  acceptance to 5 after, and fails on release 1.2's ingress.
- An SRAM access monitor on the pins of all twelve macros in the project's own bench build, which CI runs on
  all twelve bench runs with cases that must fail (`doc/verification.rst`). Sign-off's bench may not reach
  inside the design, so its runs do not carry the monitor.
- CI: sign-off on sources, the flow through global placement, the early sign-off run, the floorplan check and
  the strict antenna check's fault case.

Open:
- Route-16, the layout with the SRAM pin diodes and the third ECO, is not signed off: one Metal2 short from
  the third ECO's route (`routing` and `lvs` in `signoff/pending`), and utilization 53.28% against 53% (`make
  clock-util`, `clock_util` in `signoff/pending`). The short needs a repair of the ECO's route that moves the
  FIXED wire over a resized gate's pin, or a resize that keeps the pin clear of it; the two tried in route-17
  failed. Mapping the registers to the scan flop with Q alone, where Q_N is open, could bring utilization under
  53% and needs a full rebuild.
- Four control mutants and, since the ingress change, one mutant of the draw over all modules survive in
  sign-off's mutant run (route-16, as in route-14). `doc/verification.rst` gives for each the run outside sign-off that
  catches it, its equivalence argument, or its open review row (design review row 19: the track age is read by
  nothing). The equivalence arguments are written out by hand, not proved by a tool.
- Not run on route-16: the kit's extra DRC rule sets, the DRC density rules, capture at speed, the four-state
  scan shift, the SRAM access monitor on a netlist and `signoff run --release`.
- Repeated code in the flow: `flow/routing.tcl` holds the open-net search that `flow/eco2.tcl` also holds
  inline, and `flow/eco3.tcl` repeats the SRAM pin buffering of `flow/eco.tcl` and the reading of the
  extraction of `flow/eco2.tcl`. Sharing them changes the inputs of the first two ECO stages, which then run
  again (about two hours), and that was not done.

The runs from route-6 to route-17 and what each fixed are in `runs/runs.rst`. route-8 met setup at all but one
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
placed database, the floorplan check with its fault case, and the fault case of the strict antenna check. It
takes about 10 minutes. Other targets:

| Target | Does |
|---|---|
| `make signoff` | rebuild the block to GDS and the views, run the whole sign-off and every own check (hours); `RECORD=--record` renews `runs/signoff.csv` |
| `make drc-extra` | the kit's extra DRC rule sets on the GDS, which `make signoff` leaves out as a release does above 10,000 cells (about 3 hours) |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's hand-worked checks |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grid`, `grt`, `route`, `eco`, `eco2`, `eco3`, `final`, `gds`, `views` | flow stages, each saved under `build/cta/` and redone when the content of its inputs changes |
| `make eco` | repair on the extracted routed block and route it again (`5_3_eco.odb`) |
| `make eco2` | on the extraction of that route, size drivers, buffer single-drive gates, shorten delay cells on near-failing paths and repair hold, then route the whole block again with the trunk rule on and route any net in pieces again (`5_4_eco2.odb`) |
| `make eco3` | on the extraction of that route, buffer SRAM pins over their limits and size drivers for setup, then route again only the nets of the changed cells with every other wire held FIXED, and print the markers that the router's checker, run on the written database, finds on them (`5_5_eco3.odb`), which `final` reads |
| `make check-floorplan`, `check-scan` | hold the placed block to the floorplan and scan targets, each with a `-fault` target |
| `make scan-shift`, `grid-em`, `grid-rails`, `trunk-rule`, `clock-util`, `antenna-strict`, `reset-sim` | the own checks, each with a `-fault` target that must see it fail (`reset-sim` aside); `grid-rails` judges the grid on a solve whose cells' supply pins are their rails alone, and `antenna-strict` the final GDS on a stricter copy of the kit's antenna deck (about half an hour) |
| `make macro-diodes-fault` | the fault case of the final stage's check that every SRAM pin has a diode beside it |
| `make wire-type-fault`, `checker-fault` | the fault cases of the third ECO's checks: a held wire written back with a patch or a segment end wrong, and a short that the router's checker must report |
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
