Niigata-CTA specification
=========================

Niigata-CTA is the crossing-traffic detector and tracker of a rear corner radar. It takes range-Doppler maps
from the DSP, finds moving targets in them, converts them to vehicle coordinates and tracks up to 64 of them
with a constant-velocity Kalman filter. It reports the confirmed tracks once a frame on a 64-bit stream and
raises warning and critical alerts for tracks that will cross the vehicle's path soon.

The block is one flat module, ``cta``, in IHP SG13G2. The core runs at 137.5 MHz (7.27 ns) on ``clk`` and the
APB interface at 50 MHz on ``pclk``, asynchronous to ``clk``. It holds 12 SRAM macros. Every number in this
document is binding for the RTL, the reference model (``model/``) and the testbench, unless it is marked as a
planning figure. The ports and registers are listed in :doc:`interface`, and the chip-level rules in
:doc:`integration`.

Data flow
---------

A map has 128 Doppler rows of 256 range cells and arrives row by row, one cell a cycle while ``map_valid`` and
``map_ready`` are both high. Each map goes through four steps.

#. Ingress checks the framing and counts the cells.
#. The range CA-CFAR marks each cell that stands out from its neighbours in range.
#. The Doppler test keeps a CFAR cell only if it is a local maximum against the rows before and after it.
   The ego unit converts each such peak to vehicle x and y, flags it as a mover or not, and writes it to the
   detection list of that map.
#. Once the map's list is complete, the tracker predicts every live track, associates each track with at most
   one detection, updates it, starts new tracks from unclaimed movers, decides alerts and sends the track list.

Tracking of map N runs while map N+1 streams in. Map N writes list N mod 2, so the list that tracking reads is
never the one that ingress writes.

Number formats
--------------

All signed values are two's complement. ``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed number.
``v >>> s`` is an arithmetic right shift, which rounds toward minus infinity. ``tdiv(n, d)`` divides with the
quotient truncated toward zero (``d`` is always positive). Intermediate results are exact (no wrap) unless a
``sat`` or a field width says otherwise.

=================== ====================================== ===============================
Quantity            Format                                  Unit of one LSB
=================== ====================================== ===============================
cell power          16-bit unsigned                         linear power, arbitrary
azimuth             8-bit signed                            1/512 turn (0.703 degree)
angle               9-bit unsigned, modulo 512              1/512 turn
range bin           8-bit unsigned                          0.25 m
detection x, y      16-bit signed                           1/16 m
radial velocity     signed                                  1/16 m/s
track x, y          24-bit signed (Q.8)                     1/256 m
track vx, vy        24-bit signed (Q.8)                     1/256 m per frame
covariance          24-bit signed (Q.8)                     1/256 of m², m²/frame, m²/frame²
gate terms a, b, c  24-bit signed (Q.16)                    1/65536 per m²
gain K              24-bit signed (Q.16)                    1/65536
distance d2         24-bit unsigned (Q.8)                   1/256
=================== ====================================== ===============================

Ingress and framing
-------------------

A cell word holds power in bits 15:0, azimuth in bits 23:16 and flags in bits 31:24. Flag bit 24 marks the first
cell of a map. Flag bits 25 to 31 are carried by the DSP for its own use and are ignored.

Ingress counts cells from 0 to 32,767. Cell ``i`` of a map is row ``d = i / 256`` and range bin ``r = i mod 256``.
Ingress is in one of two states.

- Hunting. Every accepted cell is discarded until a cell with the first-cell flag arrives. That cell is cell 0 of
  a new map. Ingress hunts after a core reset, after a BIST run, and after a framing error.
- In map. Cells are counted. After cell 32,767 the map is complete and the next cell must carry the first-cell
  flag.

Framing errors are counted in the ``FRAMING`` register, one for each missing or early flag (cells discarded
while hunting count nothing), and handled as follows.

- A cell that should be cell 0 but lacks the flag is discarded, and ingress hunts.
- A flagged cell in the middle of a map starts a replacement map at once. The replacement keeps the map number
  and the list of the map that it replaces. The partial map is never tracked, its list count is cleared and
  detections of the partial map that are still in the pipeline are discarded.

A new map (not a replacement) takes the next map number. Map numbers start at 0 after a core reset and after a
BIST run, and map N writes list N mod 2. A flagged cell that starts a new map waits in the two-cell ingress
buffer, with the cell after it, until tracking of the map that last used that list has finished, so
``map_ready`` falls at cell 2. Unflagged cells are still taken and discarded while ingress hunts, and ``STATUS``
bit 2 stays set until cell 0 leaves the buffer. A map's list is complete when the last
detection of its cell 32,767 has been written.

CFAR
----

For the cell under test (CUT) at row ``d`` and range ``r``, the noise sum is::

    noise = sum of power(d, k) for k in r-20 .. r-5 and k in r+5 .. r+20, with 0 <= k <= 255

Cells outside the row count as zero, so the 20 cells at each end of a row have fewer training cells and a lower
threshold. Guard cells (``r-4 .. r+4`` apart from the CUT) are not summed. The CUT is a CFAR hit when::

    power(d, r) > (noise * cfar_scale) >> 8

``cfar_scale`` is 8 bits (register ``CFAR_SCALE``, reset value 48, which sets the threshold at six times the mean
of 32 training cells). ``noise`` needs 21 bits and the product 29 bits.

The implementation keeps a window of 41 cells tagged with the parity of their row and with a valid bit. Each
side of the window has two running sums, one for each row parity, each updated by one add and one subtract a
cycle. The sums of the CUT's parity are used, which removes the neighbouring row. A replacement map clears the
valid bits and the sums. The window advances with each accepted cell, so the last 20 cells of a map are tested
only when the next map's cells push them through. Row 127 is never a Doppler centre, so nothing waits for them.

Doppler test
------------

The two-port row SRAMs hold the two rows before the current one. Row ``d`` is written to ``u_row{d mod 2}`` at
address ``r`` once its CFAR result is known, as a word with power in bits 15:0, azimuth in bits 23:16, the CFAR
hit in bit 24 and zeros above. When the raw cell ``(d, r)`` is accepted, address ``r`` of both row SRAMs is read,
which gives cells ``(d-1, r)`` and ``(d-2, r)``. For ``d >= 2`` the centre cell ``(d-1, r)`` is a peak when::

    cfar_hit(d-1, r)  and  power(d-1, r) > power(d-2, r)  and  power(d-1, r) >= power(d, r)

The asymmetric comparison turns a plateau of two equal rows into one peak, on the earlier row. Rows 0 and 127 are
never centres. The CFAR result of ``(d-1, r)`` is written about 22 accepted cells after the cell itself, well
before the next row reads it. Port A reads and port B writes. The write address trails the read address by at
least 20 cells and at most 255, so the two ports of one macro never address the same word in one cycle.

Peaks leave in the order in which their raw cells ``(d, r)`` arrive, that is by centre row and then by range.

Ego-motion compensation and the detection list
----------------------------------------------

The settings used here (``CFAR_SCALE``, ``EGO_SPEED``, ``MOUNT_ANGLE``, ``MOUNT_X``, ``MOUNT_Y``,
``MOVER_THRESH``) are copied from the registers when cell 0 of a map is accepted, into one of two copies chosen
by map number parity. Every cell carries its map parity, so the whole map, and the tail of its pipeline, uses
one set of values. A register write takes effect at the next copy.

For a peak at centre row ``c = d-1`` and bin ``r``:

.. code-block:: none

    theta  = (mount_angle + sign_extend(azimuth)) mod 512
    sin(t) : q = t >> 7, m = t & 127
             q = 0: T[m]    q = 1: T[128-m]    q = 2: -T[m]    q = 3: -T[128-m]
    cos(t) = sin((t + 128) mod 512)
    T[k]   = floor(4096 * sin(pi * k / 256) + 0.5),  k = 0 .. 128  (T[128] = 4096)

    range    = 4 * r                                         (1/16 m)
    x        = sat16(mount_x + ((range * cos(theta)) >>> 12))
    y        = sat16(mount_y + ((range * sin(theta)) >>> 12))
    v_radial = 4 * (c - 64)                                   (1/16 m/s, positive away from the sensor)
    residual = sat12(v_radial + ((ego_speed * cos(theta)) >>> 12))
    mover    = |residual| > mover_thresh

``ego_speed`` is the vehicle's forward speed (signed 16 bits, 1/16 m/s), ``mount_angle`` the sensor boresight in
the vehicle frame (x forward, y to the left, angle counter-clockwise from x), and ``mount_x``, ``mount_y`` the
sensor position. A stationary object has a residual of zero apart from rounding.

Each peak is written to the map's list at the next free address, as the 64-bit word below. A list holds at
most 256 detections. Later peaks of the same map are dropped and counted in ``DROPPED``.

======= ============================================
Bits    Field
======= ============================================
15:0    x (signed, 1/16 m)
31:16   y (signed, 1/16 m)
43:32   residual (signed, 1/16 m/s)
44      mover
52:45   range bin r
63:53   power(c, r) >> 5
======= ============================================

Track store
-----------

Each of the 64 track slots has a 384-bit word spread over ``u_bank0`` to ``u_bank5`` (bank ``i`` holds bits
``64i+63 .. 64i``) at the slot's address, and a 128-bit gate-table entry over ``u_gate0`` (bits 63:0) and
``u_gate1`` (bits 127:64).

============ =========================================================================
Bank bits    Field
============ =========================================================================
23:0         x
47:24        y
71:48        vx
95:72        vy
335:96       covariance, ten 24-bit terms at bit 96 + 24n in the order
             p00 p01 p02 p03 p11 p12 p13 p22 p23 p33 (state order x, y, vx, vy)
339:336      hits (saturates at 15)
343:340      misses (saturates at 15)
359:344      age in frames (saturates at 65,535)
383:360      zero
============ =========================================================================

============ =========================================================================
Gate bits    Field
============ =========================================================================
23:0         predicted x
47:24        predicted y
71:48        a
95:72        b
119:96       c
120          valid
127:121      zero
============ =========================================================================

Two 64-bit vectors in flip-flops say which slots are live and which are confirmed. Both are cleared by the core
reset and at BIST start. Bank words and gate entries of slots that are not live are never read for any purpose,
because SRAM contents survive a reset and are random at power-up.

Tracking
--------

Tracking of map N starts when its list is complete, tracking of map N-1 has finished, and the last word of the
track list of map N-1 has been accepted. The tracking settings (``GATE_THRESH``, ``TRACK_RULES``, ``Q_POS``,
``Q_VEL``, ``R_MEAS``, ``P0_POS``, ``P0_VEL``, ``ALERT_TIMES``) are copied from the registers at that moment.
Tracking then runs these phases in order.

#. Predict every live track, in slot order.
#. For each live track in slot order, search the list and update the track.
#. Start new tracks from unclaimed movers.
#. Publish the alerts and start the track list.

Predict
~~~~~~~

With ``dt`` of one frame, and all sums formed exactly before one saturation:

.. code-block:: none

    x'   = sat24(x + vx)            y'   = sat24(y + vy)         vx, vy unchanged
    p00' = sat24(p00 + 2*p02 + p22 + q_pos)
    p01' = sat24(p01 + p03 + p12 + p23)
    p02' = sat24(p02 + p22)         p03' = sat24(p03 + p23)
    p11' = sat24(p11 + 2*p13 + p33 + q_pos)
    p12' = sat24(p12 + p23)         p13' = sat24(p13 + p33)
    p22' = sat24(p22 + q_vel)       p23' = p23                   p33' = sat24(p33 + q_vel)

    s00 = sat24(p00' + r_meas)      s01 = p01'                   s11 = sat24(p11' + r_meas)
    det = s00*s11 - s01*s01         (if det < 1 then det = 1)
    a   = sat24(tdiv( s11 * 2^24, det))
    b   = sat24(tdiv(-s01 * 2^24, det))
    c   = sat24(tdiv( s00 * 2^24, det))

The predicted state, covariance and unchanged status are written back to the bank word, and ``x'``, ``y'``,
``a``, ``b``, ``c`` with the valid bit to the gate entry. ``[a b; b c]`` is the inverse of the innovation
covariance S in Q.16.

Search
~~~~~~

The search of track ``k`` tests the detections of the list in index order, one test a cycle. For detection ``j``
with list fields ``x``, ``y`` and ``mover``:

.. code-block:: none

    zx  = x << 4                    zy = y << 4                   (Q.8)
    dx  = sat16(zx - x'_k)          dy = sat16(zy - y'_k)
    sxx = (dx*dx) >> 8              sxy = (dx*dy) >>> 8           syy = (dy*dy) >> 8
    d2  = (a*sxx + 2*b*sxy + c*syy) >>> 16, clamped to 0 .. 2^24-1

Detection ``j`` is a candidate when it is a mover, it is not claimed, and ``d2 < best``, where ``best`` starts at
``gate_thresh`` for each track. A candidate becomes the running best, so the lowest ``d2`` wins and a tie goes to
the lower index. At the end of the search the best detection, if any, is claimed for track ``k`` and the track
is updated with it. Otherwise the track is updated without a measurement.

Each test must see the running best and the claim mask as the previous test left them. The claim bit of a
detection is fetched four cycles before its compare-select (claim fetch distance f = 4). A test therefore also
compares its detection index with every claim made since its bit was fetched, so the search of track ``k+1`` can
start while the claim of track ``k`` is still in flight, for any list length. The claim mask holds one bit for
each of the 256 list entries and is cleared when tracking of a map starts.

Update
~~~~~~

With a claimed detection (``zx``, ``zy`` as in the search) and the predicted values, in this order:

.. code-block:: none

    ex = sat24(zx - x')             ey = sat24(zy - y')
    for i in x, y, vx, vy with (pi0, pi1) = (p00, p01), (p01, p11), (p02, p12), (p03, p13):
        Ki0 = sat24((pi0*a + pi1*b) >>> 8)
        Ki1 = sat24((pi0*b + pi1*c) >>> 8)
    state_i = sat24(state_i + ((Ki0*ex + Ki1*ey) >>> 16))
    for each stored term pij (i <= j):
        pij = sat24(pij - ((Ki0*p0j + Ki1*p1j) >>> 16))

All ``p`` on the right-hand side are the predicted values, with ``p10 = p01``, ``p20 = p02`` and so on. Without a
measurement the predicted state and covariance stay as they are. Every live track then gets its status:

- with a measurement, ``hits = min(hits + 1, 15)`` and ``misses = 0``;
- without one, ``misses = min(misses + 1, 15)``;
- ``age = min(age + 1, 65535)``.

The track is deleted (live and confirmed cleared) when ``misses >= max(delete_misses, 1)``. Otherwise it becomes
confirmed when ``hits >= confirm_hits``. A confirmed track that is not deleted is then tested for alerts with
its updated ``y`` and ``vy``:

.. code-block:: none

    approaching = (y > 0 and vy < 0) or (y < 0 and vy > 0)
    warn        = approaching and |y| <= warn_frames * |vy|
    crit        = approaching and |y| <= crit_frames * |vy|

Births
~~~~~~

After the last update, the list is scanned in index order. Each detection that is a mover and not claimed
starts a track in the lowest slot that is not live, until the list ends or no slot is free. Slots freed by
deletions of this frame can be reused. A new track has ``x = zx``, ``y = zy``, ``vx = vy = 0``, covariance
``diag(p0_pos, p0_pos, p0_vel, p0_vel)`` with all other terms zero, ``hits = 1``, ``misses = 0`` and ``age = 0``.
It is live, and confirmed if ``confirm_hits <= 1``. A new track raises no alert in its first frame.

Alerts
~~~~~~

At the end of each tracking pass the alert ports take new values and hold them until the end of the next pass.
``alert_crit`` is set when any track met the critical rule and ``alert_warn`` when any met the warning rule, so a
critical track normally sets both. ``alert_track`` names the lowest slot that met the critical rule, or if none
did, the lowest slot that met the warning rule, or 0. The core reset and BIST start clear all three.

Track list
~~~~~~~~~~

After the alerts, the confirmed tracks are sent on ``trk_data`` in slot order, one word each. A frame with no
confirmed track sends one null word, with bit 62 set and every other bit clear. ``trk_last`` is high with the last
word of the list.

======= =====================================================
Bits    Field
======= =====================================================
15:0    x >>> 4, saturated to 16 bits (1/16 m)
31:16   y >>> 4, saturated to 16 bits
43:32   vx >>> 4, saturated to 12 bits (1/16 m per frame)
55:44   vy >>> 4, saturated to 12 bits
61:56   slot number
62      first word of the list
63      valid track (0 only in the null word)
======= =====================================================

Tracking of a map has finished when its alerts are published, which is also the cycle in which the first word
of its track list is offered. The detection list is free for the next map from then on. The next map's predict
waits until the last word of the track list has been accepted, because the streamer reads the bank words that
predict rewrites.

Frame timing
------------

The table gives the figures of the RTL at the peak workload (64 live tracks, 256 detections, ``MULTS`` = 1). The
testbench measures ``track_cycles`` as the span from the cycle in which the last cell of a map is accepted to the
cycle in which the first word of that map's track list is offered, and holds it to 32,768.

================================ ===========================================
Phase                            Cycles
================================ ===========================================
predict                          64 x about 77 (three interleaved divisions)
search                           64 x (256 + 2)
update                           hidden behind the next search
births and alerts                up to about 300
tracking total                   21,717 in the workload run, against 32,768
================================ ===========================================

The track list is offered at about one word every six cycles, so a full list of 64 words takes about 400 cycles.

Memory BIST
-----------

Writing 1 to ``BIST_CTRL`` bit 0 requests a BIST run. The block drops ``map_ready`` at once, lets the pipeline
drain, lets a complete list that is waiting be tracked, and waits until the last word of the track list has been
accepted. Cells accepted before ``map_ready`` falls still enter the pipeline, so a map whose last cell was
accepted is complete and its list is tracked and sent. A new map whose cell 0 has not yet left ingress can no
longer complete and is dropped. The block then clears the live and confirmed vectors and the alerts, and runs March C- over the twelve SRAMs
one after the other, in the order of the ``BIST_STATUS`` fail mask, through their BIST ports::

    up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with all-zero and all-one words. A two-port row SRAM is tested through its port A. ``MEN`` and ``BIST_MEN`` of a
macro are held low in the cycle before and the cycle after every change of its ``BIST_EN``. The run makes ten
accesses a word, 15,360 in all, one a cycle, so on an idle block ``BIST_STATUS`` shows done between 15,360 and
15,700 ``clk`` cycles after the request reaches the core. When it ends, ``BIST_STATUS`` shows done and the fail mask, ingress hunts for a first-cell flag
and map numbers restart at 0. While ``BIST_CTRL`` bit 1 is set, the run writes bit 0 of every word of the SRAM
numbered in ``BIST_CTRL`` bits 7:4 inverted, so that the run must report that SRAM as failing. A request while a
run is pending or running is ignored. A new request clears done, pass and the fail mask. A BIST run leaves the
registers, the frame count and the counters as they are.

Clocks and resets
-----------------

``clk`` drives every unit and every SRAM. ``pclk`` drives only the APB side of ``cta_apb`` and the ``pclk`` side of
its synchronizers. The core reaches the APB registers over a four-phase request and acknowledge, each a level
through a two-flop synchronizer. The request payload (address, write flag, write data) and the response payload
(read data, error flag) are held in registers without reset, loaded only before their flag rises, so neither
reset can change a payload while the other domain samples it.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.

=========== ============================== ===============================================================
Reset       Minimum low time               Effect of this reset alone
=========== ============================== ===============================================================
``rst_n``   16 ``clk`` cycles and 4        Clears all core state: registers to reset values, live vectors,
            ``pclk`` cycles (116 ns at     alerts, counters, pipelines and the tracking sequence.
            the nominal clocks)            ``map_ready`` and ``trk_valid`` are low from assertion until
                                           ingress and the streamer are out of reset. The APB side answers
                                           every transfer with PSLVERR until the core is out of reset and
                                           the handshake is idle. SRAM contents are kept.
``presetn`` 4 ``pclk`` cycles and 4        Clears the APB side only. Core state and traffic are untouched.
            ``clk`` cycles (80 ns at the   ``pready`` stays low while ``presetn`` is low. A request that the
            nominal clocks)                core has already taken completes in the core and its response is
                                           discarded. The next transfer after the reset waits until the
                                           acknowledge of that request has fallen.
=========== ============================== ===============================================================

The core reset's minimum covers the two-flop synchronizer that carries the core's ready state to the APB side,
so every core reset is seen there. After ``rst_n`` rises, ``map_ready`` stays low over the next two rising edges
of ``clk`` (the synchronizer's two stages) and is high after the fourth, and
ingress hunts for a first-cell flag. An APB transfer whose setup phase starts at least 6 ``clk`` cycles and 2
``pclk`` cycles after ``rst_n`` rises (84 ns at the nominal clocks) is served normally. One that starts earlier
may still be answered with PSLVERR. After ``presetn``
rises, the first APB transfer is answered normally once
the core is out of reset. At the nominal clocks a transfer takes seven ``pclk`` cycles from its setup phase to
``pready``. While the previous acknowledge is still falling it takes up to nine when its setup phase follows
``pready`` at once, and up to eight after one idle cycle. ``pclk`` may stop between APB transfers, but not while
``rst_n`` is low.

The core reset leaves its synchronizer (``u_core_reset_sync``) on one net, which reaches the reset pins of
about 1,500 flops. The flow builds that net as a buffer tree by location at placement: groups of at most 8 pins
within 120 um, each driven by a ``sg13g2_buf_4`` at its centre, under levels of ``sg13g2_buf_16`` whose groups
span at most 480 um and 1,920 um. Every flop therefore sees the release of one synchronizer stage in the same
clock cycle, provided that the tree's delay fits the recovery check of each reset pin, which sign-off times at
every corner. We chose one synchronizer and a tree over a synchronizer stage copied per region, because copies
of the last stage would each need their own scan and equivalence handling and would still need a tree below
them. The APB reset is built the same way for its 77 flops.

Test mode
---------

``test_mode`` high bypasses both reset synchronizers (the raw port resets drive the flops) and forces every
clock gate open. ``scan_en`` selects the scan path of the mux-D flops. Both are held low in functional use.

The flops are stitched by placement into eight scan chains, each from its ``scan_in`` port to the
``scan_out`` port of the same index. Chain 7 holds the ``pclk`` flops and no others. The ``clk`` flops are shared
over chains 0 to 6, whose lengths must differ by at most one flop. There is no other limit on a chain's length.
The 7,912 ``clk`` flops of route-14 give chains of 1,130 or 1,131 flops, which shift in about 45 us at 25 MHz.

Clock gating
------------

Units are clocked through ``cta_clock_gate`` (``sg13g2_slgcp_1``) with the test enable tied to ``test_mode``. The
reset synchronizers, both sides of the APB handshake, ``cta_regs`` and the tracking sequencer run on the ungated
clock. Each enable is formed in ungated logic from the request that needs the unit: the map front end
(ingress, CFAR, Doppler and ego) runs while ``map_valid`` is high or its pipeline holds a cell, the tracker while
tracking or the track list is in progress, and the BIST controller while a run is pending or running. A BIST run
opens every macro clock.

Floorplan
---------

The core is a rectangle twice as wide as tall, with the short west edge towards the DSP. It is sized for 53%
utilization of standard cells and macros together. The cell area is the synthesized area with every flop
counted at the size of its scan twin, plus 25% for the clock tree, timing repair and hold buffers. The first
full synthesis (run place-3 in ``runs/``) gives these figures.

================================= =========================================
Item                              Value
================================= =========================================
synthesized cells, ``MULTS`` = 1  53,638 (7,990 flops)
cell area after synthesis         906,006 um2
planned cell area                 1,295,600 um2
macro area (12 SRAMs)             782,807 um2
core                              2,797.44 x 1,398.60 um
die                               2,817.60 x 1,421.28 um (4.005 mm2)
================================= =========================================

The planning figure of 31,000 instances assumed about 2,000 cells a multiplier and 4,500 for the filter. The
block needs seven multipliers (one in the filter and six in the search, which must finish one Mahalanobis test a
cycle) and about 10,500 cells of filter control, so no ``MULTS`` setting comes within 15% of the plan. ``MULTS``
is 1, the nearest setting, at 53,638 cells. With 2 the tracker alone grows by about 6,900 cells and tracking
gains only 24 cycles a frame, because the divider limits predict.

The twelve macros sit in six rows of two, in column A (west) and column B (east), each 784.48 um wide with a
200 um street between them. Column B ends 100 um short of the east edge of the core, and the west region takes
the rest of the width (about 928 um). The macros are R0 (pins south) or MX (pins north) and never rotated, so
that each pin edge faces a channel. Rows are cut 6 um around each macro.

=== ======================== ====== ===================================================
Row Macros                   Orient Faces
=== ======================== ====== ===================================================
R   ``u_row0``, ``u_row1``   MX     channel D (Doppler, ego, search, claim mask)
L   ``u_list0``, ``u_list1`` R0     channel D
G   ``u_gate0``, ``u_gate1`` MX     channel G (register stages of the gate table)
T4  ``u_bank4``, ``u_bank5`` R0     channel G (register stages of banks 4 and 5)
T2  ``u_bank2``, ``u_bank3`` MX     channel K (filter, manager, track out, multipliers)
T0  ``u_bank0``, ``u_bank1`` R0     channel K
=== ======================== ====== ===================================================

Channels D, G and K share the height that the macro rows leave in the ratio 270:120:255, as planned for
``MULTS`` = 3, with 12 um between macro backs. The west region holds APB, registers and BIST in the south, the
map ingress and the CFAR in the middle, and the track out and alert logic in the north, next to their pins. Signal
routing uses Metal2 to Metal5. Over a macro only Metal5 is free, so nothing crosses a macro row from north to
south. Every net between channels runs through the street, the east gap or the west region. The plan's 100 um
street with no east gap ran out of vertical tracks at global route (runs/grt-2 and grt-3). Channel G keeps a
24 um strip along each of its two pin edges for the register stages of the gate table and banks 4 and 5, and
its middle is a placement blockage, so that the filter logic stays in channel K and the west region and does
not straddle rows T4 and T2.

Power grid
----------

Metal1 rails follow the rows and connect straight up to TopMetal1 straps, which run north to south, 14 um wide at
a 60 um pitch per rail. Metal5 straps run east to west, each centred on a rail of its own net. Between the macro
rows they are 4 um wide at 30.24 um per rail (eight rows), since the channels' buses need most of Metal5. In the
west region, which carries the largest east-west supply current and few Metal5 signals, they are 6 um wide at
22.68 um per rail (six rows). Within 120 um of each supply tap the Metal5 straps are 8 um wide. Each Metal5 strap joins
every TopMetal1 strap of its net that it crosses through an array of 4 x 16 TopVia1 cuts (two arrays on a widened
strap), and every other rail through a stack of four cuts under each TopMetal1 strap of its net. Each SRAM has a Metal5
grid of its own, with a VDD strap 9.45 um from its back edge (over the VDDARRAY! band) and straps crossing every
VDD! and VSS! stripe. Supply enters only at five taps per rail, 14 um square TopMetal1 pins on the north edge at
1/6, 1/2 and 5/6 of the width and on the south edge at 1/3 and 2/3, with VDD beside VSS. TopMetal2 is left to
the chip.

Peak power is planned at 160 mW at the typical corner until the first power run on the workload replaces it.
The static drop is held to 1.6% at peak power, which is 2% at 1.25 times peak.

The sign-off solver joins every rectangle of a cell's supply pin at one node of its own through 1 mOhm. A scan
flop's VSS pin has eight rectangles over 16.5 um of its width, so under packed flops the Metal1 rail conducts
almost like a strap, and the neighbouring rails' current on its way to the taps crowds through the short gaps
between flops. In route-7 a 6 um gap carried 1.04e-4 A of which its own cells drew 1.3e-5 A. The fingers of a
pin meet only through the rail in silicon, so ``make grid-rails`` solves the same grid, powers and taps again
with each cell's supply pin reduced to the rectangle that spans the cell, and judges it with the same script
and bars as ``make grid-em``. Both solves judge the grid. The west region's wider and closer Metal5 straps
leave the rails under packed flops so small a share of the east-west current that the sign-off solver's tables
pass as well (``runs/grid-3``).

The placer is routability-driven, and with the west region's straps in place it moved cells over the whole die
and cost 1 ns of setup at global route (route-12). Placement and the clock tree therefore see the channels'
straps in the west region too. ``flow/pdn.tcl`` draws both grids on the floorplan, and the stage after the
clock tree (``flow/grid.py``) puts the final one in place of the first before global route. The west region's
straps cover no cell pin and take only Metal5 tracks, which placement does not use.

Clocking
--------

``clk`` enters on the north edge over the street and ``pclk`` on the west edge. The tree is built at the clock-tree
stage from ``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` along the branches, one every
300 um at most, with leaf clusters of at most 8 registers within 60 um. The tree builder's branches are binary,
so each level halves the number of sinks and the registers sit about 3 ns behind the port at the slow corner
(runs/cts-2). Each unit's clock gate branches off the root tree and has a tree of its own below it. The smaller
gated trees and the ungated registers are balanced against the largest by delay buffers ahead of their gates.

Where the tree builder leaves a net driving register clock pins more than 120 um apart or more than 8 of them, as
on the small gated clocks, the net is split into parts of at most 8 pins within 120 um, each with a buffer of its
own. Registers more than 200 um from the driver of their net get a buffer of their own at their centre, since a
register at the end of a long branch wire sees a slow clock edge. Where that driver is a buffer that feeds only
those registers and their centre lies within 300 um of it, the driver moves there instead, so that the registers
keep the depth of the tree around them. A leaf buffer behind the driver left u_list0's scan-out register 0.51 ns
after the mean of ``clk``'s registers at slow (route-7), against the 0.5 ns that sign-off allows for port registers. Where a tree net drives more than 8 inputs of any kind (the ``pclk`` root), a level of buffers grouped by
count is added. SRAM clock pins are fed from an earlier level of their gate's tree, or from a buffer beside the
gate, chosen to come about 0.8 ns ahead of the registers where the tree allows it. Trunk nets, from the root to the nets that drive the
leaf buffers, are routed at double width and double spacing on Metal3 to Metal5. Clock nets do not use Metal2
outside the via stacks at their pins. There the router narrows a rule's wire to the default width within its
taper box, which is the bounding box of the pin's access points grown by three Metal1 pitches, with its far edge
rounded up to the next track and one more track allowed. ``make trunk-rule`` therefore accepts a default-width
Metal2 segment inside the pin's box grown by 2.32 um in x and 2.20 um in y (three Metal1 pitches, two track
steps and half the wire's width), or a segment between two pins of the net that their grown boxes cover
together (the router narrows such a piece up to each box's edge), and fails any other. Such a stub at a clock buffer's input carries about
3 uA, 2% of the electromigration bar of a 0.2 um Metal2 wire.

The lead serves the macros' input hold and their read paths, and the shallower tree cannot give the row and
list SRAMs 0.8 ns, because their gates sit late behind the tree builder's balancing buffers. The window that a
macro's pins need is therefore taken from sign-off's slacks at those pins. A change of lead moves the read paths
and the input hold checks by the same amount and the input setup checks by the opposite amount. Each SRAM's lead
may therefore fall by the smallest of its read setup slack at slow and its input hold slacks at slow and fast, and
rise by its input setup slack at slow, with the run's hold cells in place and 50 ps kept clear of each end.
``make clock-util`` holds every lead inside its own window (scripts/lead_window.py). To keep that 50 ps at the
bottom of the window, the flow's hold repair gives the SRAM clock pins 0.12 ns of hold uncertainty in place of
the clock's 0.05 ns.

A clock buffer draws the current of its whole load through the two Metal1 rails of its row, and two of them side
by side on one rail can carry that rail over the electromigration bar. After the tree is built, a clock buffer
within 30 um of another on a shared rail is moved at least two rows away, where it shares neither rail.

Both clocks run at 25 MHz in scan shift, through the eight chains described under Test mode.

Port budgets in ``shift`` are the specification's choice: every scan pin, and every functional pin while shifting,
has a quarter of the 40 ns period as input and output delay.
