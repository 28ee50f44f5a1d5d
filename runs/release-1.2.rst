release-1.2: the block of run route-13, signed off
==================================================

Release 1.2 is tag ``v1.2``, commit 5e772ee, the commit that run route-13 (``runs/route-13``) built and judged:
a clean checkout's ``make signoff RECORD=--record`` with an empty build folder. The records of the release,
this one included, and the README's figures came in later commits, which change no stage input. ``signoff run
signoff/cta.toml --release`` then judged route-13's results on the same build folder, with its own output
folder (``--out build/signoff/release``), while the own checks ran.

The block is **signed off**: the sign-off command passes it in the release run and in route-13, every own check
and every fault case passes, and ``signoff/pending`` is empty.

Run time
--------

============================== ========== ============
Step                           Start      Time
============================== ========== ============
``make signoff`` (route-13)    22:10 UTC  3 h 11 min
``signoff run --release``      01:02 UTC  15 min    
============================== ========== ============

The machine had 15 cores. Every OpenROAD stage ran with 4 threads and detailed routing with 8.

Verdicts
--------

.. code-block:: none

    make signoff (route-13):
    SIGNOFF PASS cta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS check-floorplan   PASS check-scan   PASS reset-sim   PASS scan-shift
    PASS grid-em           PASS grid-rails   PASS trunk-rule  PASS clock-util
    PASS every fault case (check-floorplan, check-scan, peak-power, scan-shift, grid-em, grid-rails,
         trunk-rule, clock-util)

    signoff run signoff/cta.toml --release:
    PASS  lvs          12 of 12 items passed, 892 s
    PASS  drc          3 of 3 items passed, 892 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's ``record`` check found the figures of ``runs/signoff.csv`` equal to the run's. The main
figures are setup +0.279 ns at slow, hold +0.092 ns at fast, power 72.53 mW at typical, cell area 1,268,545 um2
and a die of 2,817.60 x 1,421.28 um. ``make views-check`` passed on route-13's views (``GDS PASS``, ``PINS
PASS 184 west pins in the neighbour's order, 28 north pins``, ``VIEWS PASS`` at each corner).

Rebuild on another machine
--------------------------

Release 1.1's record (``runs/release-1.1``) gives what a rebuild of that release on a second machine
reproduced: the verdicts and the netlist up to global route, but not the routed layout and the figures that
follow from it. The same is expected of this release, whose figures are those of route-13.

Not run
-------

- The kit's extra DRC rule sets on route-13's GDS (``make drc-extra``, about 3 hours). They last ran on
  route-9's GDS, whose grid and routing differ from this block's.
- The DRC density rules (sign-off's note: density was not checked).
- Capture at speed through the scan chains, and the four-state version of the scan shift simulation.
- The SRAM access monitor on a netlist, and in sign-off's own bench, gate-level and mutant runs, which may not
  reach inside the design (``doc/verification.rst``).
