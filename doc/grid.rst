Power grid
==========

The grid of ``cta`` carries the block's current from ten TopMetal1 taps, five for each rail, down to the Metal1
rails of the cells and the Metal4 supply stripes of the twelve SRAMs. TopMetal1 straps run north to south,
Metal5 straps east to west, and every rail joins the TopMetal1 straps of its net through a stack of vias. The
grid is built by ``flow/pdn.tcl``. TopMetal2 is left to the chip, which joins the taps from above.

Sign-off figures of route-14
----------------------------

Route-14 (``runs/route-14``) is release 1.3, a clean checkout's sign-off run of commit 7144768. Its grid has
the west region's 6 um Metal5 straps at six rows described below under grid changes, as route-13 had. The
figures are at peak power, 121.50 mW at typical over map 2's peak window, 1.6606 times the sign-off run's
72.57 mW (``make peak-power``). They rest on the SRAMs' typical-only models and the SRAMs' abstracts, so they
are estimates. The sign-off solver joins the rectangles of each cell's supply pin, and the rail-only solve
(``make grid-rails``) reduces each pin to its rail. The excerpts are ``runs/route-14-grid.txt`` and
``runs/route-14-grid-rails.txt``.

=================== ============== ============== ============== ==============
Worst ratio to the  VDD, sign-off  VDD, rail-only VSS, sign-off  VSS, rail-only
bar at peak         tables         solve          tables         solve
=================== ============== ============== ============== ==============
Metal1              0.879          0.609          0.789          0.533
Via1, Via2, Via3    0.191          0.172          0.213          0.215
Metal4              0.072          0.072          0.554          0.546
Via4                0.357          0.351          0.274          0.270
Metal5              0.816          0.830          0.896          0.910
TopVia1             0.319          0.314          0.301          0.297
TopMetal1           0.379          0.392          0.400          0.412
=================== ============== ============== ============== ==============

=========================== ============== ============== ============== ==============
Static drop                 VDD, sign-off  VDD, rail-only VSS, sign-off  VSS, rail-only
=========================== ============== ============== ============== ==============
at peak                     0.764%         0.848%         0.810%         0.894%
at 1.25 times peak (bar 2%) 0.955%         1.060%         1.012%         1.117%
=========================== ============== ============== ============== ==============

The worst Metal1 site on the sign-off tables is on the VDD rail at y = 249.48 um from x = 225.14 to 227.06 um,
in the west region. The worst Metal5 segment is the widened VSS strap west of the south tap at 1/3, (924.38 to
971.78, 28.9 um), as in route-13.

Tap currents, from route-14's sign-off IR tables at the workload power (``make views-taps``) and at peak (times
1.6606):

===== ======== ============ ============ ============ ============
Edge  Position VDD workload VDD peak     VSS workload VSS peak
===== ======== ============ ============ ============ ============
north 1/6      16.78 mA     27.86 mA     17.76 mA     29.49 mA
north 1/2      13.67 mA     22.70 mA     13.42 mA     22.29 mA
north 5/6      10.43 mA     17.32 mA     9.39 mA      15.59 mA
south 1/3      11.99 mA     19.91 mA     10.64 mA     17.67 mA
south 2/3      7.60 mA      12.62 mA     9.26 mA      15.38 mA
total          60.47 mA     100.42 mA    60.47 mA     100.42 mA
===== ======== ============ ============ ============ ============

The largest tap current at peak, 29.49 mA on VSS at the north tap at 1/6, is 40% of the 73.5 mA that a 14 um pin
carries at the TopMetal1 bar. Route-13's figures, on the same grid, are in ``runs/route-13-grid.txt`` and
``runs/route-13-grid-rails.txt``.

Earlier runs
------------

Every figure below names its run. Route-5, built from a clean checkout of commit 7018950, is release 1.0 of the
block (its record is in ``runs/``). The grid figures come from its sign-off run, which ended ``SIGNOFF OPEN``, and
from ``make grid-em`` and ``make peak-power`` on the same database. The sign-off power and the static IR solution
are at the typical corner, where the SRAM power rests on the kit's typical Liberty tables and the SRAMs are
abstracts in the IR solution, so every current, drop and EM figure here is an estimate.

Straps
------

The widths and pitches are those of ``flow/pdn.tcl``. The counts and lengths were read from the final route-5
database.

========= ========= ======== ================== ============================================================
Layer     Direction Width    Pitch per rail     Use (route-5 count and length per rail)
========= ========= ======== ================== ============================================================
Metal1    east-west 0.44 um  7.56 um (2 rows)   followpins on every row, VDD and VSS alternating (339 VDD and
                                                338 VSS segments, 398 and 402 mm)
Metal5    east-west 4 um     30.24 um (8 rows)  core straps, each centred on a rail of its own net, VDD and
                                                VSS 11.34 um apart, stopping 2 um short of each SRAM
Metal5    east-west 8 um     as above           core and macro straps within 120 um of a tap (26 VDD and 23
                                                VSS segments, 4.3 and 3.9 mm)
Metal5    east-west 4 um     30 um              each SRAM's own grid, a VDD strap 9.45 um from the macro's
                                                back edge over its VDDARRAY! band, VDD and VSS 15 um apart,
                                                crossing every VDD! and VSS! stripe on Metal4
TopMetal1 north-    14 um    60 um              VDD and VSS 30 um apart, from the south to the north edge of
          south                                 the die (46 VDD and 47 VSS straps, 65 and 67 mm)
========= ========= ======== ================== ============================================================

The 4 um Metal5 length is 126 mm on VDD and 123 mm on VSS, core and macro straps together.

======================= ================================================================ ============= =============
Connection              Form                                                             VDD (route-5) VSS (route-5)
======================= ================================================================ ============= =============
rail to TopMetal1       stack four cuts wide where a rail crosses a TopMetal1 strap of    6,478         6,716
                        its net (Via1, Via2, Via3 each)
Metal5 to TopMetal1     array of 4 x 16 TopVia1 cuts where a core strap crosses a         6,955         7,164
                        TopMetal1 strap of its net, two on a widened strap, with the
                        stacks' own TopVia1
Metal4 to Metal5        SRAM stripes to their macro grid, and the stacks' Via4            8,510         8,668
======================= ================================================================ ============= =============

The counts are via instances, each of several cuts. ``make grid-em`` finds the same counts in the sign-off IR
tables.

Taps
----

Each tap is a 14 um square TopMetal1 pin at the end of a strap, on the die edge. The positions follow the
specification: on the north edge at 1/6, 1/2 and 5/6 of the width and on the south edge at 1/3 and 2/3, each on
the VDD strap nearest that point with the VSS strap beside it. The boxes are those of the LEF view of route-5.

===== ======== ================================= =================================
Edge  Position VDD pin (um)                      VSS pin (um)
===== ======== ================================= =================================
north 1/6      461.08 1407.28 475.08 1421.28     491.08 1407.28 505.08 1421.28
north 1/2      1421.08 1407.28 1435.08 1421.28   1451.08 1407.28 1465.08 1421.28
north 5/6      2321.08 1407.28 2335.08 1421.28   2351.08 1407.28 2365.08 1421.28
south 1/3      941.08 0 955.08 14                971.08 0 985.08 14
south 2/3      1901.08 0 1915.08 14              1931.08 0 1945.08 14
===== ======== ================================= =================================

Sign-off solves the static drop with the taps as ideal sources. The current through each tap is the sum over
every grid branch with exactly one end on that tap, from route-5's sign-off IR tables at the workload power
(72.27 mW), printed by ``make views-taps``. The ten sums equal the rails' current of 60.23 mA each. The peak
currents were not solved for. They are the workload currents times the ratio of peak to workload power, 1.6605
(see Power below).

===== ======== ============ ============ ============ ============
Edge  Position VDD workload VDD peak     VSS workload VSS peak
===== ======== ============ ============ ============ ============
north 1/6      16.88 mA     28.03 mA     16.55 mA     27.48 mA
north 1/2      13.52 mA     22.45 mA     13.73 mA     22.80 mA
north 5/6      10.16 mA     16.87 mA     9.34 mA      15.51 mA
south 1/3      12.15 mA     20.17 mA     11.36 mA     18.86 mA
south 2/3      7.51 mA      12.47 mA     9.25 mA      15.36 mA
total          60.23 mA     100.01 mA    60.23 mA     100.01 mA
===== ======== ============ ============ ============ ============

The north tap at 1/6 carries the most, 28% of its rail, since it sits over the west region, where the APB,
registers, BIST, ingress and CFAR logic are placed. The south tap at 2/3 sits at the east side of the street,
next to ``u_row1``, and carries the least (12.5% of VDD and 15.4% of VSS).

A tap has no bar of its own. The branches that leave it are judged with every other segment and via under
Electromigration below, and all of them pass at peak. At the TopMetal1 bar of 5.25 mA/um a 14 um pin carries
73.5 mA, so the largest tap current at peak, 28.03 mA, is 38% of it.

Power
-----

================================ ========================================== ==========================
Figure                           Value                                      Run
================================ ========================================== ==========================
workload power                   72.27 mW at typical, the mean over the     route-5 sign-off
                                 workload run (SRAMs 7.01 mW of it)
workload power, own measurement  72.86 mW at typical                        route-5, ``make peak-power``
peak-window power                120.99 mW at typical, map 3's ingress      route-5, ``make peak-power``
                                 while map 2 is tracked (``clk`` cycles
                                 98,437 to 119,882)
ratio of peak to workload power  1.6605                                     route-5, ``make peak-power``
================================ ========================================== ==========================

The grid is judged at peak power, the mean over the peak window alone: the ingress of one map while the previous
map's 64 tracks and 256 detections are tracked. Both of the project's own powers come from the same final netlist,
parasitics and corner, so ``make grid-em`` takes each current, drop and EM ratio at peak as the sign-off figure at
the workload power times their ratio. Because the ratio is applied to the sign-off power, the peak figures in these
notes stand for 120.0 mW, 0.8% below the measured window. They are estimates, since they rest on the SRAMs'
typical-only models.

Static drop
-----------

================== ================ ================= ==================
Rail               Route-5 at the   Route-5 at peak   Route-5 at 1.25
                   workload power                     times peak
================== ================ ================= ==================
VDD                0.486% (5.83 mV) 0.806% (9.68 mV)  1.008%
VSS                0.551% (6.61 mV) 0.915% (10.98 mV) 1.143%
bar                1.6%             1.6%              2%
================== ================ ================= ==================

Both rails meet their bars. The worst drop on VDD is at the leaf clock buffer ``clkbuf_leaf_11`` of the CFAR
window gate (34.04, 188.55) and on VSS at ``clkbuf_leaf_6`` of the same gate (97.88, 140.16), both in the
south-west corner, far from every tap. The VSS figure would reach its bar at a ratio of peak to workload power of
2.90. This drop is the block's own, from its taps to its cells. The chip's drop to the taps adds to it.

Electromigration
----------------

Every segment and via is held at peak power to 35% of its DC current limit in the kit's technology LEF (70% of
the limit, derated by half for 15 years at 125 C junction). A ratio of 1 is that bar. The figures are route-5's
at peak, from ``make grid-em``, whose report excerpt, with the worst ten of each rail, is kept as
``runs/route-5-grid.txt``.

========= ================ ================ ================================ ================================
Layer     LEF DC limit     Bar (35%)        VDD worst ratio and place (um)   VSS worst ratio and place (um)
========= ================ ================ ================================ ================================
Metal1    1 mA/um          0.350 mA/um      1.092 at (337.91, 687.96),       0.986 at (377.30, 699.30)
                                            9 segments over
Via1      0.4 mA a cut     0.140 mA a cut   0.193 at (1548.08, 498.96)       0.171 at (498.08, 1394.82)
Via2      0.4 mA a cut     0.140 mA a cut   0.193 at (1548.08, 498.96)       0.171 at (498.08, 1394.82)
Via3      0.4 mA a cut     0.140 mA a cut   0.193 at (1548.08, 498.96)       0.171 at (498.08, 1394.82)
Metal4    2 mA/um          0.700 mA/um      0.070 at (1714.47, 47.11)        0.549 at (1940.08, 62.11)
Via4      0.4 mA a cut     0.140 mA a cut   0.353 at (1424.97, 1394.81)      0.280 at (1453.08, 1379.81)
Metal5    2 mA/um          0.700 mA/um      0.689 at (414.38 to 461.78,      0.709 at (468.08, 1387.26)
                                            1407.74)
TopVia1   1.4 mA a cut     0.490 mA a cut   0.316 at (1428.08, 1394.81)      0.671 at (498.08, 1394.82)
TopMetal1 15 mA/um         5.25 mA/um       0.305 at (1428.08, 1414.28)      0.374 at (498.08, 1414.28)
========= ================ ================ ================================ ================================

Nine VDD Metal1 rail segments are over the bar at peak, so ``make grid-em`` fails on route-5. The worst two, at
1.092, lie on the rail at y = 687.96 um from x = 337.71 to 339.86 um. Four more, at 1.039 to 1.040, lie on the
rail at y = 498.96 um from x = 1,663.90 to 1,668.07 um, and three, at 1.008, on the rail at y = 718.20 um from
x = 389.78 to 392.18 um. Each is within 20 um west of its rail's via stack under a VDD TopMetal1 strap (x =
348.08, 1,668.08 and 408.08 um), because the rails join the grid only under those straps, 60 um apart on each
rail. Every VSS segment and every other layer and via passes, the VSS Metal1 rails with the least margin
(0.986). Route-4 put 29 Metal1 rail segments over the bar at peak, worst 1.268 (``runs/route-4-grid.txt``).

Metal2 and Metal3 carry supply only inside the rail stacks, which are judged as vias. The Metal5 maxima sit
beside the north taps at 1/6 on both rails, as the plan expected. The TopVia1 maxima sit under the north taps, at
1/2 on VDD and at 1/6 on VSS, and the Metal4 maximum on VSS is a supply stripe of ``u_row1`` beside the south tap
at 2/3.

The route-5 explanation above, which put each hotspot near its stack, is not borne out. The solver joins every
rectangle of a cell's supply pin at one node through 1 mOhm, so a scan flop's eight VSS fingers short 16.5 um
of its rail, and rows packed with flops carry their neighbours' current to the taps through the gaps between
flops (``runs/grid-2``). ``make grid-rails`` solves the same grid and powers with each cell's supply pin reduced
to its rail. On route-9 at peak (121.17 mW, 1.6601 times the workload's 72.99 mW, ``runs/route-9-grid.txt``
and ``runs/route-9-grid-rails.txt``):

================================ ====================== ======================
Figure (route-9)                 sign-off solver        rail-only solve
================================ ====================== ======================
Metal1 VDD worst ratio           0.986                  0.660
Metal1 VSS worst ratio           1.121, 8 segments over 0.578
Metal5 worst ratio (VSS)         0.708                  0.750
Static drop at peak, VSS         0.923%                 1.026%
Static drop at 1.25 times peak   1.153% VSS             1.283% VSS, 1.200% VDD
================================ ====================== ======================

These figures rest on the SRAMs' typical-only models and are estimates. Run route-10 (``runs/route-10``), a clean
sign-off run with the same layout, gave the same figures on both solves, with the signoff command unchanged
(1.6d).

Grid changes for the sign-off solver's tables
---------------------------------------------

Core Metal5 straps 6 um wide at six rows per rail, twice the east-west conductance of the straps above, pass
both solves on route-10's layout: worst Metal1 0.880 (VSS) on the sign-off tables over the whole core, and
0.856 with the change in the west region only, where every failing site lies. Over the whole core global route
did not converge (route-11). In the west region the placer moved cells over the whole die and cost 1 ns of
setup at global route (route-12), so the flow draws the west region's straps with the rest of the grid on the
floorplan but puts them in place only after the clock tree. That is the grid of route-13 and of route-14 above. TopMetal1
straps at half the pitch put more of the lateral current on the rails and fail both solves. The solves, their
costs in routing tracks and the runs are in ``runs/grid-3``.
