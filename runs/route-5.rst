route-5: port buffers, buf_8 clock leaves, Metal3 freed at global route (release 1.0)
=====================================================================================

This run is release 1.0. It is a clean checkout of commit 7018950 built with ``make signoff RECORD=--record``
from an empty build folder (``runs/release-1.0``). The RTL and synthesis are those of route-2 to route-4. Four
changes against route-4 came from route-4's sign-off and own checks:

- Every switching port gets a ``sg13g2_buf_2`` at placement (``buffer_ports``), since sign-off named 83 ports
  that met logic directly.
- Clock leaf clusters are driven by ``sg13g2_buf_8`` (``-sink_clustering_buffer``). Every Metal1 rail segment
  over the EM bar in route-4 lay beside two ``sg13g2_buf_16`` leaf drivers on one rail.
- Global routing keeps 0.35 of Metal3 for the detailed router, not 0.5. Metal3 was the one full layer (51% of its
  derated tracks, Metal4 13%), and the detours round the macro rows came from channel K.
- Buffers that the ECO adds are ``sg13g2_buf_4`` or larger, since it judges a new net on a wire load model, and
  a ``sg13g2_buf_1`` so chosen gave 2.49 ns of slew at two SRAM BIST address pins.

Flow
----

=================== ============ ============ =========== ===========================================
Stage               Setup WNS    Setup TNS    Hold WNS    Note
=================== ============ ============ =========== ===========================================
placement           -0.065 ns    -0.48 ns     not read    ideal clocks, 175 port buffers
scan                -0.684 ns    -7.48 ns     not read
clock tree          -0.413 ns    -0.71 ns     +0.049 ns   817 hold cells, 83 at SRAM inputs
global route        -0.471 ns    -3.79 ns     -0.029 ns   no overflow after 14 extra iterations (45)
routed, extracted   +0.033 ns    0            -0.153 ns   before the ECO, nominal capacitance
final, extracted    -0.136 ns    -0.14 ns     +0.057 ns   flow's own timer, nominal capacitance
=================== ============ ============ =========== ===========================================

Global routing needed 14 extra congestion iterations (route-4 45) and its wire length fell from 6.68 to 6.40 m.
Detailed routing took 40 minutes to no marker, with one antenna net left, which the ECO's rounds cleared. The
ECO added 102 cells, all for hold.

Sign-off
--------

.. code-block:: none

    OPEN  electrical   10 of 19 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_gate1.u_macro/A_DIN[43] 0.9277 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_bank4.dout_q[34]$_DFF_P_/Q 354.1 fF (at most 300)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[3], scan_in[5], scan_in[6], scan_in[7]
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.60533 ns (at least 0), u_mbist.compare_data_q$_DFF_PN0_/Q to
            u_mbist.fail_mask_q[2]$_DFF_PN0_/D; 1 of 17597 endpoints miss, by 0.6053 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 240.85 ps (at most 150), u_bank4.dout_q[23]$_DFF_P_/CLK; 2 of 7989 pins over
    SIGNOFF OPEN cta (not signed off): 26 passed; open: slack, clocks, electrical

Every other check passed, among them gate-level BIST (24 runs), equivalence, LVS, DRC (main rules), routing,
antennas, static drop and power. The run's worst paths are in ``runs/route-5-paths.txt`` and its grid figures
in ``runs/route-5-grid.txt``.

================================ =================== ===================
Figure                           route-4             route-5
================================ =================== ===================
Setup WNS, slow                  -1.151 ns (37)      -0.605 ns (1)
Setup TNS, slow                  -26.97 ns           -0.61 ns
Hold WNS                         +0.072 ns           +0.057 ns
Slew at slow                     2.49 ns (16 pins)   0.93 ns (5 pins)
Capacitance at slow              775 fF (13 pins)    354 fF (4 pins)
Ports without a buffer           83                  4 (``scan_in``)
Clock slew at typical            324 ps (4 pins)     241 ps (2 pins)
Power at typical (workload)      80.52 mW            72.27 mW
Peak-window power (own)          134.87 mW           120.99 mW
Worst EM ratio at peak, Metal1   1.398 (VSS)         1.092 (VDD)
Metal1 segments over the EM bar  29 VDD, 36 VSS      9 VDD
Trunk nets off the rule          157 of 441          117 of 442
Utilization after routing        54.11%              53.44%
================================ =================== ===================

Causes of what remains
----------------------

- Setup. The one path runs inside the MBIST from ``compare_data_q`` through a ``nand4_1`` and a ``nand3_1`` that
  drive 99 and 100 fF. The flow read it at +0.033 ns before the ECO, because it read the extraction at nominal
  capacitance while sign-off takes 1.12 times it at the slow corner and 0.88 times it at the fast corner. The flow
  reads the same scaling from commit 5191e3c on. Read that way, route-5's final database gives -0.668 ns at slow
  and +0.021 ns of hold at fast, against sign-off's -0.605 and +0.057 ns.
- Slew at five SRAM input pins (four data inputs and ``u_bank5`` ``A_ADDR[4]``) and capacitance at a bank output
  register. These nets were not examined further in this run.
- Ports. The four ``scan_in`` ports are joined to their first flops by the scan stitching, which runs after
  ``buffer_ports``.
- Clock slew. Two bank output registers on the track memory gate's tree, whose registers arrive from 2.82 to
  3.87 ns at slow.
- EM. The nine segments lie beside pairs of ``sg13g2_buf_16`` trunk and delay buffers on one rail, such as
  ``clkbuf_4_12_0`` and ``clkbuf_4_13_0`` of the CFAR window gate's tree.
- Trunk rule. The router draws default-width Metal2 stubs of up to 2.7 um from a trunk buffer's pin to its first
  via up, longer than the 1.74 um taper reach that ``make trunk-rule`` allows.
- Utilization. Repair at placement adds 9,274 ``sg13g2_buf_1``, most of them for the kit's fanout limit of 8.

Not run: the kit's extra DRC rule sets.
