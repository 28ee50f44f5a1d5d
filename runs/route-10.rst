route-10: one clean sign-off run with only the grid_em tool row pending
=======================================================================

This run repeats route-9's flow in one clean ``make signoff``, so that the sign-off verdict comes from a single
run of a commit whose pending file holds only the ``grid_em`` ``tool:`` row.

The run was a clean checkout of commit ae31288 with an empty build folder, ``make signoff RECORD=--record``,
started at 10:58. No stage input changed between route-9's commit e309fa1 and ae31288 (the commits between
them change the pending file, the trunk check's test cases, the records and the README), and the stages ran at
the same thread counts. The stages ended at 13:47 (GDS, then the views), sign-off at 14:06 and the own checks
at 14:26 (3 h 28 min in all; the detailed route took 63 minutes against route-9's 46, because the kit's extra
DRC rule sets ran on route-9's GDS on the same machine at the same time).

Same layout as route-9
----------------------

The flow's logs give the same figures at every stage as route-9's (global route: no overflow, setup WNS
-0.111 ns, hold WNS +0.075 ns at fast; final: setup +0.010 ns, hold +0.080 ns at fast). The synthesized netlist
and the final DEF are byte for byte those of route-9. The two GDS files have the same records in the same
order, and differ only in the dates of the library and of its 404 cells (``BGNLIB`` and ``BGNSTR`` records).
The path excerpt and the grid and rail excerpts of this run equal route-9's line for line apart from the run's
name, so ``runs/route-9-paths.txt``, ``runs/route-9-grid.txt`` and ``runs/route-9-grid-rails.txt`` and
the picture ``doc/images/cta_routed_route9.png`` stand for this run too. ``runs/signoff.csv`` as this run
recorded it equals route-9's file.

Sign-off
--------

.. code-block:: none

    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        39 of 39 items passed, 190 s
    PASS  gatesim      24 of 24 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 299 s
    PASS  power        4 of 4 items passed, 316 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  lvs          12 of 12 items passed, 825 s
    PASS  drc          3 of 3 items passed, 847 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=72.401 period_ns=7.27 setup_slack_ns=0.1127 hold_slack_ns=0.092424 ...
    SIGNOFF PASS cta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.113 ns at slow, hold +0.092 ns, 38,514 timed endpoints, power 72.40 mW at typical, cell area
1,267,810 um2, die 4,004,599 um2, all as in route-9.

Own checks
----------

.. code-block:: none

    PASS check-floorplan      PASS check-floorplan-fault
    PASS check-scan           PASS check-scan-fault
    PASS reset-sim            PASS peak-power-fault
    PASS scan-shift           PASS scan-shift-fault
    FAIL grid-em              PASS grid-em-fault
    PASS grid-rails           PASS grid-rails-fault
    PASS trunk-rule           PASS trunk-rule-fault
    PASS clock-util           PASS clock-util-fault

``grid-em`` fails as on route-9: the signoff command is the same version (1.6d), and on its solver's tables 8
VSS Metal1 segments are over the bar at peak-window power (121.17 mW, 1.6601 times the workload's 72.99 mW),
worst 1.121; every other layer and via passes. This is the ``tool:`` row of runs/grid-2, tried again on this
run. ``grid-rails``, its stand-in, passes: Metal1 worst 0.578 (VSS) and 0.660 (VDD), IR 1.200% (VDD) and
1.283% (VSS) at 1.25 times peak. These grid figures rest on the SRAMs' typical-only models and are estimates.
``trunk-rule``: 0 of 452 trunk nets off the rule. ``clock-util``: all 12 SRAM leads inside their windows,
utilization 52.41%. Because ``make grid-em`` fails, ``make signoff`` exits with an error (2), and the block is
not signed off while that row stands, although the sign-off command's own verdict is ``SIGNOFF PASS``.

Extra DRC rule sets
-------------------

The kit's extra rule sets, which sign-off leaves out above 10,000 cells as a release does, ran on route-9's GDS
from 11:01 to 14:05 (``make drc-extra``, which runs ``signoff run --only drc`` on a copy of signoff/cta.toml
with ``extra_rules = true``; the commands were run by hand in route-9's checkout):

.. code-block:: none

    PASS  drc          3 of 3 items passed, 11024 s
    SIGNOFF PARTIAL cta_extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 rules, against 590 of the main rules in the sign-off run, and each of the six extra sets
(``extra0`` to ``extra5``) gave no marker. Since route-10's GDS holds the same records as route-9's, this
result holds for route-10. Density was not checked, as in every run.

Views
-----

``make views-check`` was run on this run's views after the run and passed at slow, typical and fast (GDS
against LEF: 222 pin shapes of 214 pins, none missing; 184 west pins in the neighbour's order, 28 north pins).
