route-1: the first routed block and the first full sign-off run
===============================================================

This run takes grt-3d through detailed routing, antenna repair, fill and GDS, and then through
``signoff run signoff/cta.toml --record`` in both modes at the slow, typical and fast corners.

Routing
-------

Detailed routing on eight threads went from 36,827 markers after the first iteration to none after the fifth
and its clean-up passes. Antenna repair then found 33 nets over the rule, and the first attempt stopped because
fill left no site for the diodes:

.. code-block:: none

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 33 net violations.
    [ERROR DPL-0036] Detailed placement failed.

Fill now leaves during each repair round. Two rounds of repair and incremental routing took the violations to
0, and the whole stage took 46 minutes. The final stage writes the database and the DEF before extraction.
On the flow's own extraction the slow-corner setup WNS was -2.621 ns and the fast-corner hold WNS -0.312 ns.

Sign-off
--------

.. code-block:: none

    PASS  gatesim      24 of 24 items passed, 208 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  lvs          12 of 12 items passed, 722 s
    FAIL  slack        29 of 39 items passed, 181 s
            fail setup/func/slow_1p08V_125C: -2.9384 ns (at least 0), u_track.u_filter.covariance_q[2]$_DFFE_PP_/Q
                 to u_track.u_filter.covariance_q[76]$_SDFFE_PP0P_/D; 118 of 17599 endpoints miss, by 86.09 ns in all
            fail recovery/func/slow_1p08V_125C: -1.6222 ns (at least 0), u_core_reset_sync.stage2_q$_DFF_PN0_/Q
                 to u_mbist.check_men_q[7]$_DFF_PN0_/RESET_B; 6 of 1544 endpoints miss, by 3.411 ns in all
            fail hold/func/fast_1p32V_m40C: -0.06421 ns (at least 0), u_track.u_filter.covariance_q[45]$_SDFFE_PP0P_/Q
                 to u_bank4.u_macro/A_DIN[53]; 13 of 17594 endpoints miss, by 0.1638 ns in all
    FAIL  electrical   6 of 19 items passed, 179 s
    FAIL  clocks       14 of 16 items passed, 274 s
    FAIL  rtl          5 of 6 items passed, 464 s
    back.lyrdb: 'TV1.b' 60, 'TV1.a' 24, 'M5.b' 1 (drc, main rules)

The full run reached every check, but two of the six sets of the deck's extra rules had not finished after 45
minutes, and the run was stopped there to land this pass, so it wrote no report. The front-end, back-end and
well rules and the other four extra sets ended, with 85 markers in the back end and none elsewhere. The
figures in ``runs/signoff.csv`` come from a second run with ``--record`` of every check but ``drc`` and
``lvs``, on the same database. LVS passed in the full run.

BIST passes on all twelve SRAMs in the gate-level runs on the final netlist (``gatesim``, the ``bist`` and
``bist_mid`` runs among them). The static drop at the workload's power is 0.59% on VDD and 0.63% on VSS, against
1.6%, so the pocket that grid-1 found near the south tap carries little current in this workload. The worst
path of each mode is in ``runs/route-1-paths.txt``.

Causes of the misses
--------------------

- Setup. The worst paths run through the filter's copy of the bank word. Placement buffers of drive 8 and 16
  carry 450 to 675 fF of wire each, and the gates behind them take 1.2 to 1.3 ns. The filter is spread over
  channel K and the west region, about 1.5 mm from end to end, once channel G is closed to it.
- Recovery, removal, pulse width and clock slew. One leaf net of the MBIST clock reaches the compare and check
  flops of three macros, 1.2 mm apart, so their clock slew is 2.5 ns at the typical corner. The tree builder's
  cluster diameter does not bind sinks that lie so far apart.
- Slew and capacitance. The same long filter nets, and four SRAM data inputs at the fast corner.
- Hold. Thirteen paths into ``u_bank4`` data inputs miss by up to 64 ps at the fast corner, which the repair's
  30 ps margin did not cover on extracted wires.
- DRC. All 85 markers lie in the grid beside the east edge of column A, where the TopVia1 arrays of an SRAM
  grid meet the core's rail stacks and overlap.
- rtl. 490 RTL registers have no partner by name in the netlist, most of them two-dimensional arrays of the
  CFAR and the search's squaring units, so 128 registers fed by them are unproved. Gate-level simulation
  passes every run on both netlists.

``make grid-em`` on the recorded run reads its per-segment currents at the workload's 70.2 mW. The drop at
1.25 times that power is 0.740% on VDD and 0.792% on VSS, against 2%. Two TopVia1 stacks of four cuts, at the
north tap at a sixth of the width, are 1.7% and 4.1% over 35% of their DC limit, and everything else is under
(``runs/route-1-grid.txt``).

The project's own checks on this database: ``check-floorplan`` and ``scan-shift`` pass (all 8 chains shift
through, Verilator, 51 s). ``check-scan`` fails on the chain length, ``trunk-rule`` on 50 of 684 trunk nets
with default-width Metal2 segments, and ``clock-util`` on the lead of ``u_row0`` (0.382 ns) and ``u_row1``
(0.052 ns) and on a utilization of 53.10%. Each miss stands in ``signoff/pending``.

Next steps are a leaf split of the MBIST clock, buffering of the long filter nets with a tighter wire length,
and an ECO for the remaining hold paths.

Full run with the extra rules
-----------------------------

A second ``signoff run signoff/cta.toml --record`` of the same database, on six cores, ran every check to the
end. DRC took 12,504 s, and the six sets of the kit's extra rules found no marker. The main rules gave 73 markers
in the same places, where the stopped run's report had counted 85:

.. code-block:: none

    OPEN  drc          3 of 6 items passed, 12504 s
            fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1729.98, 980.73) in cta
            fail rule/TV1.a: 12 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1730.89, 680.43) in cta
            fail rule/TV1.b: 60 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (1732.99, 529.04) in cta
    SIGNOFF OPEN cta (not signed off): 24 passed; open: rtl, drc, slack, clocks, electrical

Since then every run leaves the extra sets out, as a release does above 10,000 cells. ``runs/signoff.csv`` holds
the figures of a later run.

