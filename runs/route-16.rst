route-16: a third ECO on the final route meets setup and the SRAM slew, and leaves one short
============================================================================================

Route-15 missed setup by 0.012 ns at ``u_mbist.fail_mask_q[8]`` and the slew limit at
``u_bank4.u_macro/A_DIN[60]`` (0.672 against 0.595 ns), both after the second ECO's full route, after which
nothing repaired. Commit 7666804 adds a third ECO stage, ``flow/eco3.tcl`` (``make eco3``), which repairs on
the extraction of that route and routes again only the nets of the cells that it changes.

Route-16 is ``make signoff RECORD=--record`` of commit e77d526 (7666804 with ``signoff/pending`` emptied) on
route-15's build folder. Synthesis ran again, since ``flow/Makefile.flow`` is one of its inputs, and wrote the
same netlist byte for byte, so every stage up to the second ECO kept route-15's results and the run began at
the new stage, from 10:30 to 11:15 UTC for the sign-off command. We stopped the run in its own checks once
sign-off had failed, and ran ``make own-checks`` on its results later, after route-17 (below).

Trials on route-15's database
-----------------------------

Two trials of the stage on copies of route-15's second-ECO database decided how it routes:

- Left ROUTED, the other wires were torn up and rerouted by the router wherever it repaired near the changed
  cells, and 134 nets were in pieces after the route, ``pclk`` and most of the others clock nets. A second
  route of those nets left ``clknet_0_track_memory_clk`` open. The trial was stopped there.
- With every other wire marked FIXED, which the router keeps as an obstacle, the route ended with no
  violation and no open net, and a comparison of the DEF before and after found the wires of 27 nets changed
  and one new net, all of them nets of the changed cells, none a clock net. Writing every wire of the block as
  FIXED and back as ROUTED gave the same DEF byte for byte (74,439 nets, 50 s each way).

Stage
-----

.. code-block:: none

    FLOW before ECO3 slow setup WNS -0.068 ns, TNS -0.068 ns, hold WNS 0.225 ns, hold TNS 0.000 ns
    FLOW before ECO3 fast setup WNS 2.779 ns, TNS 0.000 ns, hold WNS 0.067 ns, hold TNS 0.000 ns
    FLOW SRAM input u_bank4.u_macro/A_DIN[60]: 0.678 ns, gets a buf_4
    FLOW after sizing slow setup WNS 0.086 ns, TNS 0.000 ns, hold WNS 0.225 ns, hold TNS 0.000 ns
    FLOW ECO3: 10 cells new, resized or moved, wires removed from 28 nets
    FLOW ECO3: wires of 74412 nets marked FIXED
    FLOW ECO3 route pass 1: 0 open nets
    FLOW slow setup WNS 0.081 ns, TNS 0.000 ns, hold WNS 0.241 ns, hold TNS 0.000 ns    (final stage)

Setup repair resized two ``buf_8`` of the placement's fanout trees to ``buf_16`` and six gates of the MBIST
compare tree and the filter to their drive 2. The stage took 14 minutes on 8 threads; its route, 2 minutes of
initial passes and 19 iterations of repair, about 6.

Sign-off
--------

.. code-block:: none

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: _10912_ to bank_rdata[157] on Metal2 at 1279.200 1030.260 um
    FAIL  lvs          11 of 12 items passed
            fail shorts: 1 shorts: bank_rdata[157] [u_bank2.dout_q[29]$_DFF_P_/Q (1277.76, 1026.27)] with
            _10912_ [u_mbist.cell_161/Y (1236.00, 1030.05)]
    figures: ... setup_slack_ns=0.22519 hold_slack_ns=0.094149 ... cell_area_um2=1.3019e+06 power_mw=72.597
    SIGNOFF FAIL cta (not signed off): 27 passed; failed: routing, lvs

Setup now passes at +0.225 ns and the SRAM input's slew is within its limit. ``_10912_``, a net of the
resized ``u_mbist.cell_167``, runs into the FIXED Metal2 wire of ``bank_rdata[157]``, which passes over that
gate's new pin. The router counted no violation, since it does not count one against a FIXED wire; the
router's checker, ``drt::check_drc``, run on the final database finds the short, with five Metal Spacing
markers on clock nets of a non-default rule that sign-off does not count (it holds such nets to the LEF's
spacing) and that were in the block before. The short stands in ``signoff/pending`` under ``routing`` and
``lvs``, and ``signoff run --only routing,lvs`` on route-16's results then reports both as open.

Own checks
----------

``make own-checks`` on route-16's results (13:25 to 14:26 UTC), with ``make views-check`` beside it:

.. code-block:: none

    PASS check-floorplan      PASS check-floorplan-fault
    PASS check-scan           PASS check-scan-fault
    PASS reset-sim            PASS peak-power-fault
    PASS scan-shift           PASS scan-shift-fault
    PASS grid-em              PASS grid-em-fault
    PASS grid-rails           PASS grid-rails-fault
    PASS trunk-rule           PASS trunk-rule-fault
    FAIL clock-util           PASS clock-util-fault
    PASS antenna-strict       PASS antenna-strict-fault
                              PASS macro-diodes-fault
                              PASS wire-type-fault
                              PASS checker-fault
    VIEWS PASS slow, typ, fast; GDS PASS; PINS PASS 184 west pins in the neighbour's order, 28 north pins

``clock-util`` fails on utilization alone, 53.28% against 53%, as in route-15. The SRAM clock leads (0.008 to
0.581 ns at slow), the trunk rule (0 of 468 trunk nets off it), the grid figures (``runs/route-16-grid.txt``,
``runs/route-16-grid-rails.txt``) and the port slacks of ``make views-check`` equal route-15's. The strict antenna deck found nothing on route-16's
GDS (0 items in 31 rules, 1,716 s on 4 threads).

Repair
------

Route-17 tried two repairs of the short inside the stage, and neither completed (``runs/route-17``). The flow
keeps this run's single route and prints the router checker's markers on the stage's nets.
