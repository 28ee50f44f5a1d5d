grid-3: grid changes for the sign-off solver's Metal1 tables
============================================================

Route-10 met every grid bar on the rail-only solve (``make grid-rails``), but ``make grid-em`` failed on the
sign-off solver's own tables at 8 VSS Metal1 segments, worst 1.121 of the bar at (419.57 to 423.74, 714.42 um).
``runs/grid-2`` traced this to the solver's pin model, which joins the rectangles of a cell's supply pin at one
node, so that rails under packed scan flops conduct east to west like a strap and carry their neighbours'
current through the gaps between flops. We looked for a grid with which both solves pass. Two Metal5 changes
pass both solves on route-10's layout. Over the whole core the change did not route, and in the west region
alone it moved the placement and cost setup, until the flow put it in place only after the clock tree (route-13).

Where the current crowds
------------------------

``scripts/grid_sites.py`` lists the worst Metal1 sites of a solve, with the share of the rail within 60 um of the
site that is covered by supply pins of several rectangles (cover), the distance to the rail's nearest stack on
each side, and the distance in y to the nearest core Metal5 strap of the same net. Route-10, sign-off tables at
peak:

.. code-block:: none

    VSS Metal1 sites of control, ratio to the bar at peak (x 1.6601)
     ratio   rail y   x from     x to  cover   west   east  strap
     1.121   714.42   417.62   423.74    91%   39.5   14.3    7.6
     1.049   699.30   426.73   428.06    88%   48.7   10.0    7.6
     1.015   669.06   360.02   362.77    84%   41.9   15.3    7.6
     0.973   147.42   244.34   245.18    94%   46.3   12.9    0.0
     0.941   729.54   416.18   421.81    92%   38.1   16.3    7.6
     0.935   714.42   486.73   489.50    80%   48.7    8.6    7.6
     0.911   699.30   359.06   360.86    86%   41.0   17.2    7.6
     0.870   684.18   665.04   665.65    91%   47.0   12.4    7.6

    VDD Metal1 sites of control, ratio to the bar at peak (x 1.6601)
     ratio   rail y   x from     x to  cover   west   east  strap
     0.986   136.08   283.70   285.62    92%   55.6    2.5    0.0
     0.897   718.20   389.78   392.18    86%   41.7   15.9    7.6
     0.879   718.20   458.42   465.62    85%   50.3    2.5    7.6
     0.830   725.76   465.56   466.57    68%   57.5    1.5   15.1
     0.828   687.96   337.71   339.86    92%   49.6    8.2    7.6
     0.825   672.84   342.51   343.69    68%   54.4    4.4    7.6

Every site lies in the west region, between x = 240 and 670 um, in the CFAR and ingress rows around y = 700 um
and in the register and BIST rows around y = 140 um. Within 60 um of each site 68% to 94% of the rail is
covered by multi-rectangle pins, against about 50% elsewhere (``runs/grid-2``). The west region drains to the
north tap at 1/6 and the south tap at 1/3, so it carries the block's largest east-west current. The sites lie
anywhere between two stacks, and most are two rows from a Metal5 strap of their net. Two lie on a strap's own
rail, which gains nothing from the strap, since the core straps join only TopMetal1.

Candidates
----------

The east-west path of a rail under packed flops is two rail stacks of about 21 ohm each (four cuts of 20 ohm on
Via1 to Via4, one ohm of TopVia1, in the sign-off run's resistances) with almost no rail resistance between them.
The east-west path of a 4 um Metal5 strap between two TopMetal1 straps of its net is 1.5 ohm. A rail's share of
the lateral current therefore falls as the Metal5 conductance rises, and rises with the number of its stacks.

================================== ============================= ============================= =====================
Candidate                          Metal5 across the SRAM strips Metal5 in the core            Metal2 to Metal4
================================== ============================= ============================= =====================
A: TopMetal1 straps 7 um at 30 um  unchanged                     unchanged                     twice the rail stacks:
per rail (from 14 um at 60 um),                                                                about 4 more Metal2
taps 7 x 14 um                                                                                 and Metal4 tracks
                                                                                               lost per 30 um
B: core Metal5 straps 6 um at      unchanged (the core straps    strap tracks from 31% to 59%  none, no new stack
22.68 um per rail (six rows),      stop 2 um short of each       (0.42 um track pitch, with
from 4 um at eight rows            macro)                        the wide-metal space)
C: stacks from a strap's own rail  unchanged                     unchanged                     about 4 tracks per
up to the strap                                                                                stack
D: candidate B in the west region  unchanged                     west region as B, channels    none
only (x below 936.4 um)                                          unchanged
================================== ============================= ============================= =====================

Six rows is the closest pitch at which VDD and VSS straps, each centred on a rail of its own net, stay three rows
apart, and 6 um is the widest strap that keeps the wide-metal space (Mn.e, 0.24 um) to the other net's stack pads
on the neighbouring rails (0.47 um left). Candidate C was not solved. The map above shows that the hot rails are
rarely the straps' own rails, and stacks under the straps would drain only those.

Solves
------

Each candidate was drawn by ``flow/pdn.tcl`` on route-10's floorplan database. Its VDD and VSS special wiring and
supply pins then replaced those of a copy of route-10's final database, and the IR solve that route-10's sign-off
run wrote (its ``ir/VDD.tcl`` and ``ir/VSS.tcl``, with the candidate's taps as sources) and ``make grid-rails``'s
solve were run on that copy. The same replacement with route-10's own grid gave route-10's tables exactly. Both
were judged by ``scripts/grid_em.py`` at route-10's peak ratio of 1.6601.

Candidate B's first drawing lost the 8 um widening of the macro straps near the north tap at 1/2, because the
widening took only straps at least as wide as the new core straps. A 4 um piece there reached 1.004 on VDD
Metal5. ``flow/pdn.tcl`` now widens every strap of 4 um or more, as before. The figures below are from the
corrected drawing.

Candidate B, sign-off solver:

.. code-block:: none

    IR VDD: 513373 pins, worst 1.1949 V, drop 5.11 mV in the sign-off run, 8.47 mV = 0.706% at peak, 0.883% at 1.25 times peak (bar 2.0%)
    EM VDD Metal1: 371799 segments, bar 0.350 mA/um (35% of 1), worst ratio 0.868, 0 over
    EM VDD Metal5: 31216 segments, bar 0.700 mA/um (35% of 2), worst ratio 0.599, 0 over
    IR VSS: 513361 pins, worst 0.0056 V, drop 5.60 mV in the sign-off run, 9.29 mV = 0.774% at peak, 0.968% at 1.25 times peak (bar 2.0%)
    EM VSS Metal1: 362244 segments, bar 0.350 mA/um (35% of 1), worst ratio 0.880, 0 over
    EM VSS Metal5: 30899 segments, bar 0.700 mA/um (35% of 2), worst ratio 0.562, 0 over

========================================= ============== ============== ==============
Figure on route-10's layout               route-10 grid  candidate A    candidate B
========================================= ============== ============== ==============
Sign-off solver, Metal1 VDD worst         0.986          1.045 (1 over) 0.868
Sign-off solver, Metal1 VSS worst         1.121 (8 over) 1.173 (10)     0.880
Sign-off solver, Metal5 worst (VDD, VSS)  0.690, 0.708   0.980, 0.947   0.599, 0.562
Sign-off solver, TopVia1 worst VSS        0.671          0.668          0.291
Sign-off solver, drop at 1.25 x peak      1.014%, 1.153% 1.090%, 1.256% 0.883%, 0.968%
Rail-only, Metal1 worst (VDD, VSS)        0.660, 0.578   0.516, 0.576   0.645, 0.510
Rail-only, Metal5 worst (VDD, VSS)        0.728, 0.750   1.034, 1.002   0.593, 0.575
Rail-only, drop at 1.25 x peak            1.200%, 1.283% 1.224%, 1.377% 1.025%, 1.048%
========================================= ============== ============== ==============

Candidate A fails both solves. Twice the stacks make each packed rail a better east-west conductor, so the
rails took more of the lateral current, and the narrower TopMetal1 straps left more of the taps' current to the
widened Metal5 beside them. Candidate B passes both solves on both rails, with the worst Metal1 at 0.880 of the
bar on the sign-off tables. The remaining current at the worst sites is mostly the rail's own cells' current
(44% at the worst site of route-7, ``runs/grid-2``), which the Metal5 straps do not carry.

Candidate B went into ``flow/pdn.tcl`` and was run in full as route-11, from a clean checkout of 9ad3ca0. Its
placement and clock tree completed, but global route did not converge. The derated Metal5 resources fell from
594,298 in route-10 to 373,285, the 50 extra iterations left overflow, and the router then took the
non-default rule off the clock net ``net44276`` (``GRT-0273``), which would break the trunk rule, and started
again. We stopped the run there. Route-10's global route guides show why. Of the gcells with Metal5 guides,
those with more than 7 nets, about what a gcell keeps free between the new straps, are 2% in the west region
(146 of 6,638) but 34% in column A's channels (4,216 of 12,294), 19% in column B's and 22% in the street,
where the buses between the channels run.

Candidate D keeps candidate B's straps in the west region, where every failing site lies, and route-10's straps
between the macro rows. A strap on both pitches changes width at x = 936.4 um, 2 um west of the macro columns,
and a strap on one pitch stops 1 um short of it.

Candidate D, sign-off solver:

.. code-block:: none

    IR VDD: 513373 pins, worst 1.1945 V, drop 5.50 mV in the sign-off run, 9.14 mV = 0.761% at peak, 0.952% at 1.25 times peak (bar 2.0%)
    EM VDD Metal1: ... worst ratio 0.850, 0 over
    EM VDD Metal5: ... worst ratio 0.812, 0 over
    IR VSS: 513361 pins, worst 0.0060 V, drop 6.01 mV in the sign-off run, 9.98 mV = 0.832% at peak, 1.040% at 1.25 times peak (bar 2.0%)
    EM VSS Metal1: ... worst ratio 0.856, 0 over
    EM VSS Metal5: ... worst ratio 0.891, 0 over

========================================= ============== ==============
Figure on route-10's layout               route-10 grid  candidate D
========================================= ============== ==============
Sign-off solver, Metal1 VDD worst         0.986          0.850
Sign-off solver, Metal1 VSS worst         1.121 (8 over) 0.856
Sign-off solver, Metal5 worst (VDD, VSS)  0.690, 0.708   0.812, 0.891
Sign-off solver, drop at 1.25 x peak      1.014%, 1.153% 0.952%, 1.040%
Rail-only, Metal1 worst (VDD, VSS)        0.660, 0.578   0.644, 0.604
Rail-only, Metal5 worst (VDD, VSS)        0.728, 0.750   0.826, 0.907
Rail-only, drop at 1.25 x peak            1.200%, 1.283% 1.098%, 1.125%
========================================= ============== ==============

Candidate D passes both solves on both rails. Its worst Metal1 sites are those of route-10 (the first at
(417.62 to 423.74, 714.42 um), 0.856 on VSS). The stronger west region now sends more of its current to the
south tap at 1/3, so the widened VSS strap west of that tap, at (924.38 to 971.78, 28.9 um), is the worst
Metal5 segment, 0.891 on the sign-off tables and 0.907 on the rail-only solve, against 0.61 before.

A fourth drawing, candidate D's 6 um straps at route-10's eight-row pitch, keeps more Metal5 for signals in
the west region but leaves the sign-off tables' worst VSS Metal1 at 0.975, too close to the bar for a new
layout, and was not run.

Route-12: candidate D in full
-----------------------------

Route-12 ran ``make signoff RECORD=--record`` on a clean checkout of 47c6f27 with an empty build folder. It
stopped at global route, when OpenROAD crashed (signal 11 in ``grt::GlobalRouter::removeNet``, called from
``rsz::Resizer::removeBuffers``) while ``remove_buffer_chains`` removed the chained rebuffer cells of the setup
repair. Up to that point:

======================================== ================ ================
Figure (slow setup, placement estimates) route-10         route-12
======================================== ================ ================
after global placement                   -0.065 ns        -0.159 ns
after clock tree and repair              +0.008 ns        -0.103 ns
global route, before repair              -0.423 ns        -1.428 ns
global route, after setup repair         -0.034 ns, 2     -0.203 ns, 3
                                         endpoints        endpoints
Metal5 derated resources                 594,298          501,820
global route overflow                    0                0
chained rebuffer cells to remove         21               95
======================================== ================ ================

Global route converged, but the block was 1 ns further from setup before repair, and the setup repair left
four times as many chained rebuffer cells. The placer is routability-driven, so the west region's smaller
Metal5 capacity moves cells everywhere. The trial below separates that from the routes' own detours.

Routing the setup repair's buffers first, by ending the incremental route before the chains are removed and
starting it again (commit 8fb8c8e), did not avoid the crash on route-12's clock-tree database. Removing the 95
cells one at a time did not crash, but left the block at -5.938 ns after hold repair, so the removal itself
was a loss there. The flow went back to route-10's grid and global route (commit d37f172).

Candidate D after the clock tree
--------------------------------

To separate the grid's own routing cost from the placement that it moved, candidate D's supply wiring replaced
route-10's on route-10's clock-tree database, and the flow's global route ran on it. Before repair it read
-0.420 ns against route-10's -0.423 ns, with no overflow, and the chain removal took 22 cells without a crash.
So the west region's straps cost global route almost nothing, and route-12's loss came from the placement.

The flow now draws both grids on the floorplan, route-10's for placement and the clock tree and candidate D's
for the rest, and a stage after the clock tree (``flow/grid.py``) puts candidate D's supply wiring and pins in
place of the first. Route-13 (``runs/route-13``) is the clean sign-off run of this flow. It passes sign-off
with setup +0.279 ns and hold +0.092 ns, and ``make grid-em`` passes on its own layout: worst Metal1 0.853
(VDD) and 0.861 (VSS), worst Metal5 0.893, on the sign-off tables. The ``grid_em`` pending row is gone.
Not run
-------

Candidate C was not solved, and candidate A was not taken to global route. The solves of a candidate ran on
route-10's placement and routing, whose Metal5 signal wires overlap the wider straps. The solver reads the
supply nets only, so the overlap does not change the tables. A trial of candidate D on route-12's own placement
with the chain removal left out of global route was stopped after its global route (setup -0.223 ns, hold
-0.204 ns at fast), when the flow above replaced it.
