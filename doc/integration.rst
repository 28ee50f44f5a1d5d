Integration notes
=================

``cta`` is one flat hard block with its supply on TopMetal1 and its signals on Metal2 to Metal5. TopMetal2 above
it belongs to the chip. The chip connects the map bus, the APB and the track list on the west edge to the DSP
neighbour, the alerts on the north edge to the safety controller, and the core clock and reset on the north
edge over the street between the macro columns. The block is 2,817.60 x 1,421.28 um.

The figures in these notes come from run route-15, a sign-off run of commit 20eb3cb, and from the views built
on it (its record is in ``runs/``). Route-15 places an antenna diode beside every SRAM input and beside every
gate that an SRAM output drives. The latest release, 1.3 (run route-14), is signed off but breaks the kit's
antenna rule on two SRAM BIST address nets once the SRAMs' own layout is counted, and no release carries the
diodes yet.

Run route-16 adds a third ECO to route-15's layout. It buffers one SRAM input, resizes eight gates and routes
the 28 nets of the changed cells again, and leaves every other wire of route-15 as it was. Its sign-off meets
setup (+0.225 ns at slow), hold (+0.094 ns at fast) and every electrical limit, where route-15 missed setup by
0.012 ns in mode ``func`` at ``u_mbist.fail_mask_q[8]`` and the slew limit at ``u_bank4`` ``A_DIN[60]``. It fails
on one Metal2 short between two nets inside the block (``routing`` and ``lvs``), which stands in
``signoff/pending``, so neither run is signed off. The tables below are route-15's and were not rebuilt from
route-16's views, but ``make views-check`` passed on route-16's views with the same port slacks as the table of
port budgets below. Of the project's own checks, ``clock-util`` fails on route-15 on a utilization
of 53.28% against its bar of 53%, although every SRAM clock lead lies inside its window.

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/cta/views/``. Nothing there is committed.
Each Liberty model is written in an OpenROAD session with only its own corner loaded, since with several
corners loaded the fast model takes the slow clock-to-output and would hide hold misses at the chip level.

============================== ============ ================================================================
File                           Size         Contents
============================== ============ ================================================================
``cta.gds``                    116 MB       the layout with its filler cells, as sign-off reads it (403 cells)
``cta.lef``                    42 kB        abstract: outline, 212 signal pins, 5 VDD and 5 VSS taps on
                                            TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1
``cta.v``                      11 MB        final netlist without physical cells, 74,137 instances with the
                                            12 SRAMs
``cta_physical.v``             39 MB        final netlist with supply ports and the physical cells: 408,595
                                            ``sg13g2_fill_2``, 21,929 ``sg13g2_fill_1`` and 4,665
                                            ``sg13g2_antennanp``
``cta_slow.lib``, ``_typ``,    166 kB each  timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
``_fast``                                   fast (1.32 V, -40 C), mode ``func``
``cta_CORNER_clock_arrival``   140 B each   mean, earliest and latest clock arrival at the registers of
``.txt``                                    ``clk`` and ``pclk``
``cta_slow.spef``, ``_typ``,   91 MB each   extracted parasitics, capacitance times 1.12, 1 and 0.88
``_fast``
``cta_func_CORNER.sdc``,       98 to 102 kB the SDC of each mode as sign-off reads it at each corner, written
``cta_shift_CORNER.sdc``                    out resolved
============================== ============ ================================================================

The block contains no well taps, end caps or decap cells, so the physical cells are filler and antenna diodes
only. Every SRAM input and every gate that an SRAM output drives has an antenna diode beside it, and the final
netlist of route-15 holds 4,665 ``sg13g2_antennanp`` cells in all. The extraction rules of the kit's flow are
nominal. Sign-off takes max and min RC as their capacitance times 1.12 and 0.88, and the SPEF views do the same
through the capacitance unit in their header. Each SDC is read in a session of its own mode and corner. Its port
delays name the register whose clock arrival is nearest the mean at that corner, which is a different register
at each corner. They equal the constraints that sign-off printed for route-15, apart from the unit of the loads.

The LEF is OpenROAD's abstract (``write_abstract_lef -bloat_occupied_layers``), completed by
``scripts/views_lef.py``. The tool gives the supply taps correctly and writes nothing on TopMetal2, but it covers
each occupied layer with one rectangle that also covers the pins, which can leave OpenROAD's router without an
access point to them, and that rectangle stops 10 um short of the east edge. The script covers each of Metal1 to
Metal5 and TopMetal1 over the whole outline and leaves every pin open by one track pitch of its layer (3.28 um
around the taps). It fails on a supply pin that is not at its tap, a signal pin off its edge or layer, a west pin
out of the neighbour's order, and any pin shape on TopMetal2.

Pins
----

The west edge carries the DSP neighbour's fixed pin order, south to north, LSB first within each bus. The table
compares that order pin by pin with the LEF: "Neighbour" is the position in the neighbour's order, "Block" the
rank of the pin from the south on the block's west edge, and y the centre of the pin. It is printed by
``make views-pins`` (``scripts/views_pins.py``) from the LEF of route-15. Every pin is 1.0 x 0.2 um on Metal3 at
x = 0, and each group is spread over its own third of the edge.

========= ===== ============ ========== === ======= ======
Neighbour Block Pin          Group      Dir y (um)  Layer
========= ===== ============ ========== === ======= ======
1         1     pclk         APB        in  14.28   Metal3
2         2     presetn      APB        in  19.74   Metal3
3         3     psel         APB        in  25.20   Metal3
4         4     penable      APB        in  30.66   Metal3
5         5     pwrite       APB        in  36.54   Metal3
6         6     paddr[0]     APB        in  42.00   Metal3
7         7     paddr[1]     APB        in  47.46   Metal3
8         8     paddr[2]     APB        in  52.92   Metal3
9         9     paddr[3]     APB        in  58.80   Metal3
10        10    paddr[4]     APB        in  64.26   Metal3
11        11    paddr[5]     APB        in  69.72   Metal3
12        12    paddr[6]     APB        in  75.60   Metal3
13        13    paddr[7]     APB        in  81.06   Metal3
14        14    paddr[8]     APB        in  86.52   Metal3
15        15    paddr[9]     APB        in  91.98   Metal3
16        16    paddr[10]    APB        in  97.86   Metal3
17        17    paddr[11]    APB        in  103.32  Metal3
18        18    pwdata[0]    APB        in  108.78  Metal3
19        19    pwdata[1]    APB        in  114.24  Metal3
20        20    pwdata[2]    APB        in  120.12  Metal3
21        21    pwdata[3]    APB        in  125.58  Metal3
22        22    pwdata[4]    APB        in  131.04  Metal3
23        23    pwdata[5]    APB        in  136.50  Metal3
24        24    pwdata[6]    APB        in  142.38  Metal3
25        25    pwdata[7]    APB        in  147.84  Metal3
26        26    pwdata[8]    APB        in  153.30  Metal3
27        27    pwdata[9]    APB        in  159.18  Metal3
28        28    pwdata[10]   APB        in  164.64  Metal3
29        29    pwdata[11]   APB        in  170.10  Metal3
30        30    pwdata[12]   APB        in  175.56  Metal3
31        31    pwdata[13]   APB        in  181.44  Metal3
32        32    pwdata[14]   APB        in  186.90  Metal3
33        33    pwdata[15]   APB        in  192.36  Metal3
34        34    pwdata[16]   APB        in  197.82  Metal3
35        35    pwdata[17]   APB        in  203.70  Metal3
36        36    pwdata[18]   APB        in  209.16  Metal3
37        37    pwdata[19]   APB        in  214.62  Metal3
38        38    pwdata[20]   APB        in  220.08  Metal3
39        39    pwdata[21]   APB        in  225.96  Metal3
40        40    pwdata[22]   APB        in  231.42  Metal3
41        41    pwdata[23]   APB        in  236.88  Metal3
42        42    pwdata[24]   APB        in  242.34  Metal3
43        43    pwdata[25]   APB        in  248.22  Metal3
44        44    pwdata[26]   APB        in  253.68  Metal3
45        45    pwdata[27]   APB        in  259.14  Metal3
46        46    pwdata[28]   APB        in  265.02  Metal3
47        47    pwdata[29]   APB        in  270.48  Metal3
48        48    pwdata[30]   APB        in  275.94  Metal3
49        49    pwdata[31]   APB        in  281.40  Metal3
50        50    prdata[0]    APB        out 287.28  Metal3
51        51    prdata[1]    APB        out 292.74  Metal3
52        52    prdata[2]    APB        out 298.20  Metal3
53        53    prdata[3]    APB        out 303.66  Metal3
54        54    prdata[4]    APB        out 309.54  Metal3
55        55    prdata[5]    APB        out 315.00  Metal3
56        56    prdata[6]    APB        out 320.46  Metal3
57        57    prdata[7]    APB        out 325.92  Metal3
58        58    prdata[8]    APB        out 331.80  Metal3
59        59    prdata[9]    APB        out 337.26  Metal3
60        60    prdata[10]   APB        out 342.72  Metal3
61        61    prdata[11]   APB        out 348.60  Metal3
62        62    prdata[12]   APB        out 354.06  Metal3
63        63    prdata[13]   APB        out 359.52  Metal3
64        64    prdata[14]   APB        out 364.98  Metal3
65        65    prdata[15]   APB        out 370.86  Metal3
66        66    prdata[16]   APB        out 376.32  Metal3
67        67    prdata[17]   APB        out 381.78  Metal3
68        68    prdata[18]   APB        out 387.24  Metal3
69        69    prdata[19]   APB        out 393.12  Metal3
70        70    prdata[20]   APB        out 398.58  Metal3
71        71    prdata[21]   APB        out 404.04  Metal3
72        72    prdata[22]   APB        out 409.50  Metal3
73        73    prdata[23]   APB        out 415.38  Metal3
74        74    prdata[24]   APB        out 420.84  Metal3
75        75    prdata[25]   APB        out 426.30  Metal3
76        76    prdata[26]   APB        out 432.18  Metal3
77        77    prdata[27]   APB        out 437.64  Metal3
78        78    prdata[28]   APB        out 443.10  Metal3
79        79    prdata[29]   APB        out 448.56  Metal3
80        80    prdata[30]   APB        out 454.44  Metal3
81        81    prdata[31]   APB        out 459.90  Metal3
82        82    pready       APB        out 465.36  Metal3
83        83    pslverr      APB        out 470.82  Metal3
84        84    map_data[0]  map bus    in  480.90  Metal3
85        85    map_data[1]  map bus    in  494.76  Metal3
86        86    map_data[2]  map bus    in  508.62  Metal3
87        87    map_data[3]  map bus    in  522.48  Metal3
88        88    map_data[4]  map bus    in  536.34  Metal3
89        89    map_data[5]  map bus    in  550.20  Metal3
90        90    map_data[6]  map bus    in  564.48  Metal3
91        91    map_data[7]  map bus    in  578.34  Metal3
92        92    map_data[8]  map bus    in  592.20  Metal3
93        93    map_data[9]  map bus    in  606.06  Metal3
94        94    map_data[10] map bus    in  619.92  Metal3
95        95    map_data[11] map bus    in  634.20  Metal3
96        96    map_data[12] map bus    in  648.06  Metal3
97        97    map_data[13] map bus    in  661.92  Metal3
98        98    map_data[14] map bus    in  675.78  Metal3
99        99    map_data[15] map bus    in  689.64  Metal3
100       100   map_data[16] map bus    in  703.50  Metal3
101       101   map_data[17] map bus    in  717.78  Metal3
102       102   map_data[18] map bus    in  731.64  Metal3
103       103   map_data[19] map bus    in  745.50  Metal3
104       104   map_data[20] map bus    in  759.36  Metal3
105       105   map_data[21] map bus    in  773.22  Metal3
106       106   map_data[22] map bus    in  787.08  Metal3
107       107   map_data[23] map bus    in  801.36  Metal3
108       108   map_data[24] map bus    in  815.22  Metal3
109       109   map_data[25] map bus    in  829.08  Metal3
110       110   map_data[26] map bus    in  842.94  Metal3
111       111   map_data[27] map bus    in  856.80  Metal3
112       112   map_data[28] map bus    in  871.08  Metal3
113       113   map_data[29] map bus    in  884.94  Metal3
114       114   map_data[30] map bus    in  898.80  Metal3
115       115   map_data[31] map bus    in  912.66  Metal3
116       116   map_valid    map bus    in  926.52  Metal3
117       117   map_ready    map bus    out 940.38  Metal3
118       118   trk_data[0]  track list out 950.88  Metal3
119       119   trk_data[1]  track list out 958.02  Metal3
120       120   trk_data[2]  track list out 964.74  Metal3
121       121   trk_data[3]  track list out 971.88  Metal3
122       122   trk_data[4]  track list out 978.60  Metal3
123       123   trk_data[5]  track list out 985.32  Metal3
124       124   trk_data[6]  track list out 992.46  Metal3
125       125   trk_data[7]  track list out 999.18  Metal3
126       126   trk_data[8]  track list out 1006.32 Metal3
127       127   trk_data[9]  track list out 1013.04 Metal3
128       128   trk_data[10] track list out 1020.18 Metal3
129       129   trk_data[11] track list out 1026.90 Metal3
130       130   trk_data[12] track list out 1033.62 Metal3
131       131   trk_data[13] track list out 1040.76 Metal3
132       132   trk_data[14] track list out 1047.48 Metal3
133       133   trk_data[15] track list out 1054.62 Metal3
134       134   trk_data[16] track list out 1061.34 Metal3
135       135   trk_data[17] track list out 1068.48 Metal3
136       136   trk_data[18] track list out 1075.20 Metal3
137       137   trk_data[19] track list out 1081.92 Metal3
138       138   trk_data[20] track list out 1089.06 Metal3
139       139   trk_data[21] track list out 1095.78 Metal3
140       140   trk_data[22] track list out 1102.92 Metal3
141       141   trk_data[23] track list out 1109.64 Metal3
142       142   trk_data[24] track list out 1116.78 Metal3
143       143   trk_data[25] track list out 1123.50 Metal3
144       144   trk_data[26] track list out 1130.22 Metal3
145       145   trk_data[27] track list out 1137.36 Metal3
146       146   trk_data[28] track list out 1144.08 Metal3
147       147   trk_data[29] track list out 1151.22 Metal3
148       148   trk_data[30] track list out 1157.94 Metal3
149       149   trk_data[31] track list out 1165.08 Metal3
150       150   trk_data[32] track list out 1171.80 Metal3
151       151   trk_data[33] track list out 1178.52 Metal3
152       152   trk_data[34] track list out 1185.66 Metal3
153       153   trk_data[35] track list out 1192.38 Metal3
154       154   trk_data[36] track list out 1199.52 Metal3
155       155   trk_data[37] track list out 1206.24 Metal3
156       156   trk_data[38] track list out 1213.38 Metal3
157       157   trk_data[39] track list out 1220.10 Metal3
158       158   trk_data[40] track list out 1227.24 Metal3
159       159   trk_data[41] track list out 1233.96 Metal3
160       160   trk_data[42] track list out 1240.68 Metal3
161       161   trk_data[43] track list out 1247.82 Metal3
162       162   trk_data[44] track list out 1254.54 Metal3
163       163   trk_data[45] track list out 1261.68 Metal3
164       164   trk_data[46] track list out 1268.40 Metal3
165       165   trk_data[47] track list out 1275.54 Metal3
166       166   trk_data[48] track list out 1282.26 Metal3
167       167   trk_data[49] track list out 1288.98 Metal3
168       168   trk_data[50] track list out 1296.12 Metal3
169       169   trk_data[51] track list out 1302.84 Metal3
170       170   trk_data[52] track list out 1309.98 Metal3
171       171   trk_data[53] track list out 1316.70 Metal3
172       172   trk_data[54] track list out 1323.84 Metal3
173       173   trk_data[55] track list out 1330.56 Metal3
174       174   trk_data[56] track list out 1337.28 Metal3
175       175   trk_data[57] track list out 1344.42 Metal3
176       176   trk_data[58] track list out 1351.14 Metal3
177       177   trk_data[59] track list out 1358.28 Metal3
178       178   trk_data[60] track list out 1365.00 Metal3
179       179   trk_data[61] track list out 1372.14 Metal3
180       180   trk_data[62] track list out 1378.86 Metal3
181       181   trk_data[63] track list out 1385.58 Metal3
182       182   trk_valid    track list out 1392.72 Metal3
183       183   trk_last     track list out 1399.44 Metal3
184       184   trk_ready    track list in  1406.58 Metal3
========= ===== ============ ========== === ======= ======

The north edge carries the alerts and the test pins over the west region and the core clock and reset over the
street, every pin 0.2 x 1.0 um on Metal2 at the top edge, from west to east as below.

======== ============== === ======= ======
Position Pin            Dir x (um)  Layer
======== ============== === ======= ======
1        alert_warn     out 66.24   Metal2
2        alert_crit     out 98.88   Metal2
3        alert_track[0] out 131.52  Metal2
4        alert_track[1] out 164.16  Metal2
5        alert_track[2] out 196.80  Metal2
6        alert_track[3] out 229.44  Metal2
7        alert_track[4] out 262.08  Metal2
8        alert_track[5] out 294.72  Metal2
9        test_mode      in  327.36  Metal2
10       scan_en        in  360.00  Metal2
11       scan_in[0]     in  392.64  Metal2
12       scan_in[1]     in  425.28  Metal2
13       scan_in[2]     in  457.92  Metal2
14       scan_in[3]     in  490.56  Metal2
15       scan_in[4]     in  523.20  Metal2
16       scan_in[5]     in  555.84  Metal2
17       scan_in[6]     in  588.48  Metal2
18       scan_in[7]     in  621.12  Metal2
19       scan_out[0]    out 653.76  Metal2
20       scan_out[1]    out 686.40  Metal2
21       scan_out[2]    out 719.04  Metal2
22       scan_out[3]    out 751.68  Metal2
23       scan_out[4]    out 784.32  Metal2
24       scan_out[5]    out 816.96  Metal2
25       scan_out[6]    out 849.60  Metal2
26       scan_out[7]    out 882.24  Metal2
27       clk            in  1817.76 Metal2
28       rst_n          in  1827.84 Metal2
======== ============== === ======= ======

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so the outside register that launches
or captures a port is taken to be clocked at that moment. The chip's own paths must fit in the rest of the
period. Each minimum delay is 0 ns, which means the outside may change an input no earlier than that mean arrival.
The functional budgets are the specification's limits, the others are the project's choice in the sign-off
configuration.

=============================== ======= ================= ================= ====================================
Ports                           Clock   ``func``          ``shift``         Reason
=============================== ======= ================= ================= ====================================
``map_data``, ``map_valid``     clk     2.9 ns in         10 ns in          DSP neighbour, short wires
``map_ready``                   clk     2.9 ns out        10 ns out         returning handshake of the map bus
``trk_ready``                   clk     3.3 ns in         10 ns in          returning handshake of the list
``trk_data``, ``trk_valid``,    clk     3.3 ns out        10 ns out         DSP neighbour
``trk_last``
``psel``, ``penable``,          pclk    10 ns in          10 ns in          APB bridge across the DSP
``pwrite``, ``paddr``,
``pwdata``
``prdata``, ``pready``,         pclk    10 ns out         10 ns out         APB bridge across the DSP
``pslverr``
``alert_*``                     clk     3.6 ns out        10 ns out         distant safety controller
``scan_in[6:0]``,               clk     1.82 ns each way  10 ns each way    a quarter of the clock period
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]`` pclk    5 ns each way     10 ns each way    a quarter of the clock period
``rst_n``, ``presetn``          none    asynchronous      asynchronous      each reaches only a reset
                                                                            synchronizer, released within 7.27 ns
``test_mode``, ``scan_en``      none    held at 0         held at 1         static in each mode
=============================== ======= ================= ================= ====================================

Each input is timed with a ``sg13g2_buf_4`` driver and each output with a 15 fF load (30 fF on the alerts). In
``shift`` both clocks run at 40 ns.

The Liberty models time their arcs from the ``clk`` and ``pclk`` pins of ``cta``. The chip's clock tree must
therefore clock the DSP neighbour's and the safety controller's registers later than the ``cta`` pins by the
mean arrival below, or take the difference out of the budgets. The earliest and latest arrivals bound the
block's own skew. Each view's ``_clock_arrival.txt`` holds the same figures.

======= ========================= =========================
Corner  ``clk`` mean (range) ns   ``pclk`` mean (range) ns
======= ========================= =========================
slow    2.405 (2.212 to 2.911)    0.446 (0.386 to 0.547)
typical 1.574 (1.445 to 1.966)    0.298 (0.250 to 0.360)
fast    1.099 (1.019 to 1.412)    0.216 (0.175 to 0.258)
======= ========================= =========================

These are the 7,912 ``clk`` and 77 ``pclk`` registers of route-15. The SRAM clock pins are left out, since they
are clocked apart from the registers on purpose. In route-15 they run from 0.01 ns to 0.58 ns ahead of their
launching registers at the slow corner (``make clock-util``, with wire parasitics estimated from the
placement).

``make views-check`` times the ports of the route-15 views in a stand-in top against these budgets, with the clock
arrival above and the specification's 5% OCV. Every group meets its budget at every corner.

=================== ======================= ======================= =======================
Ports               slow setup / hold ns    typical setup / hold ns fast setup / hold ns
=================== ======================= ======================= =======================
map bus             1.128 / 0.778           2.310 / 0.456           2.947 / 0.280
track list          1.913 / 0.436           2.659 / 0.244           3.063 / 0.140
APB                 6.692 / 0.241           7.776 / 0.141           8.358 / 0.088
alerts              1.716 / 0.854           2.404 / 0.472           2.804 / 0.277
=================== ======================= ======================= =======================

Clocks and resets
-----------------

``clk`` runs at up to 137.5 MHz and ``pclk`` at up to 50 MHz, with no phase relation. In scan shift both run at
25 MHz. ``clk`` enters on the north edge over the street and ``pclk`` at the south end of the west edge. Each
reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. Both resets may
be asserted at any time, alone or together.

=========== =============================== ==============================================================
Reset       Minimum low time                Effect of this reset alone
=========== =============================== ==============================================================
``rst_n``   16 ``clk`` and 4 ``pclk``       Clears all core state: registers to their reset values, live
            cycles (116 ns at the nominal   tracks, alerts, counters, pipelines and the tracking sequence.
            clocks)                         ``map_ready`` and ``trk_valid`` are low from assertion until
                                            ingress and the streamer are out of reset. The APB side answers
                                            every transfer with PSLVERR until the core is out of reset and
                                            the handshake is idle. SRAM contents are kept.
``presetn`` 4 ``pclk`` and 4 ``clk``        Clears the APB side only. Core state and traffic are untouched.
            cycles (80 ns at the nominal    ``pready`` stays low while ``presetn`` is low. A request that the
            clocks)                         core has already taken completes in the core and its response is
                                            discarded. The next transfer after the reset waits until the
                                            acknowledge of that request has fallen.
=========== =============================== ==============================================================

After ``rst_n`` rises, ``map_ready`` stays low over the next two rising edges of ``clk`` and is high after the
fourth, and ingress discards cells until one with the first-cell flag. An APB transfer whose setup phase starts
at least 6 ``clk`` cycles and 2 ``pclk`` cycles after ``rst_n`` rises (84 ns at the nominal clocks) is served
normally, and one that starts earlier may still be answered with PSLVERR. After ``presetn`` rises, the first
transfer is answered normally once the core is out of reset. At the nominal clocks a transfer takes seven
``pclk`` cycles from its setup phase to ``pready``. While the previous acknowledge is still falling it takes up
to nine when its setup phase follows ``pready`` at once, and up to eight after one idle cycle. ``pclk`` may stop
between APB transfers, but not while ``rst_n`` is low. ``test_mode`` and ``scan_en`` must be held low in
functional use.

Map bus
-------

The block accepts a map only from a cell with the first-cell flag (bit 24). After a core reset, a BIST run or a
framing error it discards cells until such a cell arrives, so the DSP may simply carry on. ``map_ready`` can stay
low for a long time in three cases: a BIST run, a track-list receiver that stalls for more than about 22,000
cycles at the peak workload, and a tracker that has not finished the map before last when a new map starts
(which the peak workload does not reach). In the last two cases the flagged cell that starts the new map waits
in the two-cell ingress buffer with the cell after it, so ``map_ready`` falls at cell 2 and no cell is lost.

Track list receiver
-------------------

Each frame's list starts with a word whose bit 62 is set and ends with ``trk_last``. A core reset can withdraw
``trk_valid`` in the middle of a list. The receiver must therefore discard a list that did not end with
``trk_last`` and every word that arrives before the next word with bit 62 set. A frame without confirmed tracks
sends one word with bit 63 clear.

Alerts
------

``alert_warn``, ``alert_crit`` and ``alert_track`` are levels. They change only at the end of a tracking pass,
once a frame, and are cleared by a core reset and at BIST start. The safety controller can sample them at any
time.

Scan interface
--------------

The block is fully scanned with mux-D flops in eight chains, each from ``scan_in[k]`` to ``scan_out[k]``. The
chain lengths below are those of route-15 (``build/cta/scan_chains.txt``).

===== ======== ================ ================= ======
Chain Clock    Input            Output            Flops
===== ======== ================ ================= ======
0     ``clk``  ``scan_in[0]``   ``scan_out[0]``   1,130
1     ``clk``  ``scan_in[1]``   ``scan_out[1]``   1,131
2     ``clk``  ``scan_in[2]``   ``scan_out[2]``   1,130
3     ``clk``  ``scan_in[3]``   ``scan_out[3]``   1,130
4     ``clk``  ``scan_in[4]``   ``scan_out[4]``   1,130
5     ``clk``  ``scan_in[5]``   ``scan_out[5]``   1,131
6     ``clk``  ``scan_in[6]``   ``scan_out[6]``   1,130
7     ``pclk`` ``scan_in[7]``   ``scan_out[7]``   77
===== ======== ================ ================= ======

The tester works as follows.

- ``test_mode`` is high for the whole test. It bypasses both reset synchronizers, so the reset ports act on the
  flops directly, and it forces every clock gate open.
- ``scan_en`` high selects the scan path. Both clocks shift at 25 MHz, and a full load takes 1,131 cycles
  (45.2 us). Chain 7 shifts on ``pclk`` only and needs 77 cycles.
- Both resets are held inactive while shifting.
- Scan pins have a quarter of the 40 ns shift period (10 ns) each way against their own clock.

Sign-off times ``func`` and ``shift`` only. Capture with ``test_mode`` high is not a timed mode of its own, so
capture at the functional clock rates is not covered by route-15's timing. A shift simulation through every
chain (``make scan-shift``) passes on the final netlist of route-15.

Memory BIST
-----------

The twelve SRAMs are tested with March C- through their BIST ports, started and read over the APB. The run needs
no port other than the APB and ``clk``.

#. Write ``0x0000_0001`` to ``BIST_CTRL`` (0x048). The block drops ``map_ready`` at once, lets the pipeline
   drain, lets a complete list that is waiting be tracked and sent, then clears the live tracks and the alerts.
   A map whose last cell has been accepted is tracked and sent like any other, and a map that is still
   streaming is lost.
#. Poll ``BIST_STATUS`` (0x04C) until bit 1 (done) is set. Bit 0 is high while the run is pending or running,
   as is bit 1 of ``STATUS``. On an idle block the run ends 15,360 to 15,700 ``clk`` cycles after the request
   reaches the core (112 to 114 us at 137.5 MHz).
#. Read the result from ``BIST_STATUS``. Afterwards ingress hunts for a first-cell flag and map numbers restart
   at 0. Registers, the frame count and the counters are kept.

============================ =============== ===================================================================
Outcome                      ``BIST_STATUS`` Meaning
============================ =============== ===================================================================
pass                         ``0x0000_0006`` done and pass, fail mask clear
fail                         ``0x0mmm_0002`` done, pass clear, bits 27:16 hold one bit for each failing SRAM
pending or running           bit 0 set       a further start is ignored
============================ =============== ===================================================================

The SRAM numbers of the fail mask are 0 ``u_row0``, 1 ``u_row1``, 2 ``u_list0``, 3 ``u_list1``, 4 ``u_gate0``,
5 ``u_gate1`` and 6 to 11 ``u_bank0`` to ``u_bank5``. Writing bit 1 of ``BIST_CTRL`` with bit 0 injects a fault
into the SRAM numbered in bits 7:4, whose bit must then be set in the mask: ``0x13`` gives ``0x0002_0002`` and
``0x83`` gives ``0x0100_0002``. A new start clears done, pass and the mask. The BIST runs of the testbench,
clean and with injected faults, pass on the final netlist of route-15 in sign-off.

Power
-----

The block's supply pins are 14 um square TopMetal1 shapes, five for each rail, with VDD and VSS side by side: on
the north edge at 1/6, 1/2 and 5/6 of the width and on the south edge at 1/3 and 2/3. The chip connects each from
TopMetal2, which the block leaves free. The workload currents below are those of route-15's static IR solution
at the sign-off power of 72.60 mW (typical corner, mean over the workload run), printed by ``make views-taps``.

===== ============ ============ ============ ============ ============ ============
Edge  VDD x (um)   VDD workload VDD peak     VSS x (um)   VSS workload VSS peak
===== ============ ============ ============ ============ ============ ============
north 468.08       16.78 mA     27.86 mA     498.08       17.75 mA     29.47 mA
north 1,428.08     13.67 mA     22.70 mA     1,458.08     13.43 mA     22.30 mA
north 2,328.08     10.44 mA     17.33 mA     2,358.08     9.40 mA      15.60 mA
south 948.08       11.99 mA     19.91 mA     978.08       10.64 mA     17.67 mA
south 1,908.08     7.61 mA      12.63 mA     1,938.08     9.27 mA      15.40 mA
total              60.49 mA     100.44 mA                 60.49 mA     100.44 mA
===== ============ ============ ============ ============ ============ ============

The peak window draws more than this mean: 121.53 mW against 73.19 mW for the whole workload, a ratio of 1.6603,
by the project's own measurement of route-15 (``make peak-power``, see :doc:`grid`). The peak currents were not
solved for. They are the workload currents times that ratio. Every tap current is an estimate, because the SRAM
power rests on the kit's typical Liberty tables and the SRAMs are abstracts in the IR solution.

The drops of the two levels add. The block's own static drop, from its taps to its cells, is held to 1.6% of
the supply at peak power (2% at 1.25 times peak) on each rail, and that is its share of the chip's IR-drop
budget. The chip's grid must keep its own drop, from the bumps to the taps, within the chip's budget less this
share. Route-15 reads 0.460% on VDD and 0.488% on VSS at the workload power, 0.764% and 0.810% at peak, and
0.956% and 1.012% at 1.25 times peak (estimates, as above).

What the Liberty leaves out
---------------------------

- Power. The models have no power arcs and no leakage, so chip power analysis must take the block's power from
  its own figures (72.60 mW at typical on the workload and 121.53 mW in the peak window in route-15, both
  estimates).
- Paths inside the block. Only port arcs, setup and hold checks against ``clk`` and ``pclk`` and the clock tree
  insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) are modelled.
- OCV. OpenSTA sets the derates aside while it writes the model, so the arcs carry none, and the chip's derate
  also acts on the clock insertion inside the clock-to-output arcs.
- Slew. Checks are scalars and delays depend on load alone, so the chip's input slew does not change them. The
  models were written without a driving cell, because ``write_timing_model`` would count it into every arc.
- Test. The models are of mode ``func``, with ``test_mode`` and ``scan_en`` at 0, which leaves those two pins
  without any arc. Shift timing is in the ``shift`` SDC only.
- Resets. ``rst_n`` and ``presetn`` carry a setup check from the block's 7.27 ns release bound. Both go only to
  reset synchronizers, so the chip may time them as asynchronous inputs.

The SRAMs inside are timed by the kit's own Liberty models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -55 C), with power tables at each. Their fast corner is 15 C colder than the standard cells' fast
corner (-40 C), and the fast views mix the two as sign-off does.

Port slacks from the views are estimates. Against route-15's sign-off timing, which times the same SDC and
parasitics flat with 5% OCV, the views read inputs up to 0.45 ns better and outputs up to 0.32 ns worse in setup
at the slow corner. Hold at the fast corner agrees within 0.08 ns. The flat figures bind. The ports below are
those that ``make views-check`` names as the worst of each group. For an input, the flat figure is the worst
endpoint slack that sign-off reports with its path starting at that port.

======================== ========== ================ =================
Port and check           Corner     Flat route-15 ns Views ns
======================== ========== ================ =================
``map_valid`` setup      slow       0.788            1.128
``psel`` setup           slow       6.417            6.692
``trk_ready`` setup      slow       1.459            1.913
``alert_track[1]`` setup slow       2.040            1.716
``map_valid`` hold       fast       0.198            0.280
``pwdata[19]`` hold      fast       0.096            0.088
``trk_data[56]`` hold    fast       0.145            0.140
``alert_crit`` hold      fast       0.268            0.277
======================== ========== ================ =================

Building and checking the views
-------------------------------

``make views`` builds the final database if needed and then the views. On the route-15 database it took about
6 minutes on four threads (ten OpenROAD sessions, one for the LEF and the netlists, three for the models and six for
the SDCs). ``make views-check`` reads the views as the chip would and builds nothing, so a missing view fails it.
It takes a few seconds and prints what it read.

- For each corner, OpenROAD reads the kit's technology and cell LEF, ``cta.lef``, the cells' Liberty and
  ``cta_CORNER.lib``, and links ``tests/cases/views_top.v``, which brings every port of ``cta`` out to its own.
  It compares the LEF's and the Liberty's pins and directions, counts the arcs, and times each port against the
  budgets of ``signoff/cta.limits.toml`` with the clock arrival of that corner. A budgeted port without an arc
  fails, except the unread inputs that the sign-off configuration allows.
- klayout compares the GDS with the LEF: the top cell, the die area against the outline, and every pin shape
  with its label against the LEF's pins (``scripts/views_gds_check.py``).
- ``scripts/views_pins.py`` holds the LEF's west edge to the neighbour's order.

These are some of its lines for route-15, which passed at every corner::

    VIEWS slow LEF cta: 2817.60 x 1421.28 um, 212 signal pins (28 on Metal2, 184 on Metal3)
    VIEWS slow LEF VDD: 5 shapes on TopMetal1
    VIEWS slow LEF obstructions: Metal1 1, Metal2 57, Metal3 186, Metal4 1, Metal5 1, TopMetal1 21
    VIEWS slow Liberty cta_slow: 212 signal pins, 117 Reg Clk to Q, 74 setup, 72 hold arcs
    VIEWS slow clock arrival at the registers: clk 2.4046 ns, pclk 0.4458 ns
    VIEWS slow ports map_*: 27 timed (output clk 2.9 ns, input clk 2.9 ns), setup worst 1.128 ns at map_valid, hold worst 0.778 ns at map_valid, 7 unread inputs without an arc
    VIEWS PASS slow
    GDS cta: outline 2817.60 x 1421.28 um, 222 pin shapes (Metal2 28, Metal3 184, TopMetal1 10), 222 labels, 403 cells
    GDS LEF cta.lef: 222 pin shapes of 214 pins, 0 missing from the GDS
    GDS PASS
    PINS PASS 184 west pins in the neighbour's order, 28 north pins

``make views-check-fault`` runs the checks on three faulty copies, made by ``tests/cases/views_fault.py``, and
passes only when each is refused: a slow Liberty whose ``map_valid`` setup is 8 ns longer (``VIEWS FAIL slow
map_valid setup slack -6.872 ns against its budget`` on the route-15 views), a LEF with ``paddr[0]`` and
``paddr[1]`` swapped (the GDS check names both pins), and a folder without the fast Liberty and the GDS (``VIEWS
FAIL fast missing`` and ``GDS FAIL missing``). Its checks, run on copies of the route-15 views, refused all three.
``VIEWS_CHECKED=DIR`` points the checks at another folder of views.
