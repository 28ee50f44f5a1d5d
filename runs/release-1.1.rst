release-1.1: the block of run route-10
======================================

Release 1.1 is tag ``v1.1``. Its block is that of run route-10 (``runs/route-10``), a clean checkout's
``make signoff RECORD=--record`` of commit ae31288 with an empty build folder. The tagged commit adds only
records, README text, the wording of the ``grid_em`` pending row and the ``make drc-extra`` target to
ae31288, so every stage input is the same and a clean checkout of the tag builds the same block.
``signoff run signoff/cta.toml --release`` then judged route-10's results on the same build folder.

The release is **not signed off**. The sign-off command passes it, but the project's own ``make grid-em``
fails on the sign-off solver's tables, and that failure rests on the solver (the ``grid_em`` ``tool:`` row,
``runs/grid-2``). The rail-only stand-in, ``make grid-rails``, passes.

Run time
--------

============================== ========== ============
Step                           Start      Time
============================== ========== ============
``make signoff`` (route-10)    10:58 UTC  3 h 28 min
``make views-check``           14:29 UTC  under 1 min
``signoff run --release``      14:40 UTC  17 min
============================== ========== ============

The machine had 15 cores. Every OpenROAD stage ran with 4 threads and detailed routing with 8. The kit's extra
DRC rule sets ran at the same time on route-9's GDS, which slowed route-10's detailed routing.

Verdicts
--------

.. code-block:: none

    make signoff (route-10):
    SIGNOFF PASS cta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan   PASS check-scan   PASS reset-sim   PASS scan-shift
    FAIL grid-em           PASS grid-rails   PASS trunk-rule  PASS clock-util
    PASS every fault case (check-floorplan, check-scan, peak-power, scan-shift, grid-em, grid-rails,
         trunk-rule, clock-util)

    signoff run signoff/cta.toml --release:
    PASS  drc          3 of 3 items passed, 990 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's ``record`` check found the figures of ``runs/signoff.csv`` equal to the run's. The main
figures are setup +0.113 ns at slow, hold +0.092 ns, power 72.40 mW at typical, cell area 1,267,810 um2 and a
die of 2,817.60 x 1,421.28 um.

Hand-off views
--------------

``make views-check`` ran on route-10's views and passed. These are its lines for the typical corner and the
GDS (the slow and fast corners read the same way):

.. code-block:: none

    VIEWS typ Liberty cta_typ: 212 signal pins, 117 Reg Clk to Q, 74 setup, 72 hold arcs
    VIEWS typ top views_top: 1 instance, 212 ports, linked to the LEF master and the Liberty cell
    VIEWS typ clock arrival at the registers: clk 1.5820 ns, pclk 0.3070 ns
    VIEWS typ ports trk_*: 67 timed (output clk 3.3 ns, input clk 3.3 ns), setup worst 2.828 ns at trk_ready, hold worst 0.224 ns at trk_data[55]
    VIEWS PASS typ
    GDS cta: outline 2817.60 x 1421.28 um, 222 pin shapes (Metal2 28, Metal3 184, TopMetal1 10), 222 labels, 404 cells
    GDS LEF cta.lef: 222 pin shapes of 214 pins, 0 missing from the GDS
    GDS PASS
    PINS PASS 184 west pins in the neighbour's order, 28 north pins

Not run
-------

- The kit's extra DRC rule sets on route-10's GDS. They ran on route-9's GDS, which holds the same records
  apart from its dates, and found no marker (``runs/route-10``).
- The DRC density rules (sign-off's note: density was not checked).
- Capture at speed through the scan chains, and the four-state version of the scan shift simulation.
