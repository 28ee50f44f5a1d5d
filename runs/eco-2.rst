eco-2: a second ECO round on a fresh global route, rejected
===========================================================

route-3's ECO repaired setup on the extraction, where the nets that repair changes have only wire load models
(EST-0027), and it left a drive-1 buffer on 260 fF in the worst path. This attempt added a second round to the
ECO stage of run route-4: route the block globally again, estimate every net on its global route, and repair
setup and hold there, so that changed nets are judged on real routes before the detailed route.

The first try routed globally over the old detailed wires. Its estimates read setup +0.837 ns and hold
-0.952 ns at the slow corner, and repair stopped at once:

.. code-block:: none

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place21867/X' and net 'net21867' at grid
    (1170000, 1227600): found route to 1 pins, expected 3

The second try removed every signal wire first and routed from the bare pins with 50 congestion iterations. That
route had no overflow, but it sent the filter's nets far round the macro rows, as the second global route of
grt-4 had:

================================ ===================
Parasitics on route-4's netlist  Setup WNS, slow
================================ ===================
Extraction of the routed block   -1.251 ns (TNS -21.7 ns)
Fresh global route from pins     -4.178 ns (TNS -173.3 ns)
================================ ===================

Repair against -4.18 ns would have inserted buffers for detours that the detailed route of the global-route
stage's guides does not have, and the detailed route would then have followed the new, longer guides. We
stopped the run and removed the round. The ECO keeps its single round on the extraction.

The correlation of runs/corr-1 (-0.88 ns against -0.81 ns) came from a global route over route-3's final wires,
which the router evidently does not treat as a route from the bare pins. That figure holds only for that case.
