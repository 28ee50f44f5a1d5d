#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
# The bench is built with the SRAM monitors of tb/cta_sram_monitor.sv, which the sign-off bench leaves out.
# BENCH_BUILD names another build folder, BENCH_EXTRA adds source files, BENCH_REPLACEMENT names a file that
# stands in for the design file of the same name, and a first argument of --build-only stops after the build.
build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
replacement=${BENCH_REPLACEMENT:-}
if [ -n "$replacement" ]; then
  name=$(basename "$replacement")
  echo " $rtl " | grep -q "/$name " || { echo "no design file is named $name"; exit 1; }
  rtl=$(echo "$rtl" | tr ' ' '\n' | sed "s#^.*/$name\$#$replacement#" | tr '\n' ' ')
  echo "bench: $name replaced by $replacement"
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models=(
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v
  $cells/sg13g2_stdcell.v
)

if ! verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique -j 4 \
    --top-module cta_tb --Mdir $build/obj -o cta_tb \
    "${models[@]}" $rtl $bench tb/cta_sram_monitor.sv ${BENCH_EXTRA:-} > $build/build.log 2>&1; then
  grep -m 5 '%Error' $build/build.log || tail -n 20 $build/build.log
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# RUNS
if [ "${1:-}" = "--build-only" ]; then
  exit 0
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload bist bist_mid regs reset_core reset_apb resets_min backpressure overflow track_life framing claim)
fi

failures=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  $build/obj/cta_tb +verilator+seed+1 +test=$test +period_ns=$period > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' $log | tail -n 1)
  if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log || [ "$verdict" != "BENCH PASS" ]; then
    failures=$((failures + 1))
    verdict=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log || echo "$verdict")
  fi
  printf '%-14s %6.1f s  %s\n' "$test" "$seconds" "$verdict"
  grep '^FIGURE ' $log || true
done

[ $failures -eq 0 ]
