release-1.0: clean-checkout sign-off of commit 7018950
=======================================================

Release 1.0 is tag ``v1.0``, commit 7018950. We cloned that commit into an empty folder, linked ``build/`` to an
empty cache folder and ran ``make signoff RECORD=--record``, which rebuilt the block from the RTL to GDS and the
views, ran the whole sign-off and every own check with its fault case. The run is route-5, and its flow figures
and causes are in ``runs/route-5``. ``signoff run signoff/cta.toml --release`` then judged the same results.

Run time
--------

=============================== ========= ==========
Step                            Start     Time
=============================== ========= ==========
synthesis to GDS (``make gds``) 15:13 UTC 2 h 14 min
views (``make views``)          17:27 UTC 6 min
sign-off                        17:33 UTC 18 min
own checks and fault cases      17:51 UTC 22 min
whole ``make signoff``          15:13 UTC 2 h 59 min
``signoff run --release``       18:17 UTC 19 min
=============================== ========= ==========

The machine had 15 cores. Every OpenROAD stage ran with 4 threads and detailed routing with 8.

Verdicts
--------

.. code-block:: none

    make signoff:
    SIGNOFF OPEN cta (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan   PASS check-scan   PASS reset-sim   PASS scan-shift
    FAIL grid-em           FAIL trunk-rule   FAIL clock-util
    PASS every fault case (check-floorplan, check-scan, peak-power, scan-shift, grid-em, trunk-rule, clock-util)

    signoff run signoff/cta.toml --release:
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cta (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The release run allows no pending row, so the three open groups fail there, and its ``record`` check found the
figures of ``runs/signoff.csv`` equal to the run's. ``make signoff`` exits non-zero because own checks fail.

Pending rows
------------

``signoff/pending`` holds six rows, each with its figure and cause from route-5:

- ``cta:slack``: setup -0.605 ns at one endpoint in the MBIST.
- ``cta:electrical``: slew up to 0.93 ns at five SRAM input pins, 354 fF at a bank output register, four ``scan_in``
  ports without a buffer.
- ``cta:clocks``: clock slew 241 ps at typical at two bank output registers.
- ``grid_em``: 9 VDD Metal1 rail segments over the EM bar at peak-window power, worst 1.092 (an estimate, on the
  SRAMs' typical-only models).
- ``trunk_rule``: 117 of 442 trunk nets with default-width Metal2.
- ``utilization``: 53.44% after routing against 53%.

Hand-off views
--------------

``make views-check`` ran after ``make signoff`` on the same build and passed. These are its lines for the
typical corner and the GDS (the slow and fast corners read the same way):

.. code-block:: none

    VIEWS typ Liberty cta_typ: 212 signal pins, 117 Reg Clk to Q, 74 setup, 72 hold arcs
    VIEWS typ top views_top: 1 instance, 212 ports, linked to the LEF master and the Liberty cell
    VIEWS typ clock arrival at the registers: clk 1.5720 ns, pclk 0.3092 ns
    VIEWS typ ports trk_*: 67 timed (output clk 3.3 ns, input clk 3.3 ns), setup worst 2.656 ns at trk_data[52], hold worst 0.217 ns at trk_data[55]
    VIEWS PASS typ
    GDS cta: outline 2817.60 x 1421.28 um, 222 pin shapes (Metal2 28, Metal3 184, TopMetal1 10), 222 labels, 402 cells
    GDS LEF cta.lef: 222 pin shapes of 214 pins, 0 missing from the GDS
    GDS PASS
    PINS PASS 184 west pins in the neighbour's order, 28 north pins

Not run
-------

- The kit's extra DRC rule sets: sign-off leaves them out of a release of over 10,000 cells, and they were last
  run on route-1.
- The DRC density rules (sign-off's note: density was not checked).
- Capture at speed through the scan chains, and the four-state version of the scan shift simulation.
