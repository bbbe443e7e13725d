#!/usr/bin/env bash
# Project test run
#
# The steps run in four lanes side by side. Each lane runs its steps one after
# another, and no two lanes share a build folder:
#   link     the partition's flow through placement and the checks on it
#            (build/lrx_link, build/signoff_early/lrx_link)
#   top      the top's synthesis and early sign-off, then the sign-off bench,
#            the bench with the gates' clock order and the powerup test
#            (build/lrx_top/synth, build/signoff_early/lrx_top,
#            build/ci/top_bench, build/ci/link_bench, build/ci/clkrace,
#            build/ci/powerup)
#   mutants  mutants and coverage (build/ci/top_mutants)
#   sim      the model's tests, the clock-phase and four-state simulations,
#            the equivalence checks and the view against flat comparison on
#            its test reports (build/clkphase, build/fourstate, build/equiv,
#            build/view_flat_test)
# Thread counts are pinned so that the lanes together stay near the machine's
# 15 cores: the partition's flow keeps its own 8 threads, the top lane's
# sign-off runs take TOP_JOBS, mutants MUTANT_JOBS, and the partition's early
# sign-off, which comes last, LINK_JOBS.
set -uo pipefail

cd "$(dirname "$0")/.."
ci=build/ci
mkdir -p "$ci"
rm -f "$ci"/*.status
top_jobs=${TOP_JOBS:-3}
mutant_jobs=${MUTANT_JOBS:-5}
link_jobs=${LINK_JOBS:-6}

# print a block of lines without mixing it with another lane's
say() {
    flock "$ci/.print.lock" cat
}

step() {
    local name=$1
    shift
    local log=$ci/$name.log
    echo "=== $name: $*" | say
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo pass >"$ci/$name.status"
        echo "--- $name passed in $((SECONDS - start)) s" | say
    else
        echo fail >"$ci/$name.status"
        { echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log:"; tail -n 25 "$log"; } | say
    fi
}

# require a SIGNOFF verdict that is not FAIL or ERROR
signoff_step() {
    local out=$1 jobs=$2
    shift 2
    signoff run "$@" --out "$out" -j "$jobs" || return 1
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" "$out/report.json") || return 1
    echo "verdict: $verdict"
    [[ $verdict == PASS || $verdict == PARTIAL || $verdict == OPEN ]]
}

link_lane() {
    # partition through global placement
    step link_flow make link-ci
    # floorplan and scan targets on the placed partition
    step link_floorplan make check-floorplan
    # scan shift through every chain of the placed partition
    step scan_link make scan-sim-link
    # early sign-off of the partition
    step early_link make early-link JOBS="$link_jobs"
}

top_lane() {
    # early sign-off of the top
    step early_top make early-top JOBS="$top_jobs"
    # sign-off bench on RTL
    step bench_top signoff_step $ci/top_bench "$top_jobs" signoff/lrx_top.toml --only lock,design,bench
    step bench_link signoff_step $ci/link_bench "$top_jobs" signoff/lrx_link.toml --only lock,design,bench
    # the bench with the divider's clocks in the gates' order
    step clkrace env CLKRACE_DIR=$ci/clkrace CLKRACE_JOBS="$top_jobs" bash tests/clkrace/run.sh
    # the powerup test from deposited and random power-up states
    step powerup env POWERUP_DIR=$ci/powerup POWERUP_JOBS="$top_jobs" bash tests/powerup/run.sh
}

mutant_lane() {
    # mutants and line and branch coverage of the bench
    step mutants signoff_step $ci/top_mutants "$mutant_jobs" signoff/lrx_top.toml --only mutants,coverage
}

sim_lane() {
    # reference model
    step model python3 -m pytest -q tests/model
    # clock-phase and four-state simulations on RTL
    step clkphase make clkphase
    step fourstate make fourstate
    # deskew and gear against release 1.2
    step equiv make equiv
    # the view against flat comparison on good and bad reports
    step view_flat_test make view-flat-test
}

start=$SECONDS

link_lane &
top_lane &
mutant_lane &
sim_lane &
wait

passed=0
failed=0
failures=()
for name in model bench_top bench_link clkrace powerup mutants clkphase fourstate equiv view_flat_test link_flow link_floorplan scan_link early_link early_top; do
    if [[ $(cat "$ci/$name.status" 2>/dev/null) == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "all steps in $((SECONDS - start)) s"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
