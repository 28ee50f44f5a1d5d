route-9: the sizing ECO routes the whole block again with the trunk rule on
===========================================================================

This run took the fixes for route-8's open classes:

- Opens and trunk rule. The sizing ECO (``make eco2``) removes every signal wire and routes the block again
  with the trunk rule on, as the first ECO does, and then joins each net's shapes to route a net in several
  pieces again (runs/eco-3, runs/eco-4).
- Setup. The sizing ECO buffers single-drive gates with more than 0.6 ns of slew on near-failing paths, keeps
  a buffered net's extracted wire load, steps delay cells down on paths within 0.4 ns of failing while hold
  keeps its margin, and repairs hold with the setup margin (runs/eco-4).
- Trunk check. A narrow piece that joins two pins passes where the taper regions of the net's pins cover it
  (runs/eco-4).

The run was a clean checkout of commit 7470c84 with an empty build folder, ``make signoff RECORD=--record``,
started at 06:52. Before its sizing ECO started, the checkout was brought to commit e309fa1, which changes
flow/eco2.tcl and scripts/check_trunks.tcl and no other input of any stage, so the run is that of a clean
checkout of e309fa1. The stages ended at 09:08 (GDS and views), sign-off at about 09:27 and the own checks at
09:54 (3 h 02 min in all). The sizing ECO's full route took 34 minutes with the rest of its stage.

Flow
----

=================== ============ ============ =========== ===========================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===========================================
placement           -0.065 ns    -0.48 ns     not read    as route-8
scan                -0.376 ns    -6.14 ns     not read    as route-8
clock tree          +0.008 ns    0            +0.050 ns   956 hold cells, 137 at SRAM inputs; 2 drivers moved
global route        -0.111 ns    -1.22 ns     +0.075 ns   no overflow
routed, extracted   -0.963 ns    -9.76 ns     -0.085 ns   before the ECO, sign-off's scaling
rerouted, extracted -0.090 ns    -0.17 ns     -0.054 ns   before the sizing ECO
final, extracted    +0.010 ns    0            +0.080 ns   flow's own timer, sign-off's scaling
=================== ============ ============ =========== ===========================================

The sizing ECO sized 21 drivers for capacitance, buffered 6 single-drive gates (among them the MBIST compare
gates ``u_mbist.cell_462`` and ``cell_463`` of route-8's failing path), stepped 2 delay cells down, and
changed 116 cells in all. Its route ended with 0 markers after one antenna round, and the piece check found no
open net.

Sign-off
--------

.. code-block:: none

    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row cta:parasitics: remove the row
    PASS  electrical   19 of 19 items passed
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row cta:slack: remove the row
    PASS  clocks       16 of 16 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row cta:routing: remove the row
    FAIL  lvs          12 of 13 items passed
            fail pending/*: nothing fails under the pending row cta:lvs: remove the row
    SIGNOFF FAIL cta (not signed off): 25 passed; failed: routing, lvs, parasitics, slack; not applicable: frozen, rebuilt, levels, faults, record

Every check that failed, failed only because route-8's pending row was still listed: nothing under it fails.
The rows were removed after the run (commit 0d92ad0), which leaves only the ``grid_em`` ``tool:`` row, and
sign-off was run again on the same build folder from a checkout of 0d92ad0, whose stage inputs are those of
e309fa1 (``signoff run signoff/cta.toml --record --out build/signoff/cta_v``, 09:55 to 10:14):

.. code-block:: none

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` comes from that second sign-off run; its figures equal the first run's. A clean
``make signoff`` of 0d92ad0 or later, which would give this verdict in one run, has not been made.

================================ =================== ===================
Figure                           route-8             route-9
================================ =================== ===================
Setup WNS, slow                  -0.079 ns (1)       +0.113 ns
Hold WNS, fast                   +0.091 ns           +0.092 ns
Capacitance, slow                met                 met, worst 57.2 fF at an SRAM output (limit 64)
Slew, slow                       met                 met, worst 0.520 ns at an SRAM input (limit 0.595)
Port register skew, slow         0.332 ns            0.340 ns (limit 0.5 ns)
Clock slew at typical            69 ps               70 ps
Opens (routing, LVS)             2 clock nets        none
Power at typical (workload)      72.34 mW            72.40 mW
Cell area (sign-off)             1,267,649 um2       1,267,810 um2
Utilization (``clock-util``)     52.41%              52.41%
EM worst, VSS Metal1, sign-off   1.129               1.121
EM worst, VSS Metal1, rails      0.577               0.578
EM worst, VDD Metal1, rails      0.659               0.660
Trunk nets off the rule          451 of 452          0 of 452
================================ =================== ===================

The worst setup path (``runs/route-9-paths.txt``) runs from the filter's ``step_q[6]`` to
``covariance_q[66]`` through a ``sg13g2_nand2b_1``, a ``sg13g2_nand2_1`` and a ``sg13g2_nor2_1`` on 109 to
130 fF each, with 0.113 ns to spare; the worst hold path is a scan hop inside ``u_search`` at +0.092 ns.

Own checks
----------

``check-floorplan``, ``check-scan``, ``reset-sim``, ``scan-shift``, ``grid-rails``, ``trunk-rule`` and
``clock-util`` pass, and every fault case fails as it should. ``grid-em`` fails: on the sign-off solver's
tables 8 VSS Metal1 segments are over the bar at peak-window power (121.17 mW, 1.6601 times the workload's
72.99 mW), worst 1.121 at (419.57 to 423.74, 714.42 um), the site of route-7 and route-8; every VDD segment and
every other layer and via passes (``runs/route-9-grid.txt``). This is the ``tool:`` row of runs/grid-2: the
signoff command is the same version (1.6d), and its solver still joins every rectangle of a supply pin at one
node. ``grid-rails`` passes on the same run: worst Metal1 0.578 on VSS and 0.660 on VDD, Metal5 0.750, IR
1.283% at 1.25 times peak (``runs/route-9-grid-rails.txt``). These grid figures rest on the SRAMs'
typical-only models and are estimates.

After the run the trunk check's taper test moved to a file of its own with drawn fault cases (commit
71e4f6d); ``make trunk-rule`` and ``make trunk-rule-fault`` on this run's database gave the same results as in
the run (``runs/eco-4.rst``).

``make views-check`` was run on this run's views after the run and passed (GDS against LEF, 222 pin shapes,
pin order). Not run: the kit's extra DRC rule sets.
