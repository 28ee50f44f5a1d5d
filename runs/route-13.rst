route-13: the west region's Metal5 straps after the clock tree, signed off
==========================================================================

This run builds the grid of ``runs/grid-3`` (candidate D) with placement and the clock tree of route-10. The west
region's 6 um Metal5 straps at six rows replace the placement grid after the clock tree (stage ``4_1_grid``).
It was a clean checkout of commit 5e772ee with an empty build folder, ``make signoff RECORD=--record``, started
at 22:10 and ended at 01:21 (3 h 11 min in all). Every OpenROAD stage ran with 4 threads and detailed routing with
8. For part of the detailed routing and the ECOs a trial of the same grid on route-10's clock-tree database ran
beside it, also at 8 threads.

Stages
------

The synthesized netlist, the placement grid, placement and the clock tree are route-10's (``2_2_pdn.odb`` is
byte for byte route-10's, and the clock-tree stage reads the same figures: slow setup +0.008 ns, hold +0.050 ns
at fast). From global route on the block differs:

================================= =========================== ===========================
Figure (flow's own estimates)     route-10                    route-13
================================= =========================== ===========================
Metal5 derated resources          594,298                     501,820
global route overflow             0                           0
global route, before repair       -0.423 ns                   -0.420 ns
global route, end of stage        -0.111 ns, hold +0.075 ns   -0.464 ns, hold -0.001 ns
before the first ECO (extracted)  -0.963 ns, TNS -9.760 ns    -0.321 ns, TNS -1.930 ns   
before sizing (second ECO)        -0.090 ns, TNS -0.166 ns    -0.328 ns, TNS -0.421 ns
after sizing and hold repair      +0.121 ns, hold +0.080 ns   +0.119 ns, hold +0.081 ns
final (flow's extraction)         +0.010 ns, hold +0.080 ns   +0.094 ns, hold +0.079 ns
================================= =========================== ===========================

The grid costs global route nothing measurable before repair, and the ECOs recover what the repairs at global
route left.

Sign-off
--------

.. code-block:: none

    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        39 of 39 items passed, 208 s
    PASS  gatesim      24 of 24 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 361 s
    PASS  power        4 of 4 items passed, 372 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  rtl          6 of 6 items passed, 512 s
    PASS  ir           2 of 2 items passed, 550 s
    PASS  lvs          12 of 12 items passed, 925 s
    PASS  drc          3 of 3 items passed, 945 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    figures: ... power_mw=72.532 period_ns=7.27 setup_slack_ns=0.27873 hold_slack_ns=0.092216 ...
    SIGNOFF PASS cta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: none

    PASS check-floorplan      PASS check-floorplan-fault
    PASS check-scan           PASS check-scan-fault
    PASS reset-sim            PASS peak-power-fault
    PASS scan-shift           PASS scan-shift-fault
    PASS grid-em              PASS grid-em-fault
    PASS grid-rails           PASS grid-rails-fault
    PASS trunk-rule           PASS trunk-rule-fault
    PASS clock-util           PASS clock-util-fault

Figures: setup +0.279 ns at slow (``func``, ``u_track.u_filter.covariance_q[55]`` to ``partial_q[1][23]``),
hold +0.092 ns at fast, recovery +3.76 ns, power 72.53 mW at typical, cell area 1,268,545 um2, die 4,004,599
um2. The path excerpt is ``runs/route-13-paths.txt``.

``grid-em`` passes on the sign-off solver's tables at peak-window power (121.37 mW, 1.6598 times the
workload's 73.12 mW): worst Metal1 0.853 (VDD) and 0.861 (VSS), worst Metal5 0.893 (the widened VSS strap
west of the south tap at 1/3), static drop 0.953% (VDD) and 1.041% (VSS) at 1.25 times peak
(``runs/route-13-grid.txt``). ``grid-rails`` passes: worst Metal1 0.644 and 0.605, Metal5 0.909, drop 1.100%
and 1.127% (``runs/route-13-grid-rails.txt``). These grid figures rest on the SRAMs' typical-only models and
are estimates. ``trunk-rule``: 0 of 452 trunk nets off the rule. ``clock-util``: all 12 SRAM leads inside their
windows (-0.098 to 0.592 ns at slow), utilization 52.43%. ``make signoff`` exited 0. ``signoff/pending`` was
empty, and ``runs/signoff.csv`` is this run's.

Against route-10, setup gains 0.166 ns. Hold is 0.2 ps smaller (+0.0922 against +0.0924 ns), at the scan
input of ``u_track.u_search.u_term_yy.carry_high_q[17]``. Both runs' hold repair works to the same 0.08 ns
margin on the flow's own extraction, and the sign-off figure of each lands a little above it. The trial of the
same grid on route-10's clock-tree database with the transplanted supply wiring (``runs/grid-3``) ended its
flow at +0.098 ns and hold +0.082 ns on the flow's own extraction, against route-13's +0.094 ns and +0.079 ns.
The two part at detailed routing, although their global routes gave the same figures, since the trial's supply
shapes were all of one shape type.

Not run
-------

- The kit's extra DRC rule sets (``make drc-extra``, about 3 hours).
- The DRC density rules, capture at speed through the scan chains, and the four-state scan shift simulation.
