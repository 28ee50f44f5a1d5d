route-15: a diode at every SRAM pin, antennas clean on the GDS, setup and one SRAM slew missed
==============================================================================================

Route-14's GDS breaks the kit's antenna rule on two nets, once the metal and gates inside the SRAMs are
counted: ``u_bank2.u_macro/A_BIST_ADDR[5]`` reaches a Metal4 ratio of 249 and ``u_list1.u_macro/A_BIST_ADDR[4]``
one of 221, against 200. Sign-off's ``antenna`` check runs ``check_antennas``, which knows of an SRAM only
what its LEF states, and passed both. Commit 20eb3cb places an ``sg13g2_antennanp`` beside every SRAM input
and beside every gate that an SRAM output drives (``flow/diodes.tcl``), before global route and again after
each repair, and adds ``make antenna-strict``, which runs a stricter copy of the kit's antenna deck on the GDS
(``doc/verification.rst``).

Route-15 is one ``make signoff RECORD=--record`` in this checkout, with a build folder that was empty at the
start. The stages up to the grid ran with ``make grid`` and ``make grt`` on the working tree that became commit
20eb3cb, and ``make signoff`` at 20eb3cb took them on unchanged (its stamps matched) from the routed stage on,
from 04:09 to 07:28 for the sign-off command. Every OpenROAD stage ran with 4 threads and detailed routing
with 8.

Diodes
------

Global route places 4,108 diodes, one for each SRAM input and each gate that an SRAM output drives, and
legalization moves them up to 29 um. A first version let pins of one net share a diode (many ``BM`` and
``BIST_BM`` pins share a net) and left 93 pins without one within 25 um once legalized. Each pin now takes a
diode of its own within 50 um, closest pairs first, and a pin whose diode legalization pushes out of reach
gets another one, in three rounds at most.

.. code-block:: none

    FLOW SRAM pin diodes added: 4108
    FLOW SRAM pin diodes added: 2
    FLOW SRAM pin diodes: 4108 pins, 0 without a diode of their own within 50 um, farthest diode 49.0 um

The repairs at global route, in the ECO and in the second ECO put buffers and hold cells ahead of SRAM pins
and took 87, 112 and 9 more. The final block holds 4,318 of these diodes and 347 of the router's antenna
repair (route-14: 361 in all). The 4,318 diodes take 23,500 um2, and the cell area is 23,640 um2 above
route-14's.

Stages
------

================================= =========================== ===========================
Figure (flow's own estimates)     route-14                    route-15
================================= =========================== ===========================
after the clock tree, slow setup  -0.149 ns, hold +0.050 ns   -0.149 ns, hold +0.050 ns
global route overflow             0                           0
global route, before repair       -4.756 ns                   -8.099 ns
global route, end of stage        -0.289 ns, hold +0.070 ns   -0.273 ns, hold +0.007 ns
before the first ECO (extracted)  -0.674 ns, TNS -13.491 ns   -0.596 ns, TNS -2.428 ns
before sizing (second ECO)        -0.073 ns, TNS -0.073 ns    +0.028 ns, TNS 0
after sizing and hold repair      +0.074 ns, hold +0.080 ns   +0.094 ns, hold +0.081 ns
final (flow's extraction)         +0.094 ns, hold +0.076 ns   -0.068 ns, hold +0.076 ns
================================= =========================== ===========================

The second ECO's full route cost the worst path 0.162 ns, against 0.020 ns gained in route-14, and nothing
repairs after that route. The stages up to the clock tree are those of route-14's inputs, and their figures
agree.

Sign-off
--------

.. code-block:: none

    FAIL  electrical   17 of 19 items passed, 197 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank4.u_macro/A_DIN[60] 0.6722 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank4.u_macro/A_DIN[60] 0.6722 ns (at most 0.5952)
    FAIL  slack        38 of 39 items passed, 201 s
            fail setup/func/slow_1p08V_125C: -0.011976 ns (at least 0), u_mbist.compare_data_q$_DFF_PN0_/Q to
            u_mbist.fail_mask_q[8]$_DFF_PN0_/D; 1 of 17606 endpoints miss, by 0.01198 ns in all
    PASS  antenna      1 of 1 items passed, 242 s
    PASS  routing      6 of 6 items passed, 604 s
    PASS  lvs          12 of 12 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1216 s
    figures: ... cell_area_um2=1.3018e+06 power_mw=72.596 setup_slack_ns=-0.011976 hold_slack_ns=0.094158 ...
    SIGNOFF FAIL cta (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

27 checks passed, the lock among them. The two misses are new:

- Setup misses by 0.012 ns on one path of the MBIST compare tree, ``u_mbist.compare_data_q`` through four
  buffers across the die and a nor4/nand4 chain to ``u_mbist.fail_mask_q[8]`` (``runs/route-15-paths.txt``).
  A ``buf_2`` (``place32784``) drives 184 fF in 0.873 ns on it. The second ECO's sizing read +0.094 ns before
  its full route.
- ``u_bank4.u_macro/A_DIN[60]`` sees 0.672 ns of slew against the pin's 0.595 ns. A ``dlygate4sd3_1`` hold cell
  (``hold46905``) drives it from about 200 um away (Manhattan), with the pin's diode on the net. The ECO's
  check of the SRAM pins' slew runs before its route, and the second ECO has none.

Both stand in ``signoff/pending``, with the figures above.

Antennas on the GDS
-------------------

``scripts/antenna_strict.sh`` on route-15's final GDS, 4 threads:

.. code-block:: none

    ANTENNA run took 1673 s on 4 threads
    ANTENNA 0 items in 31 rules
    ANTENNA PASS

On a GDS streamed from route-15's routed database before the ECOs it also found nothing (1,621 s). The deck
was not run on route-14's GDS here.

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
    FAIL clock-util           PASS clock-util-fault
    PASS antenna-strict       PASS antenna-strict-fault
                              PASS macro-diodes-fault

``clock-util`` fails on utilization alone: 53.28% of the core against the 53% that sized it (route-14:
52.68%). The 4,318 SRAM pin diodes take 0.60 points. All 12 SRAM clock leads lie inside their windows (0.008 to
0.581 ns at slow). ``grid-em`` passes at peak-window power (121.53 mW, 1.6603 times the workload's 73.19 mW):
worst Metal1 0.878 (VDD) and 0.789 (VSS), Metal5 0.896, static drop 0.956% and 1.012% at 1.25 times peak
(``runs/route-15-grid.txt``). ``grid-rails`` passes: worst Metal1 0.589 and 0.533, Metal5 0.830 and 0.910, drop
1.060% and 1.117% (``runs/route-15-grid-rails.txt``). These grid figures rest on the SRAMs' typical-only models
and are estimates. ``trunk-rule``: 0 of 468 trunk nets off the rule. ``make signoff`` exited 2, and ``make
views-check`` passed on route-15's views.

Not run
-------

- The kit's extra DRC rule sets (``make drc-extra``, about 3 hours), the DRC density rules, capture at speed,
  the four-state scan shift simulation, and the SRAM access monitor on a netlist.
- ``signoff run --release``: the block is not signed off.
