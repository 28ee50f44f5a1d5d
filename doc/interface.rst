Niigata-CTA interface
=====================

This note gives what is seen at the ports and registers of ``cta``, with the outcome wherever two requests
can meet on one address or resource. The algorithms behind the data are in :doc:`spec`.

Ports
-----

================ === ====== ====================================================================
Port             Dir Clock  Function
================ === ====== ====================================================================
clk              in  core   clock, 137.5 MHz
rst_n            in  async  core reset, active low
pclk             in  APB    clock, 50 MHz, asynchronous to ``clk``
presetn          in  async  APB reset, active low
psel             in  pclk   APB select
penable          in  pclk   APB enable
pwrite           in  pclk   APB write
paddr[11:0]      in  pclk   APB byte address, bits 1:0 ignored
pwdata[31:0]     in  pclk   APB write data
prdata[31:0]     out pclk   APB read data, valid with ``pready`` in a read
pready           out pclk   APB ready
pslverr          out pclk   APB error, valid with ``pready``
map_data[31:0]   in  clk    map cell: power 15:0, azimuth 23:16, flags 31:24 (bit 24 first cell)
map_valid        in  clk    cell valid
map_ready        out clk    cell accepted when ``map_valid`` and ``map_ready`` are high
trk_data[63:0]   out clk    track word (see :doc:`spec`, Track list)
trk_valid        out clk    track word valid
trk_last         out clk    last word of a frame's list, valid with ``trk_valid``
trk_ready        in  clk    receiver ready
alert_warn       out clk    a track will cross within the warning time
alert_crit       out clk    a track will cross within the critical time
alert_track[5:0] out clk    slot of the most urgent alerting track
test_mode        in  static test mode (bypasses reset synchronizers, opens clock gates)
scan_en          in  static scan shift enable
scan_in[7:0]     in  clk    scan chain inputs
scan_out[7:0]    out clk    scan chain outputs
================ === ====== ====================================================================

Both streams follow the usual valid and ready rules. A word is transferred in each cycle in which valid and
ready are high. Once ``trk_valid`` is high, ``trk_data`` and ``trk_last`` hold until the word is taken. The DSP may
change ``map_data`` freely while ``map_valid`` is low, and ``map_ready`` may fall without a transfer.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore writes. An address not in the
table answers with PSLVERR, reads 0 and writes nothing. A write to a read-only register is ignored without an
error. The Q.8 variances (``Q_POS`` to ``P0_VEL``) are signed 24-bit fields and must be written with positive
values. ``GATE_THRESH`` is unsigned. A replacement map after an early first-cell flag copies the S settings again
at its cell 0. Settings are marked S (ingress copy at cell 0 of a map)
or T (tracking copy at the start of tracking of a map).

======= ============== ==== ============ ==================================================================
Address Name           Acc  Reset        Fields
======= ============== ==== ============ ==================================================================
0x000   ID             RO   0x43544131   block identifier
0x004   STATUS         RO   0x4          0 tracking busy, 1 BIST pending or running, 2 ingress hunting,
                                         31:16 frames tracked since reset (wraps)
0x008   CFAR_SCALE     RW   48           7:0 threshold scale, S
0x00C   EGO_SPEED      RW   0            15:0 signed, 1/16 m/s, S
0x010   MOUNT_ANGLE    RW   0            8:0 1/512 turn, S
0x014   MOUNT_X        RW   0            15:0 signed, 1/16 m, S
0x018   MOUNT_Y        RW   0            15:0 signed, 1/16 m, S
0x01C   MOVER_THRESH   RW   16           11:0 1/16 m/s, S
0x020   GATE_THRESH    RW   2358         23:0 Q.8 gate on d2 (9.21), T
0x024   TRACK_RULES    RW   0x0303       3:0 confirm_hits, 11:8 delete_misses, T
0x028   Q_POS          RW   16           23:0 Q.8 process noise on position, T
0x02C   Q_VEL          RW   16           23:0 Q.8 process noise on velocity, T
0x030   R_MEAS         RW   64           23:0 Q.8 measurement noise, T
0x034   P0_POS         RW   1024         23:0 Q.8 initial position variance, T
0x038   P0_VEL         RW   4096         23:0 Q.8 initial velocity variance, T
0x03C   ALERT_TIMES    RW   0x0F28       7:0 warn_frames, 15:8 crit_frames, T
0x040   DROPPED        RC   0            15:0 detections dropped from full lists, saturating
0x044   FRAMING        RC   0            15:0 framing errors, saturating
0x048   BIST_CTRL      RW   0            0 start (write 1, reads 0), 1 inject, 7:4 inject SRAM number
0x04C   BIST_STATUS    RO   0            0 pending or running, 1 done, 2 pass, 27:16 fail mask
0x050   ALERT          RO   0            0 warn, 1 crit, 13:8 track (the alert ports)
======= ============== ==== ============ ==================================================================

RC registers count up and are cleared by a write of any value. SRAM numbers in ``BIST_STATUS`` and
``BIST_CTRL`` are 0 ``u_row0``, 1 ``u_row1``, 2 ``u_list0``, 3 ``u_list1``, 4 ``u_gate0``, 5 ``u_gate1`` and 6 to 11
``u_bank0`` to ``u_bank5``. Values 12 to 15 in ``BIST_CTRL`` bits 7:4 inject nothing. While a run goes on,
``BIST_STATUS`` bits 27:16 show the SRAMs found failing so far. ``STATUS`` bit 2 is not defined while bit 1 is
set.

Meeting requests
----------------

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
APB write of an S or T setting during a map or   The register changes at once and reads back the new value. The
during tracking                                  units use it from the next copy.
APB clear of DROPPED or FRAMING in the cycle in  The clear and the increment both apply, so the register reads 1.
which the core counts
APB access during BIST                           Served normally. A BIST start while a run is pending or running
                                                 is ignored.
APB access during core reset                     Answered with PSLVERR after one wait state, read data 0, write
                                                 ignored.
A late detection of map N while map N+1 starts   Written to list N mod 2, because each detection carries its map
                                                 parity. Map N's list is complete only after it.
Track-list receiver stalls                       Up to about 22,000 cycles at the peak workload costs nothing.
                                                 Longer, the next map's predict waits and, once both lists are
                                                 taken, ``map_ready`` falls at cell 2 of the map after.
BIST start during a map                          ``map_ready`` falls at once. A map whose last cell was accepted
                                                 is tracked and sent. A map still streaming is lost, the map
                                                 before it is tracked and sent, and ingress hunts after the run.
Two tracks gate the same detection               The earlier slot claims it. The later slot takes its next best.
Two detections at the same d2                    The lower list index wins.
================================================ ==================================================================
