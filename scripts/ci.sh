#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > build/ci/$name.log 2>&1; then
        tail -n 3 build/ci/$name.log
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -n 40 build/ci/$name.log
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# SOURCES
signoff run signoff/cta.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_sources \
    > build/ci/signoff_sources.log 2>&1 &
sources_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
step model_test make model-test
step bench_monitor scripts/run_bench.sh
step bench_monitor_fault make bench-monitor-fault
step reset_sim make reset-sim
step place make place
step early signoff run signoff/cta.toml --early build/cta/3_place.odb --out build/ci/signoff_early
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-fault
step antenna_strict_fault make antenna-strict-fault

echo "== signoff_sources"
if wait $sources_pid; then
    grep -E "^(PASS|FAIL|SIGNOFF)" build/ci/signoff_sources.log
    echo "PASS signoff_sources"
    passed=$((passed + 1))
else
    tail -n 40 build/ci/signoff_sources.log
    echo "FAIL signoff_sources"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
