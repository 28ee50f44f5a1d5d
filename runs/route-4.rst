route-4: correlated estimates, new clock and reset trees, full sign-off
=======================================================================

This run rebuilt the block from route-3's synthesized netlist (the RTL, synthesis script and netlist are
unchanged) with the flow of commit d5b9d27:

- the LEF's cut resistances in every estimate and in the flow's own extraction, and placement wire capacitance
  raised by 1.2 (runs/corr-1);
- a clock tree of ``sg13g2_buf_16`` every 300 um, a buffer level where a clock net drives more than 8 inputs, a
  buffer beside each gate that SRAM clocks may take, and clock nets on Metal3 to Metal5 (runs/cts-2);
- reset nets rebuilt as trees by location at placement;
- ``repair_design`` with ``test_mode`` and ``scan_en`` released and 20% margins in every stage, and chains of
  rebuffer cells removed after each setup repair;
- an ECO of one round on the extraction (the second round of runs/eco-2 was tried on this run and dropped).

Flow
----

=================== ============ ============ =========== ===================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===================================
placement           -0.065 ns    -0.48 ns     not read    ideal clocks, 51% of the core
scan                -0.684 ns    -7.48 ns     not read
clock tree          -0.633 ns    -1.16 ns     +0.048 ns   787 hold cells, 69 at SRAM inputs
global route        -0.981 ns    -33.88 ns    +0.061 ns   no overflow after 45 extra iterations
routed, extracted   -1.251 ns    -21.71 ns    -0.017 ns   before the ECO
final, extracted    -1.016 ns    -22.16 ns    +0.042 ns   flow's own timer
=================== ============ ============ =========== ===================================

The clock tree put the registers 3.00 ns behind the port on average (route-3 3.91 ns). Recovery at the global
route had 2.9 ns to spare. Detailed routing took 44 minutes to no marker, with two rounds of antenna repair. A
copy of the clock-tree database routed globally with clock nets allowed on Metal2 ended with one overflowed
edge, so the Metal3 limit is not what crowds the channels.

Sign-off
--------

.. code-block:: none

    OPEN  electrical   6 of 19 items passed
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -1.1505 ns (at least 0), u_track.u_filter.covariance_q[11]$_DFFE_PP_/Q
            to u_track.u_filter.covariance_q[86]$_SDFFE_PP0P_/D; 37 of 17597 endpoints miss, by 26.97 ns in all
    OPEN  clocks       14 of 16 items passed
    SIGNOFF OPEN cta (not signed off): 26 passed; open: slack, clocks, electrical

The run took 34 minutes. Every other check passed, among them gate-level BIST (24 runs), equivalence, LVS, DRC
(main rules), routing, antennas, static drop and power (80.52 mW at typical).

================================ =================== ===================
Figure                           route-3             route-4
================================ =================== ===================
Setup WNS, slow                  -0.623 ns (71)      -1.151 ns (37)
Setup TNS, slow                  -19.75 ns           -26.97 ns
Hold WNS                         +0.064 ns           +0.072 ns
Recovery, slow                   -0.454 ns (8)       met
Slew at slow                     4.77 ns (58 pins)   2.49 ns (16 pins)
Capacitance at slow              411 fF (59 pins)    775 fF (13 pins)
Fanout                           16 at pclk root     met
Clock slew at typical            232 ps (3 pins)     324 ps (4 pins)
Power at typical (workload)      69.87 mW            80.52 mW
Trunk nets off the rule          320 of 713          157 of 441
SRAM clock leads                 6 outside 0.8 +-0.2 all inside their derived windows
Utilization after routing        52.55%              54.11%
================================ =================== ===================

Causes
------

- Setup. The worst paths run in the filter. The worst starts at ``state_q[8]``, a flop whose loads lie within
  280 x 45 um, but whose global route ran from x 792 to 1,807 um and from y 396 to 1,325 um, round the macro rows:
  775 fF on a drive-1 flop, 2.7 ns. The global route needed 45 extra congestion iterations, and such detours go
  unrepaired when they appear in the last incremental route. Channel K holds the filter at 48.7% placed density
  (D 42.5%, west region 42.3%). The cause of the congestion is open.
- Electrical. The MBIST address and read-enable nets reach all twelve macros, whose pins allow 0.60 ns of slew at
  slow. The flop above and some SRAM output flops carry long nets.
- Clock slew. Four bank output registers on the track memory gate's tree, whose spread reached 1.1 ns.
- Power. The workload power rose by 15% with the larger tree (``sg13g2_buf_16``) and the reset tree.
- Grid at peak. ``make grid-em`` now scales the currents to the peak window (134.87 mW by the project's own
  measurement, 1.661 times its 81.20 mW for the workload). Static drop at 1.25 times peak is 1.133% and passes,
  but 29 Metal1 rail segments exceed the EM bar, worst 1.268 of it (runs/route-4-grid.txt). The rails join the
  grid only under the TopMetal1 straps, 60 um apart a rail.

Not run: the kit's extra DRC rule sets. The hand-off views were not rebuilt for this run.
