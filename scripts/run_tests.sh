#!/usr/bin/env bash
# Project test run
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 25 "$log"
    fi
}

# require a SIGNOFF verdict that is not FAIL or ERROR
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" -j "${JOBS:-8}" || return 1
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json") || return 1
    echo "verdict: $verdict"
    [[ $verdict == PASS || $verdict == PARTIAL || $verdict == OPEN ]]
}

# reference model
step model python3 -m pytest -q tests/model

# sign-off bench on RTL
step bench_top signoff_step build/ci/top_bench signoff/lrx_top.toml --only lock,design,bench
step bench_link signoff_step build/ci/link_bench signoff/lrx_link.toml --only lock,design,bench

# mutants and line and branch coverage of the bench
step mutants signoff_step build/ci/top_mutants signoff/lrx_top.toml --only mutants,coverage

# clock-phase simulation
step clkphase bash tests/clkphase/run.sh

# four-state reset simulation
step fourstate bash tests/fourstate/run.sh

# partition through global placement
step link_flow make link-ci

# floorplan and scan targets on the placed partition
step link_floorplan make check-floorplan

# scan shift through every chain of the placed partition
step scan_link make scan-sim-link

# early sign-off on both levels
step early_link make early-link
step early_top make early-top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
