Power grid
==========

The grid of ``cta`` carries the block's current from ten TopMetal1 taps, five for each rail, down to the Metal1
rails of the cells and the Metal4 supply stripes of the twelve SRAMs. TopMetal1 straps run north to south,
Metal5 straps east to west, and every rail joins the TopMetal1 straps of its net through a stack of vias. The
grid is built by ``flow/pdn.tcl``. TopMetal2 is left to the chip, which joins the taps from above.

Every figure below names its run. Route-3 is the best routed database so far (its record is in ``runs/``), and
the grid figures come from its sign-off run, which ended ``SIGNOFF OPEN``. The sign-off power and the static IR
solution are at the typical corner, where the SRAM power rests on the kit's Liberty tables and the SRAMs are
abstracts in the IR solution, so every current, drop and EM figure here is an estimate.

Straps
------

The widths and pitches are those of ``flow/pdn.tcl``. The counts and lengths were read from the route-3
database.

========= ========= ======== ================== ============================================================
Layer     Direction Width    Pitch per rail     Use (route-3 count and length per rail)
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
Connection              Form                                                             VDD (route-3) VSS (route-3)
======================= ================================================================ ============= =============
rail to TopMetal1       stack four cuts wide where a rail crosses a TopMetal1 strap of    6,478         6,716
                        its net (Via1, Via2, Via3 each)
Metal5 to TopMetal1     array of 4 x 16 TopVia1 cuts where a core strap crosses a         6,955         7,164
                        TopMetal1 strap of its net, two on a widened strap, with the
                        stacks' own TopVia1
Metal4 to Metal5        SRAM stripes to their macro grid, and the stacks' Via4            8,510         8,668
======================= ================================================================ ============= =============

The counts are via instances, each of several cuts.

Taps
----

Each tap is a 14 um square TopMetal1 pin at the end of a strap, on the die edge. The positions follow the
specification: on the north edge at 1/6, 1/2 and 5/6 of the width and on the south edge at 1/3 and 2/3, each on
the VDD strap nearest that point with the VSS strap beside it. The boxes are those of the LEF view of route-3.

===== ======== ================================= =================================
Edge  Position VDD pin (um)                      VSS pin (um)
===== ======== ================================= =================================
north 1/6      461.08 1407.28 475.08 1421.28     491.08 1407.28 505.08 1421.28
north 1/2      1421.08 1407.28 1435.08 1421.28   1451.08 1407.28 1465.08 1421.28
north 5/6      2321.08 1407.28 2335.08 1421.28   2351.08 1407.28 2365.08 1421.28
south 1/3      941.08 0 955.08 14                971.08 0 985.08 14
south 2/3      1901.08 0 1915.08 14              1931.08 0 1945.08 14
===== ======== ================================= =================================

Sign-off solves the static drop with the taps as ideal sources. The current through each tap below is the sum
over every grid branch with exactly one end on that tap, from route-3's sign-off IR tables at the workload power,
printed by ``make views-taps``. The ten sums equal the rails' current of 58.22 mA each.

===== ======== ============ ============
Edge  Position VDD          VSS
===== ======== ============ ============
north 1/6      16.34 mA     16.00 mA
north 1/2      13.04 mA     13.27 mA
north 5/6      9.82 mA      9.01 mA
south 1/3      11.75 mA     11.00 mA
south 2/3      7.27 mA      8.94 mA
===== ======== ============ ============

The north tap at 1/6 carries the most, 28% of its rail, since it sits over the west region, where the APB,
registers, BIST, ingress and CFAR logic are placed. The south tap at 2/3 sits at the east side of the street,
next to ``u_row1``, and carries the least.

Power
-----

================================ ========================================== ==========================
Figure                           Value                                      Run
================================ ========================================== ==========================
workload power                   69.87 mW at typical, the mean over the     route-3 sign-off
                                 workload run (SRAMs 7.01 mW of it)
workload power, own measurement  81.20 mW at typical (sign-off 80.52 mW)     route-4, ``make peak-power``
peak-window power                134.87 mW at typical, map 3's ingress      route-4, ``make peak-power``
                                 while map 2 is tracked
ratio of peak to workload power  1.661                                      route-4, ``make peak-power``
================================ ========================================== ==========================

The grid is judged at peak power, the mean over the peak window alone: the ingress of one map while the previous
map's 64 tracks and 256 detections are tracked. Both powers come from the same final netlist, parasitics and
corner, so each current, drop and EM ratio at peak is the workload figure times their ratio. The route-3 figures
below are at route-3's workload power. Route-4 at peak gives a static drop of 0.906% on VDD (1.133% at 1.25 times
peak) and puts 29 Metal1 rail segments over the EM bar, worst 1.268 of it at (397.7, 771.1) um
(``runs/route-4-grid.txt``). These are estimates, since they rest on the SRAMs' typical-only abstracts.

Static drop
-----------

================== ================ ================ ============================ ============================
Rail               Route-3 at the   Route-3 at 1.25  At peak                      At 1.25 times peak
                   workload power   times workload
================== ================ ================ ============================ ============================
VDD                0.471% (5.66 mV) 0.589%           0.471% times the ratio, to   0.589% times the ratio, to
                                                     be filled from the final run be filled from the final run
VSS                0.526% (6.32 mV) 0.658%           0.526% times the ratio, to   0.658% times the ratio, to
                                                     be filled from the final run be filled from the final run
bar                1.6%             2%               1.6%                         2%
================== ================ ================ ============================ ============================

The worst drop on VDD is at ``fanout38252`` (12.45, 158.59) and on VSS at a CFAR register (53.25, 162.68), both
in the south-west corner, far from every tap. The VSS figure reaches its bar at a ratio of 3.04. This drop is the
block's own, from its taps to its cells. The chip's drop to the taps adds to it.

Electromigration
----------------

Every segment and via is held at peak power to 35% of its DC current limit in the kit's technology LEF (70% of
the limit, derated by half for 15 years at 125 C junction). A ratio of 1 is that bar. The figures are route-3's
at the workload power, from ``make grid-em`` (``runs/route-3-grid.txt`` keeps the worst ten of each rail).

========= ================ ================ ================================ ================================
Layer     LEF DC limit     Bar (35%)        VDD worst ratio and place (um)   VSS worst ratio and place (um)
========= ================ ================ ================================ ================================
Metal1    1 mA/um          0.350 mA/um      0.658 at (286.36, 158.76)        0.680 at (311.69, 162.54)
Via1      0.4 mA a cut     0.140 mA a cut   0.117 at (1908.08, 166.32)       0.112 at (1938.08, 162.54)
Via2      0.4 mA a cut     0.140 mA a cut   0.117 at (1908.08, 166.32)       0.112 at (1938.08, 162.54)
Via3      0.4 mA a cut     0.140 mA a cut   0.117 at (1908.08, 166.32)       0.112 at (1938.08, 162.54)
Metal4    2 mA/um          0.700 mA/um      0.042 at (1714.47, 47.11)        0.319 at (1940.08, 62.11)
Via4      0.4 mA a cut     0.140 mA a cut   0.205 at (1424.97, 1394.81)      0.163 at (1453.08, 1379.81)
Metal5    2 mA/um          0.700 mA/um      0.401 at (414.38 to 461.78,      0.412 at (468.08, 1387.26)
                                            1407.74)
TopVia1   1.4 mA a cut     0.490 mA a cut   0.184 at (1428.08, 1394.81)      0.391 at (498.08, 1394.82)
TopMetal1 15 mA/um         5.25 mA/um       0.177 at (1428.08, 1414.28)      0.218 at (498.08, 1414.28)
========= ================ ================ ================================ ================================

Metal2 and Metal3 carry supply only inside the rail stacks, which are judged as vias. The worst segment of the
block is a VSS Metal1 rail in the west region, about 160 um above the south edge, at 0.680. The Metal5 and
TopVia1 maxima sit beside the north taps at 1/6, as the plan expected, and the Metal4 maximum on VSS is a supply
stripe of ``u_row1`` beside the south tap at 2/3. No segment or via is over its bar at the workload power. The Metal1
rail reaches its bar at a ratio of peak to workload power of 1.47, which is the first figure to check once the
peak window is measured.
