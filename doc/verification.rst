Verification
============

The block is verified against a bit-exact reference model. ``model/cta_model.py`` follows :doc:`spec` section by
section, and ``model/gen_cases.py`` turns scenes of moving targets into test cases under ``tests/cases/``. Each
case holds a sparse map stream (the background is an xorshift sequence that the model and the bench both
compute), an event script, and the track-list words and alert values that the model expects. The self-checking
testbench ``tb/cta_tb.sv`` was written from the specification. It runs the script, sends the stream, drives
the APB, and checks every track word, every alert value and every register read against the case.

``make model-test`` runs hand-worked checks of the model (sine table, CFAR thresholds, one predict, search and
update). ``scripts/run_bench.sh`` builds the bench with Verilator for quick local runs. The project's sign-off
runs the same bench through ``signoff run signoff/cta.toml --only design,bench``.

Bench runs
----------

==================== ===================================================================================
Run (``+test=``)     What it shows
==================== ===================================================================================
``workload``         Five maps back to back, 64 live tracks and a full list of 256 detections in maps 1
                     to 3. Prints ``FIGURE track_cycles`` and ``FIGURE ingress_stall_cycles``.
``bist``             BIST from idle passes, injected faults on two SRAMs give their fail bits, APB reads
                     during the run, tracking after it.
``bist_mid``         BIST requested in mid-map (the map is lost) and right after a map's last cell (its
                     list is still sent). Both runs clear the tracks. Then 12 BIST starts swept around the
                     last cell of a map, from 4 cycles before its acceptance to 5 after (see below).
``regs``             Reset values, read-back, read-only and unmapped addresses, counter clear, and an APB
                     read right after reset with every unit idle.
``reset_core``       Core resets in the searches of 64 live tracks and 256 detections, 6,000 and 16,000
                     cycles after the map's last cell, each then followed by a map of births. Core reset in
                     mid-map and in mid-list, a cell and an APB access right after each, then tracking from
                     empty state.
``reset_apb``        APB reset in the middle of writes while maps stream. The lists equal those of a run
                     without the reset, and the next transfer is clean.
``resets_min``       Both resets at their minimum lengths, alone and together, at random phases and during
                     APB transfers. Then 15 minimum-length core resets, one in each step of the first
                     track's predict and update (see below), each followed by a map of births and a map of
                     predicts and updates.
``backpressure``     ``trk_ready`` low for 40,000 cycles in mid-list, random ``map_valid`` and ``trk_ready``
                     gaps.
``overflow``         A map with more than 256 peaks, and one with exactly 257. ``DROPPED`` is read and
                     cleared.
``track_life``       Births, confirmation, deletion, warning and critical alerts in one frame, and an
                     ``EGO_SPEED`` write during a map that takes effect from the next map.
``framing``          A missing first-cell flag and an early one (replacement map). ``FRAMING`` is read.
``claim``            Two tracks competing for the first detections, with lists of 3, 5 and 256 detections
                     around the claim fetch distance of 4.
==================== ===================================================================================

Besides the case data, the bench checks the stream protocols (``trk_data`` held while stalled, nothing accepted
during a core reset, ``map_ready`` timing after reset), and has a watchdog.

The sweep in ``bist_mid`` covers a BIST start that meets the end of a map. Each of its 12 trials is a map of
births and a map of updates that raises alerts, sent back to back with the next map. The ``BIST_CTRL`` write is
aimed so that ``map_ready`` falls a chosen number of cycles from the acceptance of the second map's last cell.
The trials take each offset from 4 cycles before to 5 after in turn, and the two spare trials repeat 1 and 2
cycles after. The bench cannot see when the request reaches the core, so it takes ``map_ready`` to fall at the
first clk edge a fixed lag after the setup phase of the write, and it learns the bounds of that lag from every
BIST start made with ``map_ready`` high. It then picks the pclk edge of the setup phase and holds the stream back
by up to 23 cycles at the start of the trial (after cell 0 of the births map, which the trial before has sent),
so that the aimed fall lies well inside one clk cycle. From there on ``map_valid`` and ``trk_ready`` are high in
every cycle until ``map_ready`` falls. A run fails if any offset of the sweep was not reached.

Only what is counted at the ports decides a trial:

- The last cell was accepted before ``map_ready`` fell. The map is complete, so its list and alerts must arrive
  before ``map_ready`` rises again after the run.
- It was not. The map was cut short and no list of it may appear.
- In both cases the alert ports must be clear once the run is over. If the block accepted cell 0 of the next map
  before the fall, that map is cut short as well, and the bench sends it again from cell 0 after the run, so the
  stream and the model agree in every outcome.

With the ingress of commit 3fed3b7, which cleared its skid buffer at the BIST request, the maps of the trials at
1 and 2 cycles after the last cell are lost, and the run stops at the first of them::

    BENCH FAIL bist_mid: last cell taken, map_ready fell at offset 1, but no list of the map came before the run

All 12 trials pass on the present RTL, five of them with the map cut short. Every trial hit its aimed offset in
runs at 7.27 ns with Verilator seeds 1 to 3 and at ``clk`` periods of 6.9, 7.123, 7.2, 7.31, 7.5 and 7.6543 ns.
At 6.6667 ns, where pclk is almost exactly three clk cycles, the hold-back cannot move the phase, and two trials
missed their aim. The spare trials took up both misses. In sign-off's bench check the twelve runs took 11.3 s together, ``bist_mid`` 2.5 s
of it.

A reset inside a tracking pass is placed a fixed number of cycles after the map's last cell. Each live track's
search tests every detection at one test a cycle, so with L tracks and D detections the first word of the list
cannot be offered earlier than L x D cycles after the last cell, and a reset before then always loses the list.
The generator refuses a later one. The cycles of the ``resets_min`` trials were taken from a trace of the
filter's step register on the RTL, with three tracks and about 250 detections:

========= ==============================================================================================
Cycles    Filter step when ``rst_n`` falls
========= ==============================================================================================
15        predict, bank read
18, 19    predict, pairwise and final sums
20        predict, innovation terms and bank write
21, 22    predict, determinant issue, first and second phase
23        predict, hand-off to the divider
522       update, bank read
525       update, measurement errors
526, 527  update, gain issue, first and second phase
542       update, drain after the gains
551       update, first correction (state x), second phase
587       update, first alert product, second phase
598       update, bank write
========= ==============================================================================================

The verdict of a trial does not depend on this table, since it compares the births after the reset and the
next map's predicts and updates with the model. It only says which steps the trials reach on the present RTL.

SRAM access monitor
-------------------

``tb/cta_sram_monitor.sv`` holds every access of the twelve macros, at the macro's own clock edges, to the
macro documentation and model in the IHP kit and to the specification's rules for each memory. It is bound to
the three macro types, so it also fits a flat netlist, where the macros keep their instance names.

=========================================================== =======================================================
Rule                                                        Source
=========================================================== =======================================================
No access (``MEN`` or ``BIST_MEN``) at the last edge before Datasheet, operation tables; :doc:`spec`, Memory BIST
and the first edge after a change of ``BIST_EN``
``MEN`` low while ``BIST_EN`` is high, ``BIST_MEN`` low     Datasheet, operation tables (the access would be lost)
while it is low, port B's ``BIST_MEN`` always low
``A_DLY`` and ``B_DLY`` tied to 1                           Datasheet, signal list
``BIST_EN``, ``MEN``, ``BIST_MEN`` known at every edge,     Macro model, whose timing checks are conditioned on
``WEN``, ``REN`` and the address known with an access       these pins
No read together with a write (write-through) on a          :doc:`spec`, Data flow (tracking never reads the list
single-port macro                                           that ingress writes); no traffic there needs one
Row SRAMs: port A only reads, port B only writes, and the   :doc:`spec`, Doppler test
two never address the same word in one cycle
A list is not read while a map in progress writes it, from  :doc:`spec`, Data flow and Ingress and framing
its cell 0 to its cell 32,767, by the monitor's own framing
of the cells accepted at the ports
No word is read unless written since the core reset, the    :doc:`spec`, Track store (words of slots that are not
last change of ``BIST_EN`` and, for a list, cell 0 of the   live are never read) and Tracking (a pass reads only
map that writes it. A March read needs a March write first  its own complete list)
=========================================================== =======================================================

The sign-off ``design`` check refuses a bench that reaches inside the design, and it counts a ``bind`` as
reaching in (``bench/inside``). The monitor is therefore not one of the sign-off bench's files in
``design.json``, and the sign-off bench, gate-level and mutant runs do not carry it. ``scripts/run_bench.sh``
builds the bench with it, and CI runs all twelve runs in that build (step ``bench_monitor``). All twelve pass.
``make bench-monitor-fault`` shows the monitor failing. It forces, one run each, a read of list 0 in the middle
of map 0, a write-through on list 0 and ``BIST_MEN`` of ``u_row0`` high at its first ``BIST_EN`` edge
(``tests/cases/sram_monitor_fault.sv``), and each run must fail with the monitor's message. It then runs
``reset_core`` on a copy of the tracker in which ``list_re`` keeps its value through the core reset, which must
fail with ``list0 at clk cycle 71688: read of address 0, not written since the core reset``.

Known gaps of the monitor. The framing window of a list ends at the map's last cell, so a read during the few
cycles in which the map's last detections are still written is caught only if it reads a word not yet written.
The monitor was not run on a netlist. A build of route-10's final netlist with the kit's cell models, outside
sign-off, failed the bench's ``map_ready`` check after the first reset in each of the three runs tried
(``regs``, ``bist``, ``reset_core``), before the monitor judged anything, and we did not pursue it. Sign-off's
``gatesim`` of the same netlist passes.

Results
-------

The results below are from the full sign-off run route-14 (commit 7144768).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench on RTL, 12 runs
     - all pass, 12.1 s of simulation together
     - all pass, under 40 s
   * - ``track_cycles``
     - 21,717
     - 32,768
   * - ``ingress_stall_cycles``
     - 0
     - 0
   * - Line coverage
     - 99.0%
     - 90%
   * - Branch coverage
     - 95.6%
     - 90%
   * - Mutants, all modules
     - 29 of 30
     - 26 of 30
   * - Mutants, control logic
     - 16 of 20
     - 14 of 20

The four-state reset simulation (``make reset-sim``) runs the RTL in Icarus from an all-unknown start, with the
kit's SRAM models, through both resets at their minimum lengths, each reset alone in mid-traffic, and four
tracked maps. Every control output is judged at every edge of its clock after release, and none was unknown. The
script rewrites a few SystemVerilog constructs that Icarus cannot read into plain equivalents in a copy under
``build/``, and leaves out the concurrent assertions. It was seen to fail with one reset removed from the track
streamer. It did not run with ``test_mode`` high, and ``alert_crit`` stayed low in its maps.

Mutant survivors
----------------

The same four control mutants survive in sign-off's mutant run, and since the ingress change of commit 0f603cf
one more in the draw over all modules. One is caught by the monitored bench, three are equivalent to the design,
and one changes a field that nothing reads.

``u_track.list_re`` without reset (caught outside sign-off)
    After a core reset in a search the enable stays high, and ``list_rsel`` returns to 0, so ``u_list0`` is read
    at address 0 at every edge of the list clock until the next pass clocks the tracker again. The kit's model
    serves a read with a write as write-through, so the words written by the next map are right, and the next
    pass reloads the enable at its first edge. No port differs. The monitored bench catches it in the
    ``reset_core`` run at the edge after ``rst_n`` falls, as a read of a word not written since the core
    reset, and ``make bench-monitor-fault`` repeats that in CI. Sign-off's mutant run cannot carry the monitor
    (see above), so there the mutant stays a survivor.

``u_filter.phase_q`` without reset (equivalent)
    The ``resets_min`` trials reset the core in each step of the predict and the update, in both phases of an
    issue, and check the births and the next predict and update against the model. They pass on the design and
    on a copy without the phase's reset (all twelve runs, built with ``BENCH_REPLACEMENT``). They cannot fail,
    because the phase is set before every use on every path out of reset:

    #. ``phase_q`` is read in three places. ``issue_last`` is used only in the ``UPDATE_ISSUE`` arm of the step
       case. The operand selection and the ``second`` bit of a lane's tag have an effect only through a valid
       tag: ``first_q`` loads only with a valid first-phase tag, ``sum_tag_q`` takes only a valid second-phase
       tag, and the gain, flag, determinant and correction writes need a valid tag. A tag is valid only when
       ``issue_valid`` is, which needs ``step_q`` to be ``PREDICT_ISSUE`` or ``UPDATE_ISSUE``.
    #. The core reset clears every tag register of every lane (``tag_q``, ``sum_tag_q``, ``shaped_tag_q``,
       ``corrected_tag_q``), so nothing issued before the reset is written after it, and it sets ``step_q`` to
       ``IDLE``.
    #. ``IDLE`` leads only to ``PREDICT_READ`` or ``UPDATE_READ``. ``PREDICT_ISSUE`` is entered only from
       ``PREDICT_INNOVATION``, which sets ``phase_q`` to 0. ``UPDATE_ISSUE`` is entered from ``UPDATE_ERROR``,
       which sets ``phase_q`` to 0, or from ``UPDATE_DRAIN``.
    #. ``UPDATE_DRAIN`` is entered only from ``UPDATE_ISSUE`` through ``issue_last``, which needs ``phase_q``
       at 1 and in the same cycle writes its inverse, 0. ``UPDATE_DRAIN`` does not write ``phase_q``, so the
       next ``UPDATE_ISSUE`` starts at 0. ``PREDICT_ISSUE`` leaves the same way, at phase 1, writing 0.
    #. Step codes 12 to 15 are never entered, since every arm assigns a named step, and they lead to ``IDLE``.
    #. So in every cycle in which ``phase_q`` can have an effect, its value was written by the sequence since
       the reset, and is the same with or without the reset.

A bit of ``age_q + 1`` inverted (unobservable)
    The track age (bank bits 359:344) is counted at every update and cleared at a birth, but no port, register
    or decision reads it, so no test can see its increment. This is an open row of :doc:`design_review`
    (row 19), and the mutant stays listed as unobservable until the specification gives the age a use or
    drops it. The RTL is not changed for it.

``step_q == UPDATE_ERROR`` stuck at 1 for ``error_x_q`` (equivalent)
    In the mutant ``error_x_q`` is loaded in every cycle of the filter's clock instead of only in
    ``UPDATE_ERROR``. It is read only as operand b of the four state corrections (operations 9 to 12, x, y,
    vx and vy) in the first phase of their issue. Everywhere else it reaches only a lane whose tag is not
    valid. With ``MULTS`` = 1 these four issues fall in cycles c, c+2, c+4 and c+6 of the correction group, c
    being the first. The mutant is equivalent if ``measured_x_q`` and ``state_q[0]``, its only inputs, hold
    from ``UPDATE_ERROR`` to cycle c+6. We went through every way they can change:

    #. ``measured_x_q`` loads only on ``result_taken``, which needs ``step_q`` at ``IDLE``. From
       ``UPDATE_ERROR`` to the correction group the filter is in ``UPDATE_ISSUE`` or ``UPDATE_DRAIN``. Back to
       back updates therefore cannot overlap: the next result is taken only after ``UPDATE_WRITE``.
    #. ``state_q[0]`` loads on ``birth_write``, on the read of ``PREDICT_READ`` or ``UPDATE_READ``, in
       ``PREDICT_PAIRS``, and on a correction write of operation 9. ``PREDICT_SUMS`` and ``UPDATE_ERROR``
       write other fields. No read or predict step lies between ``UPDATE_ERROR`` and cycle c+6.
    #. ``birth_write`` needs ``birth_valid``, which only a birth scan raises. The sequencer starts the scan from
       ``BIRTH_START``, which it enters from ``SEARCH`` only with ``outstanding_q`` at 0, and that count falls
       only on ``update_done`` (``UPDATE_WRITE``). No birth meets an update.
    #. The correction of operation 9 is written by the second-phase issue of cycle c+1 after the lane's eight
       stages (four tag stages, two sum stages, shaping and correction), in cycle c+9, so ``state_q[0]``
       changes at the edge that ends c+9, after the last use in c+6.
    #. Nothing stalls the sequence. The issue and drain steps advance every cycle, the bank read waits a fixed
       two cycles (``wait_q``), the multiplier is a fixed pipeline, and the filter's clock stays open while
       ``active_q`` is high, from the start of the pass to the track list.
    #. A core reset sends the filter to ``IDLE``. The correction group is reached only from the gain group
       through ``UPDATE_DRAIN``, and the gain group only from ``UPDATE_ERROR``, so every use after a reset
       again follows an ``UPDATE_ERROR``.
    #. A track deleted in the pass is cleared in the manager after ``update_done`` and touches neither input.

    So the mutant's register equals the design's at every use. All twelve runs also pass on a copy with the
    mutation.

Bit 2 of the ``UPDATE_ERROR`` label inverted for ``u_filter.round_q`` (equivalent)
    The mutant compares the step with code 12, which is never entered, so ``round_q`` keeps its value in
    ``UPDATE_ERROR`` instead of being cleared. That value is always 0:

    #. ``round_q`` is cleared by the core reset, in ``PREDICT_INNOVATION``, in ``UPDATE_ERROR`` and in every
       cycle of ``UPDATE_DRAIN``. It is counted up only in ``UPDATE_ISSUE``, and no other step writes it.
    #. ``UPDATE_ISSUE`` is left only for ``UPDATE_DRAIN``, which lasts eight cycles. So ``round_q`` is non-zero
       only in ``UPDATE_ISSUE`` and in the first cycle of ``UPDATE_DRAIN``.
    #. ``UPDATE_ERROR`` is entered only from ``UPDATE_READ``, so ``round_q`` is 0 on entry, and the clear there
       writes the value it already has.

    All twelve runs pass on a copy without that clear (built with ``BENCH_REPLACEMENT``).

The run with a core reset in the middle of a search with 64 tracks and 256 detections caught none of the last
three either. It is kept in ``reset_core``, because no other run resets the core in a search, and it is the run
in which the monitor catches the first.

Layout level
------------

The full sign-off runs of route-1 to route-5 ran all twelve bench runs on the synthesized and the final netlists from
three random starts and from all ones (``gatesim``, 24 of 24 pass), so March BIST passes on every SRAM in the
final netlist, in the ``bist`` and ``bist_mid`` runs. The cells come from Liberty with no delay. The ``gatesim``
check of the bench of commit 77aa768 on route-10's synthesized and final netlists passed, 24 of 24, with the
longer ``reset_core`` and ``resets_min`` runs. Route-14's ``gatesim`` passed 24 of 24 with the ``bist_mid``
sweep across a map's last cell, on its own synthesized and final netlists.

``make scan-shift`` writes the netlist of a database with OpenROAD, models the cells from Liberty (the clock
gate by hand), and shifts an independent pseudo-random stream through all eight chains at once with
``test_mode`` and ``scan_en`` high, for twice the longest chain plus 64 cycles. Each ``scan_out`` must return
its ``scan_in`` delayed by exactly the chain's length from the stitching list. It passed on route-1 to route-5
with Verilator, which is two-state. The four-state Icarus version (``SCAN_SHIFT_SIMULATOR=icarus``) passed on
the clock-tree database of an earlier placement in about four minutes and was not run on the routed blocks.
``make scan-shift-fault`` feeds one flop in chain 3 from the flop two places before it, and the check then
sees that chain one flop short. Only shift is simulated: capture, ``scan_en`` changes and resets under
``test_mode`` are not, and no delays are modelled.

The grid, trunk and clock checks (``make grid-em``, ``grid-rails``, ``trunk-rule``, ``clock-util``) read the sign-off run's
per-segment currents and the routed database. ``make grid-rails`` writes a copy of the cell LEF whose supply pins
keep only their rail (scripts/rails_lef.py), solves both nets with OpenROAD's grid solver on the sign-off run's
layout and per-instance powers (scripts/grid_rails.tcl) and judges the tables with scripts/grid_em.py. On
route-7 it gave 0.576 (VSS) and 0.659 (VDD) as the worst Metal1 ratios and 0.62% (VSS) and 0.58% (VDD) static drop at the
sign-off power, against 0.56% and 0.49% in the sign-off tables. ``make grid-rails-fault`` raises one scan flop to
20 mW, and the check refuses its rails at about 110 times the bar. On route-9 it passed with 0.578 (VSS) and
0.660 (VDD), where the sign-off tables put 8 VSS segments over the bar. Their latest results are in runs/route-9 and runs/route-10, which gave the same figures. ``make grid-em`` prints one
failure line for each of the five worst segments over the bar and one for the rest, and its closing count
("6 failed" in route-5, where 9 segments are over) counts those lines, not the segments. The verdict is not
affected.

Sign-off's ``antenna`` check runs ``check_antennas``, which knows of an SRAM only what its LEF states, so the
metal and gates inside the macros are not counted. We check antennas on the GDS with ``make antenna-strict``
(``scripts/antenna_strict.sh``). It runs a copy of the kit's ``antenna.drc``, made at run time, in which a
layer's metal stops counting only once a diode or a driver is joined to the gates through that layer or the
ones below it. The kit's deck counts a net as protected by any diode on it, even one that only a higher metal
joins. Any item of the deck fails the check, and so does a missing rule in its report. On route-15's final GDS
it took 28 minutes on four threads and found nothing. ``make antenna-strict-fault`` runs it on a small GDS written by
``tests/cases/antenna_fault.py``, where one gate reaches a 100 um2 Metal4 plate twice, once bare and once with
a 1 um2 diode on Metal1. The check must report the bare gate alone (ratio 502 on Metal4 and above), and it does.

The flow places a diode beside every SRAM input and beside every gate that an SRAM output drives
(``flow/diodes.tcl``), and the final stage stops if any such pin lacks a diode of its own within 50 um.
``make macro-diodes-fault`` takes the diodes off the net of ``u_bank2.u_macro/A_BIST_ADDR[5]`` in the final
database, and the check then names that pin.

The third ECO (``flow/eco3.tcl``) routes again only the nets of the cells that it changes and holds every other
wire for the router by writing it as FIXED, then writes it back as ROUTED (``flow/routing.tcl``). Each net so
written must keep its shapes, and its patches, which the Tcl interface cannot read from a wire and which come
from a DEF of the block, must number as many as the wire holds. After the route a new DEF must give every held
net the patches it had. ``make wire-type-fault`` writes one net of the final database with a patch short, a
patch too many, a patch moved by 10 nm and a segment end lost, and each of the four is caught. Written as FIXED
and back as ROUTED, all 74,439 nets of route-15's second-ECO database gave a DEF equal byte for byte to the
first (``runs/route-16``). The stage then runs the router's checker on its written database in a session of
its own, since in the routing session it missed a short against a held wire (``runs/route-16``), and prints
every marker on the nets that it routed. It repairs none of them (``runs/route-17``), and sign-off's ``routing``
and ``lvs`` checks judge them. ``make checker-fault`` lays a Metal2 segment of one net over that of another in
the final database, and the checker reports the short between the two.
