corr-1: wire estimates against sign-off's extraction
====================================================

route-3 missed setup by 0.62 ns at sign-off while its flow stages had judged it far closer. This study read
route-3's final database (the netlist that sign-off judged) in OpenROAD with the flow's settings and compared
the flow's three parasitic sources on that one netlist: placement estimates, global-route estimates and
extraction. Slack is at the slow corner in ``func``, from OpenROAD's own timer.

================================================ ============ ============ ================
Parasitics on route-3's final database           Setup WNS    Setup TNS    Wire capacitance
================================================ ============ ============ ================
Placement estimates (Steiner trees)              -0.060 ns    -0.2 ns      808.5 pF
Global route, cuts at 2 ohm (flow as it was)     -0.870 ns    -33.0 ns     926.6 pF
Global route, cuts at 20 ohm                     -0.882 ns    -39.9 ns     not read
Global route, cuts at 20 ohm, layers from LEF    -0.967 ns    -44.7 ns     not read
Flow's own extraction (6_final.spef)             -0.509 ns    -13.9 ns     not read
Sign-off's extraction (parasitics/slow SPEF)     -0.813 ns    -40.5 ns     972.3 pF
================================================ ============ ============ ================

The layers-from-LEF row takes each layer's resistance from its RPERSQ at the default width and raises the layer
capacitances by 5%. Sign-off's own timer read -0.623 ns on its extraction. On the same SPEF OpenROAD read
-0.813 ns, on another endpoint of the same filter path family. We did not trace the 0.19 ns between the two
timers.

Findings:

- The flow and sign-off run the same extraction rules, but sign-off sets the cut resistances of the technology
  LEF (20 ohm a Via1 to Via4 cut, 4 ohm a TopVia1 cut, 2.2 ohm a TopVia2 cut) before it extracts. The flow's
  ``set_layer_rc -via`` values came from the OpenROAD flow's platform (2 ohm, 0.4 ohm, 0.22 ohm). They also set
  the database's cut resistances, so the flow's own extraction used them. That extraction read -0.51 ns where
  sign-off's read -0.81 ns, and the ECO had repaired against it.
- With the LEF's cut resistances, global-route estimates read within 0.07 ns of the extraction in WNS and within
  2% in TNS. Layer resistances taken from the LEF's sheet values made the estimate worse (-0.97 ns), so the
  platform's layer values stay.
- Placement's Steiner trees carry 17% less wire capacitance than the extraction (808.5 against 972.3 pF), and
  they cannot see the detours round the macro rows, which the 0.75 ns of slack between them mostly comes from.

Fixes in the flow (flow/setup.tcl): the LEF's cut resistances in every stage and in the flow's extraction, and
the placement wire capacitance raised by 1.2. A second ECO round on global routes, which this study seemed to
support, was tried in run route-4 and rejected (runs/eco-2): a global route from the bare pins read -4.18 ns
where the extraction read -1.25 ns, so the close figures above hold only for a global route over existing
wires.

Not done: the per-net resistance was not compared, only the capacitance and the slack, and the study used one
database.
