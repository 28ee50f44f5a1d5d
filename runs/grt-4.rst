grt-4: the new grid and clock split on the route-1 netlist
==========================================================

This run took route-1's synthesized netlist through the changed grid (TopVia1 arrays on the core Metal5 straps),
the clock leaf split (52 nets, 116 buffers) and global route with an 80 ps hold margin. After the tree the
slow-corner setup WNS was -0.991 ns and hold +0.050 ns, as in route-1. The first global route converged with no
overflow, but the incremental route after timing repair stopped:

.. code-block:: none

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

We then routed the whole block globally once more after the repair, with 50 congestion iterations. That
converged with no overflow, but the congestion iterations sent the long filter nets further round the macro
rows:

================ ================= =================
Figure           before the repair after the new route
================ ================= =================
Setup WNS, slow  -5.091 ns         -6.935 ns
Setup TNS, slow  not read          -872.9 ns
Setup WNS, fast  not read          -3.312 ns
Hold WNS, slow   -1.161 ns         -0.190 ns
================ ================= =================

We rejected the second global route and stopped the run before detailed routing. The route-2 netlist, with the
changed synthesis, passed the incremental route after repair in the same flow, so the stage keeps the
incremental route. A run that stops with GRT-0116 there needs a cause found in its congestion report, which this
run did not write.
