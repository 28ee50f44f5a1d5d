eco-4: the sizing ECO's full route, trials on route-8
=====================================================

The sizing ECO of commit 7470c84 removes every signal wire after sizing and routes the block again with the
trunk rule on, then joins each net's shapes to find nets in pieces (``runs/eco-3.rst``). It had not run in a
full flow. Trials F to H started from route-8's ``5_3_eco.odb`` and the extraction of it that route-8's sizing
ECO read, at 4 threads for the session and 8 for the router, and were judged by the final stage's extraction
and timer (sign-off's scaling of 1.12 and 0.88), not by sign-off.

=========================================== ============ ============ ============ ========================
Trial                                       ECO2's setup Final setup  Final hold   Note
=========================================== ============ ============ ============ ========================
route-8 (incremental route, rule off)       -0.188 ns    -0.169 ns    +0.079 ns    2 clock nets open
F: 7470c84, full route with the rule on     +0.154 ns    -0.033 ns    +0.077 ns    0 open, 1 trunk stub
G: F with the trim of delay cells           +0.154 ns    not routed   not routed   stopped after the repair
H: G with wire loads and setup-aware hold   +0.154 ns    +0.052 ns    +0.073 ns    0 open, trunk rule met
=========================================== ============ ============ ============ ========================

F: the full route took 25 minutes at 8 threads and ended with 0 markers after the first antenna round; the
piece check found 0 open nets. ``make trunk-rule`` failed one of 452 trunk nets,
``clknet_7_61__leaf_u_track.datapath_clk``, at a 3.14 um Metal2 piece of 0.2 um from the input of
``clkload125`` (``sg13g2_buf_8``) up to the output of ``clkbuf_7_61__f_u_track.datapath_clk``
(``sg13g2_buf_16``) 2.5 um above it. The router's ``splitPathSeg`` narrows a piece between two pins of a net
up to the edge of the first pin's taper box plus one grid line, and the rest when it starts within one grid
line of the second pin's box, so that piece is narrow by the router's own rule. The check held each narrow
piece to one pin's region; it now passes a piece that the regions of its net's pins cover together. On F the
net passes, with 836 narrow pieces beside pins (835 before). route-7 still passes (866 pieces) and route-8's
final database still fails 402 nets, at Metal3 and Metal4 pieces that no taper explains. The fault copy
(``make trunk-rule-fault``) still fails: ``FAIL net44308: rule none, Metal4 segment 0.200 um wide``. The test now
lives in scripts/trunk_taper.tcl, and tests/cases/trunk_taper.tcl, run by ``make trunk-rule-fault``, draws
F's stub between its two pins, which passes, and three stubs that must fail: the same stub with one pin, a
longer stub to a pin whose region leaves a gap of 0.135 um, and a stub outside the regions across its width.
All four came out as expected, and with the test made to pass every stub, three of the cases failed. On
route-9's final database the check with the test in its own file gives what the run gave (831 narrow pieces
beside pins, 0 of 452 nets failed).

F's worst path, -0.033 ns from ``u_track.u_filter.covariance_q[129]`` to ``partial_q[4][24]``, began with
``hold46200`` (``sg13g2_dlygate4sd3_1``, 1.11 ns at slow), which the ECO's own hold repair had put between the
register and ``place32283`` (``sg13g2_buf_2``), the buffer that drives both ``u_bank3`` ``A_DIN[9]`` and the
filter path. At fast that SRAM pin kept 0.472 ns of hold. Two fixes went into the stage:

- Hold repair keeps the setup margin (``repair_timing -hold -hold_margin 0.08 -setup_margin 0.15``).
- Before it, each delay cell on a path within 0.4 ns of failing steps down to the next shorter delay cell
  while every hold path through it keeps 0.08 ns. In G and H three cells stepped down (``hold45896`` and
  ``hold44505`` to ``dlygate4sd1_1``, ``hold45236`` to ``dlygate4sd2_1``).

The weak-driver buffers of F were judged on nets without wire: ``insert_buffer`` gives the net, under its
name, to the new buffer and drops the net's extracted parasitics (on F's final database a test insertion took
a 48.8 fF wire to 0). The stage now reads the net's wire capacitance first and sets it as the net's load after
the insertion (set_load on the net changed the slack of that test from -0.120 to -0.173 ns). In H the ECO's
reading was the same +0.154 ns, so the loads did not move its worst path. The sign-off reading of H has not
been made; run route-9 carries the stage of H.
