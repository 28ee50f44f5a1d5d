route-8: sizing ECO, clock drivers moved to far registers, corrected trunk allowance, rail-only grid solve
==========================================================================================================

This run took the fixes for route-7's open classes (commit 1c71cba):

- Setup and capacitance. A second ECO stage (``make eco2``) extracts the block after the ECO's full reroute,
  sizes drivers over 80% of their capacitance limit and repairs setup by sizing alone, then routes the nets of
  the changed cells again (runs/eco-3).
- Port register skew. A clock buffer that drives only registers more than 200 um away moves to their centre
  (up to 300 um) instead of gaining a leaf buffer, which takes one stage off ``u_list0``'s scan-out register.
- Trunk rule. The check's taper allowance follows the router's taper box (runs/trunk-1).
- Electromigration. ``make grid-rails`` solves the grid again with each cell's supply pin reduced to its rail
  (runs/grid-2).

The run was a clean checkout of 1c71cba with an empty build folder, ``make signoff RECORD=--record``, started
at 03:13. Before its sizing ECO started, flow/eco2.tcl was brought to commit 7c30b58, which takes the trunks'
rule off for the ECO's route and repairs setup to 0.15 ns. No other input of any stage differs between the two
commits, so the run is that of a clean checkout of 7c30b58. Sign-off ended at 06:10 and the own checks at
06:25 (3 h 12 min in all).

Flow
----

=================== ============ ============ =========== ===========================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===========================================
placement           -0.065 ns    -0.48 ns     not read    as route-7
scan                -0.376 ns    -6.14 ns     not read    as route-7
clock tree          +0.008 ns    0            +0.050 ns   956 hold cells, 137 at SRAM inputs; 2 drivers moved
global route        -0.111 ns    -1.22 ns     +0.075 ns   no overflow
routed, extracted   -0.780 ns    -9.62 ns     -0.097 ns   before the ECO, sign-off's scaling
rerouted, extracted -0.267 ns    -0.38 ns     -0.013 ns   before the sizing ECO
final, extracted    -0.169 ns    -0.17 ns     +0.079 ns   flow's own timer, sign-off's scaling
=================== ============ ============ =========== ===========================================

The sizing ECO sized 25 drivers for capacitance and 97 cells in all, and reached only -0.188 ns on its own
timing: the worst path's two slow gates are a ``sg13g2_nand4_1`` and a ``sg13g2_nand3_1``, which the kit offers
in no larger drive.

Sign-off
--------

.. code-block:: none

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 73676 loaded nets have no or partial parasitics (unrouted or open?): clknet_3_6_0_list_clk, clknet_4_9__leaf_track_memory_clk
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row cta:electrical: remove the row
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.079321 ns (at least 0), u_list0.dout_q[0]$_DFF_P_/Q to u_mbist.fail_mask_q[2]$_DFF_PN0_/D; 1 of 17597 endpoints miss, by 0.07932 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row cta:clocks: remove the row
    FAIL  routing      4 of 7 items passed
            fail opens: 2 of 81622 signal nets open: clknet_4_9__leaf_track_memory_clk (clock_split_16/A on Metal1 at 1801.005 750.540 um does not reach clock_split_17/A), clknet_3_6_0_list_clk (clkbuf_3_6_0_list_clk/X on Metal1 at 2300.100 493.295 um does not reach clkbuf_5_24_0_list_clk/A)
    FAIL  lvs          11 of 12 items passed
            fail opens: 2 opens: clknet_3_6_0_list_clk is in 4 pieces, ..., clknet_4_9__leaf_track_memory_clk is in 5 pieces, ...
    SIGNOFF FAIL cta (not signed off): 23 passed; failed: routing, lvs, parasitics, clocks, electrical; open: slack

``electrical`` and ``clocks`` fail only because their route-7 rows are still pending: both now pass. Those rows
are removed after this run, and the two opens have rows of their own.

================================ =================== ===================
Figure                           route-7             route-8
================================ =================== ===================
Setup WNS, slow                  -0.515 ns (6)       -0.079 ns (1)
Hold WNS                         +0.048 ns           +0.091 ns
Capacitance, slow                343 fF (2 pins)     met
Port register skew, slow         0.513 ns            0.332 ns (limit 0.5 ns)
Clock slew at typical            met                 69 ps
Opens (routing, LVS)             none                2 clock nets
Power at typical (workload)      72.43 mW            72.34 mW
Cell area (sign-off)             1,267,600 um2       1,267,649 um2
Utilization (``clock-util``)     52.41%              52.41%
EM worst, VSS Metal1, sign-off   1.124               1.129
EM worst, VSS Metal1, rails      not run             0.577
EM worst, VDD Metal1, rails      not run             0.659
Trunk nets off the rule          100 of 454          451 of 452
================================ =================== ===================

Own checks
----------

``check-floorplan``, ``check-scan``, ``reset-sim``, ``scan-shift``, ``grid-rails`` and ``clock-util`` pass, and
every fault case, ``grid-rails-fault`` among them, fails as it should. Two checks fail:

- ``grid-em``: on the sign-off tables 8 VSS Metal1 segments are over the bar at peak-window power (121.08 mW,
  1.6602 times the workload's 72.93 mW), worst 1.129 at (419.57 to 423.74, 714.42 um), the site of route-7.
  Every VDD segment and every other layer and via passes (``runs/route-8-grid.txt``). ``grid-rails`` passes on
  the same run: worst Metal1 0.577 on VSS and 0.659 on VDD, IR 1.282% at 1.25 times peak
  (``runs/route-8-grid-rails.txt``).
- ``trunk-rule``: 451 of 452 trunk nets have pieces at the default width on Metal2 to Metal5.

Causes of what remains
----------------------

- Setup. The one failing path (``runs/route-8-paths.txt``) runs from a list output register through the
  MBIST compare tree, where ``cell_462`` (``sg13g2_nand4_1``) and ``cell_463`` (``sg13g2_nand3_1``) each drive
  110 fF with 2.0 and 1.07 ns of slew. Neither comes in a larger drive, so the sizing ECO could not help.
- Opens and trunk rule. The sizing ECO took the rule off the trunks for its route. The router still rewrote
  every trunk, at the default width now, and left two clock nets in pieces. The ECO's own check looked only for
  terminals that no wire touched and found only ``pclk``, which it routed again.

Changes after this run, not yet in a full run: the sizing ECO removes every signal wire and routes the block
again with the trunk rule on, as the first ECO does, and repairs setup to 0.15 ns to cover the difference
between the two routes. After the route it joins each net's shapes and routes any net in several
pieces again (on route-8's database this finds exactly the two open nets, and none on route-7's). It gives a
single-drive gate with more than 0.6 ns of slew on a path within 0.15 ns of failing a ``sg13g2_buf_8`` beside
it (trial E of runs/eco-3). An incremental route of the two open nets alone, with their rule, on trial E's
database left 154 nets open, which is why the full route was chosen.

Not run: the kit's extra DRC rule sets, ``make views-check`` on this run's views.

After the run the pending rows were brought to route-8 (``electrical`` and ``clocks`` removed, ``routing``,
``lvs`` and ``parasitics`` added) and checked with ``signoff run --only slack,electrical,clocks,routing,lvs,parasitics``
on the run's results: ``electrical`` and ``clocks`` pass, and ``slack``, ``routing`` and ``parasitics`` are open under
their rows.
