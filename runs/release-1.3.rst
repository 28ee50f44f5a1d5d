release-1.3: the block of run route-14, signed off
==================================================

Release 1.3 is tag ``v1.3``, commit 7144768, the commit that run route-14 (``runs/route-14``) finished and
judged: a clean checkout's ``make signoff RECORD=--record`` with an empty build folder, begun at commit cc4e7f8
and taken on at 7144768 from the routed database, whose stage inputs the two commits share. It holds the
ingress repair of commit 0f603cf (design review row 21). The records of the release, this one included, and
the README's figures came in later commits, which change no stage input. ``signoff run signoff/cta.toml
--release`` then judged route-14's results on the same build folder, with its own output folder (``--out
build/signoff/release``), while the own checks ran.

The block is **signed off**: the sign-off command passes it in the release run and in route-14, every own check
and every fault case passes, and ``signoff/pending`` is empty.

Run time
--------

============================== ========== ==================================================
Step                           Start      Time
============================== ========== ==================================================
``make signoff`` (route-14)    09:55 UTC  3 h 31 min, 16 min of it idle after the ECO's stop
``signoff run --release``      13:08 UTC  15 min
============================== ========== ==================================================

The machine had 15 cores. Every OpenROAD stage ran with 4 threads and detailed routing with 8.

Verdicts
--------

.. code-block:: none

    make signoff (route-14):
    SIGNOFF PASS cta: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS check-floorplan   PASS check-scan   PASS reset-sim   PASS scan-shift
    PASS grid-em           PASS grid-rails   PASS trunk-rule  PASS clock-util
    PASS every fault case (check-floorplan, check-scan, peak-power, scan-shift, grid-em, grid-rails,
         trunk-rule, clock-util)

    signoff run signoff/cta.toml --release:
    SIGNOFF PASS cta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compared the lock, which route-14's own run could not, and its ``record`` check found the
figures of ``runs/signoff.csv`` equal to the run's. The main figures are setup +0.260 ns at slow, hold +0.090 ns
at fast, power 72.57 mW at typical and a die of 2,817.60 x 1,421.28 um. ``make views-check`` passed on
route-14's views (``GDS PASS``, ``PINS PASS 184 west pins in the neighbour's order, 28 north pins``, ``VIEWS
PASS`` at each corner).

Against release 1.2
-------------------

A map whose last cell is accepted one or two cycles before ``map_ready`` falls for a BIST request is now
tracked and sent. Release 1.2 dropped it (design review row 21). The ports, the register map and the pin order
are unchanged, and the views are those of route-14's layout, whose figures route-14's record gives.

Not run
-------

- The kit's extra DRC rule sets on route-14's GDS (``make drc-extra``, about 3 hours).
- The DRC density rules (sign-off's note: density was not checked).
- Capture at speed through the scan chains, and the four-state version of the scan shift simulation.
- The SRAM access monitor on a netlist, and in sign-off's own bench, gate-level and mutant runs, which may not
  reach inside the design (``doc/verification.rst``).
- A rebuild on another machine. Release 1.1's record gives what such a rebuild reproduced.

Antennas inside the SRAMs
-------------------------

Sign-off's ``antenna`` check judges the routed wires on the LEF abstracts, so it does not count the metal and
gates inside the SRAMs. Counted on the GDS with that layout, by the deck of ``make antenna-strict`` on a
clean checkout of commit 8c89cf2, two SRAM BIST address nets of this release break the kit's ratio of 200 on
Metal4: ``u_bank2.u_macro/A_BIST_ADDR[5]`` at 249 and ``u_list1.u_macro/A_BIST_ADDR[4]`` at 221. That
measurement was not repeated here. Run route-15 places a diode at every SRAM pin and finds nothing with the same
deck (``runs/route-15``).
