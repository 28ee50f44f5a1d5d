#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
netlist=${PEAK_POWER_NETLIST:-build/cta/6_final.v}
odb=${PEAK_POWER_ODB:-build/cta/6_final.odb}
run=${PEAK_POWER_RUN:-build/signoff/cta}
build=${PEAK_POWER_BUILD:-build/peak_power}
models=${PEAK_POWER_MODELS:-$build}
result=${PEAK_POWER_RESULT:-build/grid_checks/peak_power.txt}
peak_map=${PEAK_POWER_MAP:-2}
python=${PYTHON:-python3}
corner=typ_1p20V_25C
spef=$run/parasitics/$corner.spef
sdc=constraints/cta_func.sdc
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
  echo "FAIL peak-power: $*"
  exit 1
}

# Stimulus, responses and activity files come to about 150 MB, so they go at the end, failed runs included.
# PEAK_POWER_KEEP=1 keeps them.
cleanup() {
  [ "${PEAK_POWER_KEEP:-0}" = 1 ] && return
  rm -f "$build"/stimulus.txt "$build"/*.response "$build"/*.saif
}
trap cleanup EXIT

# INPUTS AND TOOLS
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$odb" ] || fail "database $odb not found"
[ -f "$spef" ] || fail "parasitics $spef not found (the sign-off run's extraction at $corner)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[[ "$peak_map" =~ ^[0-9]+$ ]] || fail "PEAK_POWER_MAP '$peak_map' is not a map number"
for tool in openroad yosys verilator make timeout sha256sum "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
macros=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || fail "no macro list in design.json"
period=$("$python" -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"
sram_models=()
for macro in $macros; do
  sram_models+=("$sram/$macro.v")
done
sram_models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sram_models[@]}"; do
  [ -f "$file" ] || fail "SRAM model $file not found"
done
mkdir -p "$build" "$models" "$(dirname "$result")" || fail "cannot create $build"
rm -f "$result" "$build"/*.log "$build"/*.json
echo "peak-power: $netlist, map $peak_map, $corner with $spef"

# CELL MODELS
# The scan shift models with no SRAM stubs, since the kit's functional SRAM models serve here.
MODELS=$models/models.v MACROS="" yosys -q -l "$build/models.log" -c scripts/scan_shift_models.tcl > /dev/null 2>&1 \
  || { tail -n 20 "$build/models.log"; fail "yosys could not write the cell models, see $build/models.log"; }
for cell in $(awk '$1 ~ /^sg13g2_/ { print $1 }' "$netlist" | sort -u); do
  grep -q "^module $cell *(" "$models/models.v" || fail "no model for $cell"
done

# MODELS
# The bench with the netlist records every port change, and a replay of those changes into the netlist alone
# dumps the activity. Verilator stops with an internal error when the bench itself is built with tracing.
# A model is rebuilt only when the hash of its sources changes.
cells=("$models/models.v" "${sram_models[@]}" "$netlist")
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
  --x-assign unique --x-initial unique -j 2)
build_model() {
  local name=$1 top=$2 trace=$3
  shift 3
  local stamp
  stamp=$( (verilator --version; echo "${options[@]}" $trace; sha256sum "$@") | sha256sum)
  if [ -x "$models/$name" ] && [ "$(cat "$models/$name.stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "peak-power: $name model is up to date"
    return 0
  fi
  rm -rf "${models:?}/$name.obj" "$models/$name" "$models/$name.stamp"
  verilator "${options[@]}" $trace --top-module "$top" -Mdir "$models/$name.obj" -o "$name" "$@" \
    > "$build/$name.compile.log" 2>&1 || return 1
  mv "$models/$name.obj/$name" "$models/$name" && rm -rf "${models:?}/$name.obj" && echo "$stamp" > "$models/$name.stamp"
}
build_model record cta_tb "" "${cells[@]}" tb/cta_tb.sv scripts/peak_power_record.sv &
record_build=$!
build_model replay peak_power_replay --trace-saif "${cells[@]}" scripts/peak_power_replay.sv &
replay_build=$!
wait $record_build || { grep -m 10 '%Error' "$build/record.compile.log"; fail "the record model did not build, see $build/record.compile.log"; }
wait $replay_build || { grep -m 10 '%Error' "$build/replay.compile.log"; fail "the replay model did not build, see $build/replay.compile.log"; }
echo "peak-power: models ready at $((SECONDS - start)) s"

# WORKLOAD RUN
mark=$SECONDS
timeout 600 "$models/record" +verilator+seed+1 +test=workload +period_ns="$period" +peak_map="$peak_map" \
  +stimulus="$build/stimulus.txt" +response="$build/record.response" > "$build/record.log" 2>&1
status=$?
grep -e '^PEAK' -e '^FIGURE' "$build/record.log"
[ $status -ne 124 ] || fail "the workload run did not finish within 600 s, see $build/record.log"
grep -q -e 'BENCH FAIL' -e '%Error' -e 'PEAK ERROR' "$build/record.log" && fail "the workload run failed, see $build/record.log"
grep -q '^BENCH PASS$' "$build/record.log" || fail "the workload run did not pass, see $build/record.log"
[ $status -eq 0 ] || fail "the workload run ended with exit $status, see $build/record.log"
echo "peak-power: workload run in $((SECONDS - mark)) s"

# PEAK WINDOW
marker() {
  awk -v name="$1" '$1 == "PEAK" && $2 == name && $4 == "ps" && $5 == "cycle" { print $3, $6; found++ }
    END { exit found != 1 }' "$build/record.log"
}
window_start=$(marker start) \
  || fail "no window start marker: map $((peak_map + 1)) never began, so map $peak_map has no overlap to measure"
window_end=$(marker end) || fail "no window end marker: the track list of map $peak_map never came"
read -r start_ps start_cycle <<< "$window_start"
read -r end_ps end_cycle <<< "$window_end"
finish_ps=$(awk '$1 == "PEAK" && $2 == "finish" { print $3 }' "$build/record.log")
[ -n "$finish_ps" ] || fail "the workload run did not report its end time"
[ "$end_ps" -gt "$start_ps" ] \
  || fail "the window of map $peak_map has no length: it starts at $start_ps ps and ends at $end_ps ps"

# Each replay stops 1 ns after a marker's clk edge, on a multiple of 5 ps. The bench's clk edges fall on such
# multiples and its pclk edges 2 ps past one, and the replay moves the other inputs 1 ps after their edge, so
# nothing changes at a stop and every replay counts the marker's edge alike.
start_stop=$((start_ps + 1000))
end_stop=$((end_ps + 1000))
[ "$end_stop" -lt "$finish_ps" ] || fail "the window ends at $end_ps ps, too close to the end of the run at $finish_ps ps"
echo "peak-power: window of map $peak_map from cycle $start_cycle to $end_cycle, $((end_cycle - start_cycle)) cycles"

# REPLAYS
mark=$SECONDS
for replay in workload:$finish_ps start:$start_stop end:$end_stop; do
  name=${replay%%:*}
  timeout 1800 "$models/replay" +verilator+seed+1 +stimulus="$build/stimulus.txt" +stop_ps="${replay#*:}" \
    +saif="$build/$name.saif" +response="$build/$name.response" > "$build/$name.replay.log" 2>&1 &
done
wait
for replay in workload:$finish_ps start:$start_stop end:$end_stop; do
  name=${replay%%:*}
  log=$build/$name.replay.log
  grep -q -e '%Error' -e 'REPLAY ERROR' "$log" && { grep -e '%Error' -e 'REPLAY ERROR' "$log"; fail "the $name replay failed, see $log"; }
  grep -q "^REPLAY stop ${replay#*:} ps$" "$log" || fail "the $name replay did not reach ${replay#*:} ps, see $log"
  [ -s "$build/$name.saif" ] || fail "the $name replay wrote no activity"
  size=$(stat -c %s "$build/$name.response")
  cmp -s -n "$size" "$build/$name.response" "$build/record.response" \
    || fail "the $name replay's outputs differ from the bench run's, see $build/$name.response"
done
cmp -s "$build/workload.response" "$build/record.response" \
  || fail "the workload replay's outputs differ from the bench run's"
echo "peak-power: replays match the bench run's outputs, in $((SECONDS - mark)) s"

"$python" scripts/peak_power_window.py "$build/start.saif" "$start_stop" "$build/end.saif" "$end_stop" \
  "$build/window.saif" || fail "no window activity"

# POWER
mark=$SECONDS
for name in workload window; do
  CORNER=$corner MACROS=$macros ODB=$odb SPEF=$spef SDC=$sdc SAIF=$build/$name.saif SCOPE=peak_power_replay/dut \
    JSON=$build/$name.json openroad -exit -no_init -no_splash -threads 2 scripts/peak_power.tcl \
    > "$build/$name.power.log" 2>&1 &
done
wait
for name in workload window; do
  log=$build/$name.power.log
  grep -q -e '^\[ERROR' -e '^Error' "$log" && { grep -m 5 -e '^\[ERROR' -e '^Error' "$log"; fail "the $name power run failed, see $log"; }
  [ -s "$build/$name.json" ] || fail "the $name power run wrote no report, see $log"
  annotated=$(awk '$1 == "saif" { print $2 }' "$log")
  missing=$(awk '$1 == "unannotated" { print $2 }' "$log")
  [ -n "$annotated" ] && [ -n "$missing" ] || fail "no activity annotation summary in $log"
  # Every pin that the replay can see should take its activity, so anything left to propagation is a fault.
  [ "$annotated" -gt 0 ] && [ "$missing" -le $((annotated / 100)) ] \
    || fail "$name activity: $annotated pins from the replay, $missing left without"
  echo "peak-power: $name activity on $annotated pins, $missing without"
done
echo "peak-power: power in $((SECONDS - mark)) s"

# RESULT
"$python" - "$build" "$result" "$netlist" "$spef" "$corner" "$peak_map" "$start_ps" "$start_cycle" "$end_ps" \
  "$end_cycle" "$finish_ps" << 'EOF' || fail "no result"
import json
import sys

build, result, netlist, spef, corner, peak_map = sys.argv[1:7]
start_ps, start_cycle, end_ps, end_cycle, finish_ps = (int(value) for value in sys.argv[7:12])
powers = {}
for name in ("workload", "window"):
    try:
        with open(f"{build}/{name}.json") as file:
            powers[name] = 1000.0 * float(json.load(file)["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL peak-power: {build}/{name}.json: {error}")
    if not powers[name] > 0.0:
        sys.exit(f"FAIL peak-power: {name} power is {powers[name]} mW")
ratio = powers["window"] / powers["workload"]
lines = [
    f"Generated by scripts/peak_power.sh from {netlist}; do not edit.",
    f"corner {corner}",
    f"parasitics {spef}",
    f"window map {peak_map}, clk cycles {start_cycle} to {end_cycle}",
    f"workload_ns {finish_ps / 1000.0:.3f}",
    f"window_ns {(end_ps - start_ps) / 1000.0:.3f}",
    f"workload_mw {powers['workload']:.6f}",
    f"peak_mw {powers['window']:.6f}",
    f"ratio {ratio:.6f}",
]
with open(result, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"PEAK POWER workload {powers['workload']:.3f} mW, peak {powers['window']:.3f} mW, ratio {ratio:.4f}")
EOF
echo "PASS peak-power in $((SECONDS - start)) s, figures in $result"
