route-3: route-2 through the ECO stage
======================================

This run takes route-2's routed database through ``make eco`` and the final stage, which now reads the ECO's
database. Everything before detailed routing is route-2's.

ECO
---

On route-2's extraction the flow read a slow-corner setup WNS of -0.354 ns (TNS -12.63 ns) and a hold WNS of
-0.118 ns slow and -0.036 ns fast. ``repair_design`` found 31 slew and 66 capacitance violations and inserted
15 buffers in 101 nets. Setup repair resized 17 cells and swapped pins on 14, and reported no violation left on
its own estimates. Hold repair inserted 98 delay cells for 97 endpoints. The whole block was then routed again
from the guides: 31 minutes to 0 markers, and two rounds of antenna repair took 30 nets to 0. On the final
stage's extraction setup was -0.509 ns slow (TNS -13.86 ns) and hold +0.070 ns slow and +0.068 ns fast.

The setup repair again judged the nets that it changed by wire load models (EST-0027), and the routes after
the new detailed route differ from route-2's, so setup came out 0.155 ns worse than before the ECO on the
flow's own extraction.

Sign-off
--------

================================ =================== ===================
Figure                           route-2             route-3
================================ =================== ===================
Setup WNS, slow                  -0.742 ns (110)     -0.623 ns (71)
Setup TNS, slow                  -27.17 ns           -19.75 ns
Hold WNS                         -0.075 ns (3)       met
Recovery, slow                   met                 -0.454 ns (8)
Clock slew at typical            230 ps (3 pins)     232 ps (3 pins)
Slew at slow                     4.25 ns (65 pins)   4.77 ns (58 pins)
Capacitance at slow              491 fF (68 pins)    411 fF (59 pins)
================================ =================== ===================

The new recovery misses run from ``u_core_reset_sync.stage2_q`` to the reset pins of registers such as
``u_track.gate_men``. The worst setup path now runs between two ``covariance_q`` registers of the filter. The
worst slew is again the ``test_mode`` net at the row clock gate.

Every other check passed, rtl and drc among them, and the run ended ``SIGNOFF OPEN cta (not signed off): 26
passed; open: slack, clocks, electrical`` in 16 minutes. The worst paths are in ``runs/route-3-paths.txt``.

Own checks
----------

As in route-2: ``check-floorplan``, ``reset-sim``, ``scan-shift`` and ``grid-em`` pass (drop 0.471% on VDD and
0.526% on VSS at 69.87 mW, worst grid segment at 0.680 of its EM bar, ``runs/route-3-grid.txt``), and
utilization is 52.55%. ``check-scan`` fails on the chain length, ``clock-util`` on the same six SRAM clock
leads, since the ECO leaves the tree alone, and ``trunk-rule`` on 320 of 713 trunk nets. Each fault case made
its check fail.

Next, setup repair in the ECO on estimates for the nets that it changes, so that it does not leave weak
buffers on long wires, a buffer tree for ``test_mode``, the core reset's recovery paths, the trunk rule and
the SRAM clock leads.
