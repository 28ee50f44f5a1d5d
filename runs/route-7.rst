route-7: tie cells shared, clock buffers off shared rails, SRAM pins buffered
=============================================================================

This run took one fix for each open class of route-6 whose cause the route-6 database showed (commit 9df0577):

- Utilization. Placement left one tie cell beside every tied pin: 7,999 ``sg13g2_tiehi`` cells, 58,054 um2 or
  4.4% of the cell area. The scan stage now merges the tie cells of each 40 um tile into groups of up to 8
  loads, the kit's fanout limit (6,333 tie-high and 149 tie-low cells merged). The first trial of the merge in
  the placement session stopped the next repair with ``[CRITICAL ORD-2008] unknown master term type``, so it
  runs at the start of the scan stage, before the timing graph is built.
- ``scan_in`` port buffers. Each ``scan_in`` port gets a ``sg13g2_buf_2`` beside it when the chains are stitched.
- Clock slew. route-6's three slow register clock pins hung on a branch net whose ``sg13g2_buf_16`` driver
  stood 1,000 um away. Registers more than 200 um from their clock driver now get a leaf buffer at their
  centre (12 nets).
- Electromigration. The route-6 hotspots lay beside pairs of clock buffers on one Metal1 rail. A clock buffer
  within 30 um of another on a shared rail is moved two or more rows away, in three rounds with legalization
  between them (378, 123 and 87 moved, 113 of 1,793 still sharing a rail after repair).
- SRAM clock lead. The flow's hold repair gives the SRAM clock pins 0.12 ns of hold uncertainty in place of
  0.05 ns, so that the input hold slack keeps the 50 ps that the lead window needs (134 hold cells at SRAM
  inputs, 83 in route-6).
- SRAM pin limits. After repair the ECO puts a ``sg13g2_buf_4`` beside each SRAM input above 0.45 ns of slew
  and each output above 51 fF (53 inputs and 18 outputs).

The run was a clean checkout of 9df0577 with an empty build folder, ``make signoff RECORD=--record``, from
21:18 to 00:16 (2 h 57 min).

Flow
----

=================== ============ ============ =========== ===========================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===========================================
placement           -0.065 ns    -0.48 ns     not read    as route-6
scan                -0.376 ns    -6.14 ns     not read    as route-6, 46,970 um2 less cell area
clock tree          +0.008 ns    0            +0.050 ns   976 hold cells, 134 at SRAM inputs
global route        -0.111 ns    -1.12 ns     +0.015 ns   no overflow (route-6: -0.378 ns)
routed, extracted   -0.982 ns    -8.70 ns     -0.040 ns   before the ECO, sign-off's scaling
final, extracted    -0.635 ns    -1.95 ns     +0.008 ns   flow's own timer, sign-off's scaling
=================== ============ ============ =========== ===========================================

The ECO's setup repair ended at +0.042 ns on its own timing, before the whole block was routed again. After
the new route the same path read -0.635 ns.

Sign-off
--------

.. code-block:: none

    OPEN  electrical   15 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank4.dout_q[40]$_DFF_P_/Q 343 fF (at most 300), place33840/X 313.2 fF (at most 300)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.51499 ns (at least 0), u_track.u_filter.wait_q[0]$_DFFE_PN0P_/Q to u_track.u_filter.covariance_q[10]$_DFFE_PP_/D; 6 of 17597 endpoints miss, by 1.064 ns in all
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.51342 ns (at most 0.5), u_list0.dout_q[33]$_DFF_P_/CLK at 3.103, mean 2.59; 1 of 153 port registers over
    SIGNOFF FAIL cta (not signed off): 26 passed; failed: slack; open: clocks, electrical

``slack`` fails because route-6 had removed its pending row. The row is back in ``signoff/pending`` after this
run, with the figure below.

================================ =================== ===================
Figure                           route-6             route-7
================================ =================== ===================
Setup WNS, slow                  +0.033 ns           -0.515 ns (6)
Hold WNS                         +0.036 ns           +0.048 ns
Slew at SRAM inputs, slow        0.74 ns (6 pins)    met
Load on SRAM outputs, slow       67.3 fF (3 pins)    met
Other capacitance, slow          met                 343 fF (2 pins, limit 300 fF)
Ports without a buffer           1 (``scan_in[5]``)  none
Clock slew at typical            228 ps (3 pins)     met
Port register skew, slow         met                 0.513 ns (1 of 153, limit 0.5 ns)
Power at typical (workload)      72.33 mW            72.43 mW
Cell area (sign-off)             1,311,020 um2       1,267,600 um2
Utilization (``clock-util``)     53.52%              52.41%
EM worst ratio, VDD Metal1       1.093               0.985
EM worst ratio, VSS Metal1       0.983               1.124
Trunk nets off the rule          117 of 442          100 of 454
================================ =================== ===================

Own checks
----------

``check-floorplan``, ``check-scan``, ``reset-sim``, ``scan-shift`` and ``clock-util`` pass, and every fault
case fails as it should. ``clock-util`` passes for the first time: utilization 52.41% against 53%, and every
SRAM lead inside its window. Two checks fail:

- ``grid-em``: at peak-window power (121.21 mW, 1.6599 times the workload's 73.02 mW) every VDD segment passes
  (worst 0.985), but 9 VSS Metal1 rail segments are over the bar, worst 1.124, at (417.6 to 428.1, 699.3 to
  714.4 um). IR at 1.25 times peak is 1.152% on VSS and passes (``runs/route-7-grid.txt``).
- ``trunk-rule``: 100 of 454 trunk nets.

Causes of what remains
----------------------

- Setup. The worst path (``runs/route-7-paths.txt``) runs from ``wait_q[0]`` through a select decoder and
  eight placement fanout buffers to the covariance registers. One of them, a ``sg13g2_buf_1``, drives 269 fF
  after the final route and takes 1.34 ns. The ECO judged the net on the previous route and then routed the
  whole block again, so the final wires differ from the ones it repaired. route-6 met setup on these paths
  with other wires.
- Capacitance. A bank output register on the 384-bit track word and one placement buffer drive more than the
  cells' 300 fF after the final route, for the same reason.
- Port register skew. ``u_list0.dout_q[33]`` is clocked 0.51 ns after the mean of the port registers. Its
  branch was not examined in this run.
- Electromigration. The VSS segments over the bar lie beside CFAR registers and two ``sg13g2_buf_8`` leaf
  buffers (``clkbuf_leaf_103`` of the CFAR window gate and ``clkbuf_leaf_62`` of ``front_clk_regs``). Each
  shares its rail with registers, not with another clock buffer, so the new rule does not move it. The VDD
  hotspots of route-6 are gone.
- Trunk rule. The router narrows a rule's wire to the default width inside a taper box round each pin's
  access point, three pitches wide and rounded out to its own routing grid (the router's source). This
  OpenROAD build offers no setting for the box, and the project's check allows 1.74 um past the pin.

Not run: the kit's extra DRC rule sets. The views were built but ``make views-check`` was not run on them.
