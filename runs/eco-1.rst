eco-1: timing repair on the extracted routed block
===================================================

route-1 missed setup by 2.6 ns on the flow's own extraction, because the filter's nets run round the macro
rows, far longer than the placer's Steiner trees, and global-route repair had seen them only as estimates. This
run tried a scripted ECO on a copy of route-1's routed database (``flow/extract.tcl``, then ``flow/eco.tcl``):
extraction with the sign-off rules, ``repair_design``, ``repair_timing`` for setup and for hold (80 ps margin),
legalization of new and resized cells only, incremental global route and detailed route.

First attempt: incremental detailed route
-----------------------------------------

Extraction in the same session as the repair left wires that the router then refused:

.. code-block:: none

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 454.44) end=(40.32, 456.54), layer Metal2 on net u_apb.read_data_q\[30\]

Extraction now runs in a session of its own and writes the SPEF that the ECO reads. The ECO then added 231
cells, resized or moved 50, and the router rerouted the 686 changed nets to 0 markers. The final stage's
extraction gave a slow-corner setup WNS of -1.387 ns, but the hold WNS fell from -0.012 to -0.351 ns at the
slow corner. The clock paths showed why:

.. code-block:: none

    2    0.023    0.059    0.509    0.827 ^ clkbuf_0_clk/X (sg13g2_buf_8)          route-1
    2    0.023    0.039    0.117    0.264 ^ clkbuf_0_clk/X (sg13g2_buf_8)          after the ECO

``report_parasitic_annotation`` found 589 more loads without parasitics than route-1, most of them on trunk
nets of the clock tree. In the SPEF of ``clknet_1_0_0_clk``, two of its 19 resistor chains were joined to
nothing, so the clock arrived up to 1 ns early at some registers and the figures could not be trusted. The
router had kept the old wires of nets that it did not reroute, and extraction could not join the pieces.

Second attempt: full detailed route after the ECO
-------------------------------------------------

Every signal wire is now removed once the repair is legalized, and the block is routed again from the global
route's guides, as the route stage does. Detailed routing took 35 minutes to 0 markers, and three rounds of
antenna repair left one net over the rule. On the final stage's extraction:

================ ========== ==========
Figure           route-1    eco-1
================ ========== ==========
Setup WNS, slow  -2.621 ns  -1.140 ns
Setup TNS, slow  -69.87 ns  -12.17 ns
Hold WNS, slow   -0.012 ns  +0.140 ns
Hold WNS, fast   -0.312 ns  +0.031 ns
Unannotated      8,562      8,562
================ ========== ==========

The unannotated drivers are the same in both, the tie cells' short nets among them. ``repair_timing`` reported
-0.744 ns for setup before routing. The nets that it changes have no extraction, and they get wire load models
(EST-0027): calling ``estimate_parasitics -placement`` before reading the SPEF stopped the repair with EST-0104.

The ECO is the flow's ``make eco`` stage. route-2 was judged without it, and route-3 is route-2 through it.
