Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A
second reading of the plan added four cases (rows 12 to 15), rows 16 and 17 were found while the
specification was written, row 18 by the first global routes of the full block, row 19 by the mutant runs,
row 20 by the grid solves of the closure runs and row 21 by a sweep of BIST requests across a map's last cell
after release 1.2. Each row names the bench run (``+test=NAME``) or the layout run that covers it.
The bench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Track status lived only in SRAM words. After power-up or a core reset, random or all-ones SRAM contents
       read as 64 confirmed tracks, which were predicted, sent and could raise ``alert_crit``.
     - serious
     - Live and confirmed vectors in flip-flops, cleared by the core reset and at BIST start. Words of slots
       that are not live are never read. No Doppler peak at rows 0 and 127.
     - Every run in gate-level simulation from all-ones and random starts expects the model's lists, whose
       first list is empty. ``reset_core`` expects no track after a reset with live tracks.
   * - 2
     - A BIST start during ingress let a row write and the first March write fall into the cycles around a
       ``BIST_EN`` change, and March C- overwrote memories still in use.
     - serious
     - A BIST start drops ``map_ready``, waits until ingress, tracking and the track list are idle, and holds
       MEN and BIST_MEN low one cycle each side of every ``BIST_EN`` change. Ingress then hunts.
     - ``bist_mid`` (start in mid-map and in mid-tracking), ``bist``, and BIST on the final netlist.
   * - 3
     - The claim bit is fetched f cycles before compare-select. Bounding the bypass by the pipeline depth let
       track k+1 take the detection that track k had just claimed, with a full list or a list of f-1.
     - serious
     - Each test compares its index with every claim made since its bit was fetched, for any list length.
       The specification fixes f = 4.
     - ``claim`` (lists of 3, 5 and 256 detections, two tracks competing for the first detections).
   * - 4
     - With ``trk_ready`` low for about 14,000 cycles, predict of the next map rewrote bank words that the
       streamer had not sent, and the list mixed two frames.
     - serious
     - Predict of map N starts only after the last word of list N-1 is accepted.
     - ``backpressure`` (``trk_ready`` low for 40,000 cycles in mid-list).
   * - 5
     - A core reset in mid-list left the receiver with a list without ``trk_last``. On the map bus the DSP
       carried on from the middle of a map.
     - serious
     - A first-word bit in each list and a receiver rule in :doc:`integration`. Ingress hunts for a first-cell
       flag after a core reset, a BIST run or a framing error.
     - ``reset_core`` (reset in mid-list and in mid-map, cell and APB access right after each reset).
   * - 6
     - With every unit clock gate closed after reset, an APB read raised a request behind a closed gate, and
       ``pready`` never rose.
     - serious
     - Reset synchronizers, both sides of the APB handshake, ``cta_regs`` and the tracking sequencer run on
       the ungated clock. Gate enables are formed in ungated logic.
     - ``regs`` (read right after reset with all units idle) and the four-state reset simulation.
   * - 7
     - With three maps the tracker's speed never reached the map bus, and the throughput figure measured the
       wrong span.
     - serious
     - Five maps back to back with peak tracking in maps 1 to 3. ``track_cycles`` runs from a map's last cell
       to the first word of its list.
     - ``workload`` and the sign-off goals ``bench_track_cycles`` and ``bench_ingress_stall_cycles``.
   * - 8
     - Channel D was overfull at 84% while the west region stood at 13%.
     - serious
     - CFAR moves to the west region, channel heights 270, 120 and 255 um for D, G and K.
     - Placed density of each channel in run place-3 (``runs/place-3``), 34 to 39%. Run route-4
       (``runs/route-4``): channel K 48.7%, D 42.5%, west region 42.3% at placement. Its global route needed
       45 extra congestion iterations and sent some filter nets round the macro rows. Run route-5
       (``runs/route-5``), with more of Metal3 left to global routing: 14 extra iterations, no overflow, and 4%
       less wire. Runs route-9 and route-10 (``runs/route-9``, ``runs/route-10``, the same layout): global route
       without overflow, utilization 52.41% after routing (``make clock-util``).
   * - 9
     - SRAM inputs need 0.8 to 1.05 ns of hold at the slow corner against a flop's 0.3 to 0.4 ns
       clock-to-output. With balanced clocks about 1,800 inputs each needed a delay cell.
     - serious
     - SRAM clock pins fed from an earlier tree level, about 0.8 ns ahead of the registers. Bit masks tied
       high.
     - Run cts-1 (``runs/cts-1``): SRAM clocks 0.55 to 0.83 ns ahead, hold met at slow and fast with 123 hold
       cells at SRAM inputs. Run route-2 (``runs/route-2``): six SRAMs 0.71 to 0.84 ns ahead, the two row and two
       list SRAMs and banks 1 and 5 0.11 to 0.60 ns ahead. Run route-5 (``runs/route-5``): hold met at slow and
       fast at sign-off (+0.057 ns) with 83 hold cells at SRAM inputs after the tree, and every SRAM's lead
       inside the window that its pins' slacks allow (``make clock-util``). Runs route-9 and route-10
       (``runs/route-9``, ``runs/route-10``): hold +0.092 ns at fast at sign-off, 137 hold cells at SRAM inputs
       after the tree, every lead inside its window.
   * - 10
     - The VDDARRAY! band of bank4 and bank5 fell between two Metal5 VDD straps, leaving their arrays
       unsupplied.
     - serious
     - A Metal5 macro grid for each SRAM, placed by instance, with a VDD strap over its VDDARRAY! band.
     - Sign-off checks ``macros`` and ``grid`` pass on run route-5 (``runs/route-5``), as on route-1 to route-4,
       and on runs route-9 and route-10 (``runs/route-9``, ``runs/route-10``).
   * - 11
     - Peak power was planned at 100 mW, but the SRAM datasheets alone give 93 mW. Metal5 beside the north taps
       crossed the electromigration bar at 113 mW.
     - serious
     - Peak power planned at 160 mW. Metal5 straps within 120 um of each tap are 8 um wide.
     - ``make grid-em`` on run route-5 at peak-window power (120.99 mW, ``runs/route-5-grid.txt``): Metal5 and
       TopMetal1 pass, 9 VDD Metal1 rail segments exceed the bar, worst 1.092 of it (open). Runs route-9
       and route-10 (``runs/route-9``, ``runs/route-10``, 121.17 mW): Metal5 (worst 0.750 of the bar) and TopMetal1 pass on both solves, and
       the Metal1 rails pass on the rail-only solve (``make grid-rails``, worst 0.660), while the sign-off
       solver's tables put 8 VSS rail segments over, worst 1.121 (a ``tool:`` row, ``runs/grid-2``). These
       figures rest on typical-only SRAM models and are estimates.
   * - 12
     - An ego-speed write during a map changed the mover test partway through the map, at a cycle that
       depended on the asynchronous write.
     - serious
     - The ego and CFAR settings are copied at cell 0 of each map, the tracking settings at the start of
       tracking. A write takes effect at the next copy.
     - ``track_life`` (an ``EGO_SPEED`` write during a map, effective from the next map).
   * - 13
     - A reset of one domain changed the APB request or response payload while the other domain sampled it,
       so the core could write a wrong value to a wrong register, or APB could return corrupt data.
     - serious
     - Payload registers have no reset and load only before their flag rises. Only the request and
       acknowledge flags are reset. After a reset each side waits for the other's flag to fall.
     - ``reset_apb`` (APB reset in mid-write) and ``resets_min`` (both resets at minimum length, at random
       phases, during transfers).
   * - 14
     - The alert ports had no rule for two alerting tracks or for how long an alert lasts.
     - serious
     - Levels held until the next tracking pass. ``alert_track`` names the lowest critical slot, else the
       lowest warning slot. Reset and BIST start clear them.
     - ``track_life`` (a warning and a critical track in one frame).
   * - 15
     - A map cut short by an early first-cell flag had no defined fate, and the sequencer could wait for a
       tracking pass that never ran.
     - serious
     - The flagged cell starts a replacement map with the same number and list. The partial map is not
       tracked and its detections in flight are discarded.
     - ``framing`` (missing and early first-cell flags).
   * - 16
     - Running CFAR sums over a continuous stream mixed the end of one row into the start of the next, and a
       map's last row could not finish its CFAR until the next map arrived, which left the last Doppler tests
       of the map waiting.
     - serious
     - Two running sums per side, one for each row parity. The Doppler test runs when the raw cell of the
       next row arrives and needs only its power, so every map's list completes with its last cell.
     - ``workload`` and every run that sends maps back to back or with gaps.
   * - 17
     - The plan's predict budget of 20 cycles a track has no room for the inverse of the innovation
       covariance, which needs a division.
     - moderate
     - Three interleaved divisions a track, about 77 cycles. Tracking takes 21,717 cycles, inside 32,768.
     - ``workload`` (``track_cycles`` against 32,768).
   * - 18
     - Nothing crosses a macro row, and the plan left a single 100 um street for every net between channels G
       and K and between channels D and G. The bank word of banks 4 and 5, the gate table traffic and the
       filter logic that the placer spread over both channels did not fit, and global route overflowed on
       4,633 edges over the macro rows.
     - serious
     - A 200 um street and a 100 um east gap, taken from the west region, more Metal2 tracks at global route,
       and a placement blockage over the middle of channel G that leaves strips for the register stages and
       keeps the filter in channel K.
     - runs/grt-2 and runs/grt-3 (no overflow at global route).
   * - 19
     - The track age (bank bits 359:344) is counted at every update and cleared at a birth, but no port,
       register or decision reads it. A track born in map 0 and updated in maps 1 and 2 must hold age 2, and
       a block that stores 0 or 34 there sends the same track lists, alerts and registers, so no test can
       check the age that the specification defines. The mutant that inverts bit 5 of its increment survives
       every run.
     - minor
     - None in the frozen RTL. The specification must give the age a use, such as a field of the track list
       or a register, or drop it.
     - Open. No test can cover it until then, and :doc:`verification` lists the mutant as unobservable.
   * - 20
     - On the sign-off solver's current tables, whose pin model joins the rectangles of a cell's supply pin,
       the rails under packed scan flops in the west region carried part of the region's east-west current to
       the taps at 1/6 and 1/3, and 8 VSS Metal1 segments were over the electromigration bar at peak (route-10,
       worst 1.121 at (419.57 to 423.74, 714.42 um)). The rail-only solve passed.
     - serious
     - Core Metal5 straps 6 um wide at six rows per rail in the west region, twice the east-west conductance,
       with the channels' straps unchanged at 4 um and eight rows, because the channels' buses need their
       Metal5. No change across the SRAM strips and no new via stack. The placer moved cells over the whole
       die when it saw the wider straps, so they replace the placement grid after the clock tree. The same
       straps over the whole core left global route unconverged, and TopMetal1 at half the pitch put more
       current on the rails.
     - runs/grid-3 (both solves of each candidate on route-10's layout) and route-13 (``make grid-em`` and
       ``make grid-rails`` on its own layout).
   * - 21
     - A BIST request that dropped ``map_ready`` one or two cycles after a map's last cell was accepted found
       that cell still in the ingress skid buffer and discarded it. The map was complete at the port but was
       never tracked, its list and alerts were never sent, and map numbers restarted after the run. The
       ``bist_mid`` sweep fails on the ingress of release 1.2 at offset 1, and at offset 2 as well when the
       run is let go on past the first failure.
     - serious
     - The skid buffer keeps passing cells on while the request holds the port. Only a cell 0 that would
       start a new map is dropped, with the cell behind it, because that map can no longer complete. The
       restart at the end of the run still empties the buffer.
     - ``bist_mid`` (BIST requests swept cycle by cycle from 4 cycles before to 5 after the acceptance of a
       map's last cell) and route-14.
