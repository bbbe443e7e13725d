#!/usr/bin/env bash
# The powerup test from deposited and from random power-up states
set -uo pipefail

cd "$(dirname "$0")/../.."
WORK=${POWERUP_DIR:-build/powerup}
RTL=${RTL:-rtl}
TB=${TB:-tb}
JOBS=${POWERUP_JOBS:-4}
RUNS=${POWERUP_RUNS:-100}

mkdir -p "$WORK"
for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "powerup: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Take the design's RTL and bench files
mapfile -t files < <(python3 - "$RTL" "$TB" <<'PY'
import json, sys
design = json.load(open("designs/lrx_top.json"))
for name in design["files"]:
    print(sys.argv[1] + "/" + name.removeprefix("rtl/"))
for name in design["bench"]["files"]:
    print(sys.argv[2] + "/" + name.removeprefix("tb/"))
PY
)
states=$(sed -n 's/^ *localparam int STATES = \([0-9]*\);/\1/p' "$TB/tb_powerup_state.sv")
if [[ ${#files[@]} -eq 0 || -z $states ]]; then
  echo "powerup: no design files or no power-up states found"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "powerup: $states deposited states and $RUNS random starts, RTL from $RTL"

# Build the bench with the state module as a second top
# Without --top-module, Verilator keeps every top once MULTITOP is waived.
echo "powerup: building"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --x-initial unique --x-assign unique \
    -j "$JOBS" --Mdir "$WORK/obj" -o bench -I"$TB" -I"$RTL" \
    tests/clkphase/INVx2_ASAP7_75t_R.sv tests/clkphase/AO22x2_ASAP7_75t_R.sv \
    tests/clkphase/ICGx1_ASAP7_75t_R.sv "$RTL"/macro/fakeregfile_64x64.sv "${files[@]}" \
    "$TB"/tb_powerup_state.sv >"$WORK/build.log" 2>&1; then
  echo "powerup: build failed, see $WORK/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one start and print its verdict
run_one() {
  local tag=$1
  shift
  timeout 300 "$WORK/obj/bench" +test=powerup +seed=36 +period_ns=0.8889 "$@" >"$WORK/$tag.log" 2>&1
  grep -v -e '^- ' -e '^$' "$WORK/$tag.log" >"$WORK/$tag.out"
  if [[ $(tail -n 1 "$WORK/$tag.out") == "BENCH PASS" ]]; then
    echo "powerup: $tag: pass"
  else
    echo "powerup: $tag: $(grep -m 1 -e '^ERROR' -e '%Fatal' -e '%Error' "$WORK/$tag.out" || tail -n 1 "$WORK/$tag.out")"
  fi
}

# Run the deposited states, then the random starts, four at a time
tags=()
for state in $(seq 1 "$states"); do
  tags+=("state$state")
  run_one "state$state" +state="$state" &
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n
  done
done
for start in $(seq 1 "$RUNS"); do
  tags+=("random$start")
  run_one "random$start" +verilator+rand+reset+2 +verilator+seed+"$start" &
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n
  done
done
wait

# Count the verdicts
passed=0
failed=0
failing=()
for tag in "${tags[@]}"; do
  if [[ -f $WORK/$tag.out && $(tail -n 1 "$WORK/$tag.out") == "BENCH PASS" ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failing+=("$tag")
  fi
done
if [[ $failed -gt 0 ]]; then
  echo "powerup: failed: ${failing[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
