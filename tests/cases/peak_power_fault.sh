#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${PEAK_POWER_BUILD:?}
result=${PEAK_POWER_RESULT:?}

# Map 4 is the last map of the workload, so no ingress follows it and its window never opens
if PEAK_POWER_MAP=4 PEAK_POWER_MODELS=$build PEAK_POWER_BUILD=$build/fault PEAK_POWER_RESULT=$result \
    scripts/peak_power.sh > "$build/fault.log" 2>&1; then
  echo "peak_power measured a window for a map with no successor"
  exit 1
fi
grep -e '^PEAK' -e '^FAIL' "$build/fault.log"
grep -q '^BENCH PASS$' "$build/fault/record.log" || { echo "peak_power failed before the workload run"; exit 1; }
grep -q '^FAIL peak-power: no window start marker' "$build/fault.log" || { echo "peak_power failed for another reason"; exit 1; }
[ ! -e "$result" ] || { echo "peak_power left $result behind"; exit 1; }
echo "peak_power refused the window of map 4"
