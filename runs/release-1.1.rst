release-1.1: the block of run route-10
======================================

Release 1.1 is tag ``v1.1``, commit 137283f. Its block is that of run route-10 (``runs/route-10``), a clean checkout's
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

Rebuild on another machine
--------------------------

A clean checkout of 137283f, built with ``make signoff`` and an empty build folder on a second machine of 15
cores, took 4 h 07 min and gave the same verdicts: ``SIGNOFF PASS cta: 29 passed`` (``lock`` not applicable,
since no lock folder lay beside that checkout), and every own check and fault case passing except ``grid-em``,
which failed on 8 VSS Metal1 segments. The synthesized netlist, power and IR figures were the same, and so was
every stage figure up to global route (setup -0.111 ns, TNS -1.221 ns, no overflow). From detailed routing on
the two builds differ: before the first ECO the rebuild read setup -0.780 ns and TNS -9.621 ns, where route-9
read -0.963 ns and -9.76 ns, and its sizing ECO sized 25 drivers where route-9 sized 21.

==================================== ================== ==============
Figure                               route-10 (release) rebuild
==================================== ================== ==============
setup, ``func``, slow                +0.113 ns          +0.235 ns
hold, fast                           +0.092 ns          +0.090 ns
cell area                            1,267,810 um2      1,267,915 um2
worst VSS Metal1, sign-off tables    1.121              1.130
worst Metal5, rail-only              0.750              0.749
==================================== ================== ==============

So a rebuild on another machine reproduces the verdicts and the netlist up to global route, but not the routed
layout and the figures that follow from it. The release's figures are those of its release run. On this machine
detailed routing repeats exactly at its pinned eight threads: route-9 and route-10 gave the same final DEF. We
routed route-10's global-route database once more with the C library's AVX, AVX2 and FMA code paths turned off
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F,-AVX,-FMA4``), and the router's log matched route-10's line
for line, the times aside, through the first complete route and its first antenna round. So the math library's
processor-dependent paths are not the cause, as far as that setting reaches OpenROAD's statically linked binary.
We did not find the cause. A run on the second machine, at the same thread count and from the same global-route
database, is the test that can show whether the detailed router itself differs between the two.

Not run
-------

- The kit's extra DRC rule sets on route-10's GDS. They ran on route-9's GDS, which holds the same records
  apart from its dates, and found no marker (``runs/route-10``).
- The DRC density rules (sign-off's note: density was not checked).
- Capture at speed through the scan chains, and the four-state version of the scan shift simulation.
