route-6: scan hops buffered, ECO on sign-off's corner capacitance
==================================================================

This run followed release 1.0 (route-5) with two changes, each from a path that route-5 showed:

- Scan hops longer than 100 um get a ``sg13g2_buf_2`` beside the flop that drives them (commit 5b84b4f). At
  route-5's global route the worst path carried the SCD pin of a flop 830 um away on a divider register's
  critical net (391 fF), and 31 hops were longer than 400 um. 136 hops were buffered.
- The ECO and the final report read the extraction with the capacitance scaled by 1.12 at slow and 0.88 at
  fast, as sign-off does (commit 5191e3c). route-5's ECO read +0.033 ns at nominal capacitance where sign-off
  read -0.605 ns.

The run began as a clean checkout of 5b84b4f with ``make signoff RECORD=--record``. It was stopped in the ECO
stage, moved to 5191e3c and started again, and make redid the extraction and the ECO and everything after them.
No stage before the ECO reads a file that 5191e3c changed, so the result is what a clean build of 5191e3c
gives.

Flow
----

=================== ============ ============ =========== ===========================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===========================================
placement           -0.065 ns    -0.48 ns     not read    as route-5
scan                -0.376 ns    -6.14 ns     not read    route-5 -0.684 ns on the same placement
clock tree          +0.007 ns    0            +0.049 ns   816 hold cells, 83 at SRAM inputs
global route        -0.378 ns    -10.57 ns    +0.076 ns   no overflow after 11 extra iterations
routed, extracted   -0.406 ns    -1.89 ns     -0.085 ns   before the ECO, sign-off's scaling
final, extracted    -0.124 ns    -0.77 ns     +0.002 ns   flow's own timer, sign-off's scaling
=================== ============ ============ =========== ===========================================

The ECO added 205 cells and resized or moved 15. The flow's timer now reads 0.16 ns worse than sign-off at
slow, where it read 0.47 ns better in route-5.

Sign-off
--------

.. code-block:: none

    OPEN  electrical   14 of 19 items passed
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_bank4.u_macro/A_DIN[59] 0.739 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_bank0.u_macro/A_DOUT[48] 67.3 fF (at most 64)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row cta:slack: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 228.05 ps (at most 150), u_bank4.dout_q[23]$_DFF_P_/CLK; 3 of 7989 pins over
    SIGNOFF FAIL cta (not signed off): 26 passed; failed: slack; open: clocks, electrical

Setup and hold are met in both modes at every corner: setup +0.033 ns at slow (``covariance_q[31]`` to
``covariance_q[162]``), hold +0.036 ns at fast. The only failure in ``slack`` is the pending row that route-5
still needed, and the row is removed after this run.

================================ =================== ===================
Figure                           route-5             route-6
================================ =================== ===================
Setup WNS, slow                  -0.605 ns (1)       +0.033 ns
Hold WNS                         +0.057 ns           +0.036 ns
Slew at slow                     0.93 ns (5 pins)    0.74 ns (6 pins)
Capacitance at slow              354 fF (4 pins)     67 fF at SRAM outputs, limit 64 fF (3 pins)
Ports without a buffer           4                   1 (``scan_in[5]``)
Clock slew at typical            241 ps (2 pins)     228 ps (3 pins)
Power at typical (workload)      72.27 mW            72.33 mW
Utilization (sign-off)           53.44%              53.52%
================================ =================== ===================

Own checks
----------

``check-floorplan``, ``check-scan``, ``reset-sim`` and ``scan-shift`` pass, and every fault case fails as it
should. Three checks fail:

- ``grid-em``: at peak-window power (121.06 mW, 1.6602 times the workload's 72.92 mW) 9 VDD Metal1 rail segments
  are over the EM bar, worst 1.093 of it, as in route-5. IR at 1.25 times peak is 1.144% on VSS and passes
  (``runs/route-6-grid.txt``).
- ``trunk-rule``: 117 of 442 trunk nets, as in route-5.
- ``clock-util``: utilization 53.52% against 53%, and the lead of ``u_bank0`` (0.422 ns) is 14 ps below the
  bottom of its derived window (0.436 ns), because its data inputs keep only +0.036 ns of hold at fast. In
  route-5 every SRAM was inside its window.

Causes of what remains
----------------------

- Slew at SRAM data inputs and the load on three SRAM data outputs. The SRAM pins allow 0.60 ns and 64 fF at
  slow, far below the standard cells' limits, and the nets were not examined further in this run.
- ``scan_in[5]``. The scan stitching joins each ``scan_in`` port to its first flop after the port buffers are
  placed, and only the ports whose net repair buffered have a buffer.
- Clock slew. Three bank output registers on the track memory gate's tree.

Not run: the kit's extra DRC rule sets.
