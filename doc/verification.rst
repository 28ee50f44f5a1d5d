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
                     list is still sent). Both runs clear the tracks.
``regs``             Reset values, read-back, read-only and unmapped addresses, counter clear, and an APB
                     read right after reset with every unit idle.
``reset_core``       Core reset in mid-map and in mid-list, a cell and an APB access right after each,
                     then tracking from empty state.
``reset_apb``        APB reset in the middle of writes while maps stream. The lists equal those of a run
                     without the reset, and the next transfer is clean.
``resets_min``       Both resets at their minimum lengths, alone and together, at random phases and during
                     APB transfers.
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

Results
-------

The results below are from the commit named in the README, from ``signoff run signoff/cta.toml --only
design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Bench on RTL, 12 runs
     - all pass, about 5 s of simulation together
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
     - 95.4%
     - 90%
   * - Mutants, all modules
     - 30 of 30
     - 26 of 30
   * - Mutants, control logic
     - 16 of 20
     - 14 of 20

Four control mutants survive, and we list them as known weaknesses of the bench.

- ``u_track.list_re`` without reset. After a core reset in a search, the stuck read meets the front end's write
  to the same list. The macro model treats a read with a write as write-through, so the data stays right. Only
  the list assertion in ``cta`` sees it, and mutant runs strip assertions.
- ``u_filter.phase_q`` without reset. The phase is set before any issue in both sequences that use it, and in
  idle it steers only operands that are not issued.
- A bit of ``age_q + 1`` inverted. The track age reaches no port, so no test can see it.
- ``step_q == UPDATE_ERROR`` stuck at 1 for ``error_x_q``. The value recomputed in later steps is unchanged,
  because its inputs hold until the next operation has issued.

A run with a core reset in the middle of a search with 64 tracks and 256 detections was tried against the last
three and passed on all of them, so it was not kept.

The four-state reset simulation (``make reset-sim``) runs the RTL in Icarus from an all-unknown start, with the
kit's SRAM models, through both resets at their minimum lengths, each reset alone in mid-traffic, and four
tracked maps. Every control output is judged at every edge of its clock after release, and none was unknown. The
script rewrites a few SystemVerilog constructs that Icarus cannot read into plain equivalents in a copy under
``build/``, and leaves out the concurrent assertions. It was seen to fail with one reset removed from the track
streamer. It did not run with ``test_mode`` high, and ``alert_crit`` stayed low in its maps.

Layout level
------------

The full sign-off runs of route-1 to route-5 ran all twelve bench runs on the synthesized and the final netlists from
three random starts and from all ones (``gatesim``, 24 of 24 pass), so March BIST passes on every SRAM in the
final netlist, in the ``bist`` and ``bist_mid`` runs. The cells come from Liberty with no delay.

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
