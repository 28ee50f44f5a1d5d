trunk-1: default-width stubs on clock trunks lie in the router's taper box
==========================================================================

route-7's ``make trunk-rule`` failed 100 of 454 trunk nets, each with Metal2 at 0.2 um beyond the check's
allowance of 1.74 um round the pin (three Metal1 pitches and one Metal2 pitch).

The detailed router (``FlexDRWorker::routeNet_prep`` and ``splitPathSeg`` in the OpenROAD source, read at a
recent revision) gives each pin of a net with a non-default rule a taper box. The box is the bounding box of all
the pin's candidate access points, grown by ``TAPERBOX_RADIUS`` (3) Metal1 pitches (1.26 um), with each edge
moved to a line of the maze grid, the far edge rounded up. A narrow piece that starts in the box may run one
more grid line past it. The box covers the pin's layer and the one above, Metal1 and Metal2. Both settings are
built into the router, and neither ``detailed_route`` nor any ``drt::`` command of this build sets them.

Every layer has tracks every 0.48 um in x and 0.42 um in y, so a narrow piece can reach 1.26 + 2 x 0.48 =
2.22 um in x and 2.10 um in y past the pin box along its centre line. route-7 holds 866 narrow Metal2 segments
on 328 trunk nets, none on Metal3 to Metal5. All 866 lie in the taper box of a pin of their net, with at least
0.16 um to spare. The 114 segments that the old allowance failed are vertical stubs of about 2.1 um at the
inputs of clock buffers (``sg13g2_buf_8`` 72, ``sg13g2_buf_16`` 28, ``sg13g2_buf_4`` 8, inverters 2), and four
beside ``sg13g2_buf_16`` outputs that serve a neighbouring buffer's input.

The check now grows each pin box by 2.32 um in x and 2.20 um in y, the reach above plus half the wire's width,
since it tests each segment's outline. On route-7's database:

.. code-block:: none

    taper allowance beyond the pin box: 2.320 um in x, 2.200 um in y
    Metal2 segments at default width beside a pin (router taper): 866, 1325.105 um
    trunk_rule: 454 trunk nets, 454 checked, 0 failed

The fault copy (``make trunk-rule-fault``, the rule of one trunk net cleared and its wires narrowed) still
fails: ``FAIL net44308: rule none, Metal3 segment 0.200 um wide``.

The stubs carry the gate current of one input. A ``sg13g2_buf_16`` A pin (18.4 fF at fast) draws
18.4 fF x 1.2 V x 137.5 MHz = 3.0 uA, 2.2% of the 140 uA that the bar (35% of 2 mA/um) allows a 0.2 um
Metal2 wire. The worst output-side stub, on ``clknet_0_track_memory_clk`` (328 fF), would carry 54 uA, 39% of
the bar.
