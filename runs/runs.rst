Runs
====

Each row is one run of the flow on the full-size block at 7.27 ns, with the figures that the run's own logs
give. Timing is at the slow corner with 5% derate, uncertainty and scan flops, with ideal clocks and placement
parasitics. Hold is reported before the clock tree and is repaired only after it. The records of the runs that
decided something are listed below the table.

======== ========== ======= ======= ========= ========== ======== ======== ============ ===================
Run      Stage      Cells   WNS ns  TNS ns    Hold ns    Overflow DRC      Area um2     Record
======== ========== ======= ======= ========= ========== ======== ======== ============ ===================
place-1  placement  58,300  -2.020  -358.18   -0.651     not run  not run  1,921,369    :doc:`place-1`
place-2  placement  49,972  -1.330  -137.21   -0.691     not run  not run  1,787,599    :doc:`place-2`
place-3  placement  53,638  -0.038  -0.089    -0.650     not run  not run  1,910,876    :doc:`place-3`
scan-1   scan       53,638  -0.305  -3.949    -0.656     not run  not run  1,912,150    :doc:`cts-1`
cts-1    clock tree 53,638  -0.107  -0.169    +0.049     not run  not run  1,979,388    :doc:`cts-1`
grt-1    global rt. 53,638  unread  not read  not read   stopped  not run  not read     :doc:`cts-1`
grt-2    global rt. 53,638  -0.107  -0.169    +0.049     4,633    not run  2,049,340    :doc:`grt-2`
grt-3a   global rt. 53,638  -0.133  -0.133    +0.049     3,223    not run  not read     :doc:`grt-3`
grt-3b   global rt. 53,638  -2.475  -59.686   +0.033     21,856   not run  not read     :doc:`grt-3`
grt-3c   global rt. 53,638  -0.225  -0.493    +0.050     2,043    not run  not read     :doc:`grt-3`
grt-3d   global rt. 53,638  -3.444  -88.192   -2.450     0        not run  2,077,336    :doc:`grt-3`
grid-1b  global rt. 53,638  -0.991  -2.359    +0.050     stopped  not run  not read     :doc:`grid-1`
route-1  sign-off   53,638  -2.938  -86.09    -0.172     0        85       2,077,723    :doc:`route-1`
eco-1    ECO        53,638  -1.140  -12.17    +0.031     not read not run  2,081,865    :doc:`eco-1`
grt-4    global rt. 53,638  -6.935  -872.87   -0.190     0        not run  2,093,967    :doc:`grt-4`
route-2  sign-off   53,093  -0.742  -27.17    -0.075     0        0        2,053,822    :doc:`route-2`
route-3  sign-off   53,093  -0.623  -19.75    +0.064     0        0        2,055,890    :doc:`route-3`
eco-2    ECO        53,093  -4.178  -173.30   -0.116     0        not run  not read     :doc:`eco-2`
route-4  sign-off   53,093  -1.151  -26.97    +0.072     0        0        2,117,059    :doc:`route-4`
route-5  sign-off   53,093  -0.605  -0.61     +0.057     0        0        2,090,868    :doc:`route-5`
route-6  sign-off   53,093  +0.033  0         +0.036     0        0        2,093,828    :doc:`route-6`
route-7  sign-off   53,093  -0.515  -1.06     +0.048     0        0        2,050,405    :doc:`route-7`
route-8  sign-off   53,093  -0.079  -0.08     +0.091     0        0        2,050,456    :doc:`route-8`
route-9  sign-off   53,093  +0.113  0         +0.092     0        0        2,050,619    :doc:`route-9`
route-10 sign-off   53,093  +0.113  0         +0.092     0        0        2,050,619    :doc:`route-10`
route-11 global rt. 53,093  unread  not read  not read   stopped  not run  not read     :doc:`grid-3`
route-12 global rt. 53,093  -0.203  not read  not read   0        not run  not read     :doc:`grid-3`
route-13 sign-off   53,093  +0.279  0         +0.092     0        0        2,051,352    :doc:`route-13`
route-14 sign-off   53,148  +0.260  0         +0.090     0        0        2,060,927    :doc:`route-14`
route-15 sign-off   53,148  -0.012  -0.012    +0.094     0        0        2,084,569    :doc:`route-15`
route-16 sign-off   53,148  +0.225  0         +0.094     0        0        2,084,683    :doc:`route-16`
route-17 ECO        53,148  unread  not read  not read   not run  not run  not read     :doc:`route-17`
======== ========== ======= ======= ========= ========== ======== ======== ============ ===================

Cells are synthesized cells before scan and repair. grt-1 was stopped after 66 minutes with its overflow not cleared. Area is the placed area of cells and macros, against a core of
3,912,500 um2. Hold from cts-1 on is the worse of the slow and fast corners after hold repair. For grt-2 to
grt-3c the timing is that after the clock tree, and the overflow that of a short global route of three
congestion iterations, which was enough to reject each. grt-3d gives the full global route, with timing on
global-route parasitics after repair. grid-1b repeated grt-3d with a changed grid and stopped in the
incremental route after repair. route-1 gives the sign-off run's figures: setup at slow in ``func``, and
the worst hold or removal slack at fast. Its DRC figure is the count of markers of the kit's main rules.
eco-1 gives the flow's own extraction after the ECO on a copy of route-1, and grt-4 the figures after a second
full global route, which was rejected. route-2 and route-3 give their sign-off runs' figures, as route-1 does.
route-3 meets hold but misses recovery by 0.454 ns at the slow corner. eco-2 gives the fresh global route of
its rejected second ECO round. route-4 meets hold and recovery. route-5 is release 1.0 (``runs/release-1.0``). route-6 meets setup and hold. route-7 misses setup again but meets utilization, the SRAM pin limits and clock slew. route-8 misses setup at one endpoint, meets capacitance and port register skew, and has two open clock nets from its sizing ECO. route-9 passes every sign-off check once route-8's stale pending rows are removed, with the trunk rule met; only the grid_em tool row stays. route-10 repeats route-9 in one clean run of a later commit with the same stage inputs, gives the same layout and passes sign-off in that one run, and is release 1.1 (``runs/release-1.1``); the kit's extra DRC rule sets, run on route-9's GDS, found no marker. route-11 and route-12 were clean sign-off runs of two grid changes (``runs/grid-3``):
route-11 was stopped when its global route did not converge, and route-12 stopped when OpenROAD crashed in the
buffer-chain removal after its setup repair at global route, whose result its WNS gives. route-13 puts the west
region's grid in place after the clock tree, passes sign-off and every own check with an empty pending list,
and is release 1.2 (``runs/release-1.2``). route-14 lays out the ingress repair of design review row 21 with
the chained rebuffer cells kept at global route and in the ECO, after OpenROAD crashed in their removal at
global route as in route-12. It passes sign-off and every own check and is release 1.3 (``runs/release-1.3``). route-15 places an antenna diode beside
every SRAM input and every gate that an SRAM output drives, and its GDS passes the strict antenna deck, but it
misses setup by 0.012 ns at one endpoint, the slew limit at one SRAM input, and the utilization bar. route-16 adds the third ECO on the final route, which meets setup and the SRAM slew but leaves one Metal2 short that its router did not count. route-17 made three attempts at repairing that short inside the stage, none of which completed the stage, and the flow keeps route-16's single route. The clock-tree trials of runs/cts-2 and the
estimate study of runs/corr-1 are not flow runs and have no row, nor have the studies of route-7's database in
runs/eco-3 (the sizing ECO), runs/grid-2 (the solver's pin model) and runs/trunk-1 (the router's taper box), nor the trials of the sizing
ECO's full route on route-8's database in runs/eco-4.

.. toctree::
   :hidden:

   place-1
   place-2
   place-3
   cts-1
   grt-2
   grt-3
   grid-1
   route-1
   eco-1
   grt-4
   route-2
   route-3
   corr-1
   cts-2
   eco-2
   route-4
   route-5
   release-1.0
   route-6
   route-7
   route-8
   route-9
   route-10
   grid-3
   route-13
   release-1.2
   route-14
   release-1.3
   route-15
   route-16
   route-17
   release-1.1
   eco-3
   grid-2
   trunk-1
   eco-4
