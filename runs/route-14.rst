route-14: the ingress repair laid out, signed off
=================================================

Commit 0f603cf changed the ingress so that cells already in its skid buffer keep flowing while a BIST request
holds the port (design review row 21). Route-14 lays the block out again with that RTL and the flow of
route-13. It began as a clean checkout of commit cc4e7f8 with an empty build folder, ``make signoff
RECORD=--record``, at 09:55. When the ECO stopped (below), the checkout was moved on to commit 7144768, which
changes only ``flow/eco.tcl``, and ``make signoff RECORD=--record`` went on at 11:22 from the routed database,
whose stage inputs are the same in both commits. It ended at 13:26, 3 h 31 min after its start, of which 16
minutes lay between the ECO's stop and the restart. Every OpenROAD stage ran with 4 threads and detailed routing
with 8.

First attempt and trials
------------------------

A clean checkout of 0f603cf, with the flow of route-13, stopped in its global route when OpenROAD crashed
(signal 11 in ``grt::GlobalRouter::removeNet``, called from ``rsz::Resizer::removeBuffers``) while
``remove_buffer_chains`` removed the chained rebuffer cells of the setup repair, as at route-12
(``runs/grid-3``). Three trials of the global-route stage ran side by side on its clock-tree database:

========================================== =============================== ===============================
Trial                                      Slow setup after hold repair    Fast hold
========================================== =============================== ===============================
45 chained cells removed, one call a cell  -0.574 ns, TNS -12.348 ns       +0.052 ns
chains kept                                -0.289 ns, TNS -6.486 ns        +0.070 ns
removed one call a cell, then slew and     stopped with GRT-0228 (edge     not reached
setup repair again                         usage 65535) in the incremental
                                           route
========================================== =============================== ===============================

One call a cell does not crash, but at global route the removal costs 0.285 ns, so the stage now keeps the
chains (commit cc4e7f8). The procedure removes them one call a cell in placement and after the clock tree,
where no incremental route is open. Its databases up to ``4_1_grid.odb`` are byte for byte those of the first
attempt, and its global route gives the kept-chains trial's figures.

The ECO of cc4e7f8 then stopped with GRT-0703 (no routing segment connects to a pin position) in the chain
removal, one call a cell inside its incremental route, after its setup repair had reached +0.056 ns with no
violating endpoint. Commit 7144768 leaves the removal out of the ECO as well.

Stages
------

The synthesized netlist has 53,148 cells (route-13: 52,966), from the same synthesis script and the changed
ingress. The outline and both grids are route-13's. The flow's own figures:

================================= =========================== ===========================
Figure (flow's own estimates)     route-13                    route-14
================================= =========================== ===========================
after the clock tree, slow setup  +0.008 ns, hold +0.050 ns   -0.149 ns, hold +0.050 ns
Metal5 derated resources          501,820                     501,820
global route overflow             0                           0
global route, before repair       -0.420 ns                   -4.756 ns, -0.482 ns after
                                                              the slew repair
global route, end of stage        -0.464 ns, hold -0.001 ns   -0.289 ns, hold +0.070 ns
before the first ECO (extracted)  -0.321 ns, TNS -1.930 ns    -0.674 ns, TNS -13.491 ns
before sizing (second ECO)        -0.328 ns, TNS -0.421 ns    -0.073 ns, TNS -0.073 ns
after sizing and hold repair      +0.119 ns, hold +0.081 ns   +0.074 ns, hold +0.080 ns
final (flow's extraction)         +0.094 ns, hold +0.079 ns   +0.094 ns, hold +0.076 ns
================================= =========================== ===========================

Before its slew repair, the global route read -4.756 ns, against route-13's -0.420 ns. The slew and
capacitance repair (141 slew and 29 capacitance violations, 188 buffers) took it to -0.482 ns, close to
route-13's figure before repair. The paths before that repair were not read. The first
ECO's setup repair reached +0.056 ns from -0.674 ns with 15 resized cells and no chain removal, and detailed
routing ended with no violation after each ECO.

Sign-off
--------

.. code-block:: none

    PASS  gatesim      24 of 24 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 307 s
    PASS  power        4 of 4 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 407 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  ir           2 of 2 items passed, 493 s
    PASS  rtl          6 of 6 items passed, 504 s
    PASS  lvs          12 of 12 items passed, 786 s
    PASS  drc          3 of 3 items passed, 870 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    figures: ... power_mw=72.567 period_ns=7.27 setup_slack_ns=0.2601 hold_slack_ns=0.089863 ...
    SIGNOFF PASS cta: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout's parent folder held no lock folder, so ``lock`` had nothing to compare in this run. The release
run (``runs/release-1.3``) compared it and passed.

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

Figures: setup +0.260 ns at slow (``func``, ``u_track.u_filter.q_pos_q[0]`` to ``partial_q[5][23]``), hold
+0.090 ns at fast (``pwdata[19]`` to ``u_apb.write_data_q[19]``), recovery +4.04 ns, power 72.57 mW at
typical, cell area 1,278,120 um2, die 4,004,599 um2. The path excerpt is ``runs/route-14-paths.txt``.

``grid-em`` passes on the sign-off solver's tables at peak-window power (121.50 mW, 1.6606 times the
workload's 73.16 mW): worst Metal1 0.879 (VDD) and 0.789 (VSS), worst Metal5 0.896 (the widened VSS strap west
of the south tap at 1/3), static drop 0.955% (VDD) and 1.012% (VSS) at 1.25 times peak
(``runs/route-14-grid.txt``). ``grid-rails`` passes: worst Metal1 0.609 and 0.533, Metal5 0.830 and 0.910,
drop 1.060% and 1.117% (``runs/route-14-grid-rails.txt``). These grid figures rest on the SRAMs' typical-only
models and are estimates. ``trunk-rule``: 0 of 468 trunk nets off the rule. ``clock-util``: all 12 SRAM leads
inside their windows (0.012 to 0.586 ns at slow), utilization 52.68%. ``make signoff`` exited 0.
``signoff/pending`` was empty, and ``runs/signoff.csv`` is this run's. ``make views-check`` passed on its views.

Against route-13, setup is 0.019 ns smaller (+0.260 against +0.279 ns) and hold 2 ps smaller (+0.090 against
+0.092 ns), and the worst VDD Metal1 segment on the sign-off tables rose from 0.853 to 0.879 of the bar. The
mutant draw changed with the RTL: 29 of 30 over all modules (30 of 30 before) and 16 of 20 in control, with
the new survivor argued equivalent in ``doc/verification.rst``.

Not run
-------

- The kit's extra DRC rule sets (``make drc-extra``, about 3 hours).
- The DRC density rules, capture at speed through the scan chains, and the four-state scan shift simulation.
- The SRAM access monitor on a netlist.
