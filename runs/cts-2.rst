cts-2: a shallower clock tree
=============================

route-3's registers sat 3.6 to 4.6 ns behind the ``clk`` port at the slow corner, on a 7.27 ns clock. The 5%
derate on the part of the tree that two registers do not share was paid on every path, and the gated trees were
deep. The report of route-3's worst recovery path shows why: the tree builder ran 19 levels of ``sg13g2_buf_8``
below the tracker's gate, most of them with a fanout of one or two, because it placed a buffer every 100 um
along each branch, and it balanced the ungated registers with 22 delay buffers in a row.

.. code-block:: none

    1   39.5003    0.0501    0.1206    8.7486 ^ clkbuf_1_0_1_u_track.datapath_clk/X (sg13g2_buf_8)
    1   31.9248    0.0450    0.1177    8.8663 ^ clkbuf_1_0_2_u_track.datapath_clk/X (sg13g2_buf_8)
    1   35.5023    0.0470    0.1150    8.9813 ^ clkbuf_1_0_3_u_track.datapath_clk/X (sg13g2_buf_8)

Trials
------

Each trial rebuilt the tree on route-3's scan database (3_1_scan.odb) with placement parasitics and stopped
before timing repair. Only the tree builder's settings changed.

========= =========================================== =============== ========== ============
Trial     Settings                                    Registers, ns   Mean, ns   Tree buffers
========= =========================================== =============== ========== ============
e0        buf_2/4/8, root buf_8, 100 um (route-3)     3.656 to 4.590  3.908      2,045
e1        buf_4/8/16, root buf_16, 300 um             2.660 to 3.416  3.015      1,758
e2        buf_4/8/16, root buf_16, no distance        2.522 to 3.425  2.991      1,786
e3        buf_4/8/16, root buf_16, 600 um             2.667 to 3.570  3.155      1,751
e4        as e1, clusters of 100 um, two levels       2.580 to 3.413  2.964      2,033
========= =========================================== =============== ========== ============

We took e1. e2 and e4 gave the same insertion, but e2 leaves the segment length to the builder's own
characterization and e4 adds 275 buffers. The rest of the insertion is the tree builder's binary branching:
a buffer for every halving, about 10 levels for 1,000 leaf clusters. That cannot be changed with its settings.

With the shallower tree the SRAM clocks found too few early nets near the macros, since the gates of the
smaller trees sit late, behind the builder's balancing buffers. The stage therefore also offers each SRAM the
gate's own output through a ``sg13g2_buf_16`` beside the gate. A trial that moved each gate ahead of the delay
buffers in front of it (two gates had such chains) made the row and BIST registers 0.2 to 0.4 ns later, because
the weak gate then drove the long wire to the chain, and it was dropped.

Per gated clock
---------------

Arrivals at the slow corner on placement parasitics after the tree. "Before" is trial e0, the route-3 settings on
route-3's scan database. "After" is the clock-tree stage of run route-4, on its own placement.

================================= ===================== ==============================
Clock                             Before, ns            After, ns
================================= ===================== ==============================
``u_track`` gate (4,736 regs)     3.713 to 4.177        2.791 to 3.199
``u_front`` gate (1,985 regs)     3.762 to 4.180        2.879 to 3.250
CFAR window gate (1,015 regs)     3.762 to 4.180        2.952 to 3.247
track memory gate (512 regs)      3.916 to 4.398        2.678 to 3.774
list gate (128 regs)              4.207 to 4.391        3.110 to 3.337
BIST gate (90 regs)               4.073 to 4.613        2.929 to 3.304
row gate (64 regs)                4.105 to 4.342        3.212 to 3.389
ungated ``clk`` (397 regs)        3.677 to 3.880        2.751 to 2.955
all ``clk`` registers, mean       3.908                 3.001
================================= ===================== ==============================

The track memory gate's spread grew to 1.1 ns. Its registers are the bank and gate-table output stages,
spread over all six bank rows, and the tree builder's balancing did not reach the farthest ones. route-4's
sign-off shows whether that costs slack.
