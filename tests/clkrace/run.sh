#!/usr/bin/env bash
# Run the bench with both divider models and compare the runs
set -uo pipefail

cd "$(dirname "$0")/../.."
WORK=${CLKRACE_DIR:-build/clkrace}
RTL=${RTL:-rtl}
TB=${TB:-tb}
JOBS=${CLKRACE_JOBS:-4}

mkdir -p "$WORK"
for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "clkrace: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Collect the runs of the bench and the extra bench
mapfile -t runs < <(python3 - <<'PY'
import json, tomllib
runs = json.load(open("designs/lrx_top.json"))["bench"]["plusargs"]
with open("signoff/lrx_top.toml", "rb") as f:
    for extra in tomllib.load(f).get("extra_bench", []):
        runs += extra["plusargs"]
print("\n".join(runs))
PY
)
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "clkrace: no bench runs found"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "clkrace: ${#runs[@]} runs, RTL from $RTL"

# Build one bench for each divider model
build() {
  local name=$1 clkgen=$2
  local files=()
  for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/lrx_top.json'))['files']))"); do
    file=$RTL/${file#rtl/}
    if [[ $(basename "$file") == lrx_clkgen.sv ]]; then
      file=$clkgen
    fi
    files+=("$file")
  done
  echo "clkrace: building $name with $clkgen"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$JOBS" \
    --Mdir "$WORK/$name" --top-module lrx_tb -o bench -I"$TB" -I"$RTL" \
    tests/clkphase/INVx2_ASAP7_75t_R.sv tests/clkphase/AO22x2_ASAP7_75t_R.sv \
    tests/clkphase/ICGx1_ASAP7_75t_R.sv "${files[@]}" "$RTL"/macro/fakeregfile_64x64.sv \
    "$TB"/lrx_tb_pkg.sv "$TB"/tb_far_end.sv "$TB"/tb_switch.sv "$TB"/tb_score.sv \
    "$TB"/tb_ring_host.sv "$TB"/lrx_tb.sv >"$WORK/$name.build.log" 2>&1
}

if ! build flop "$RTL/lrx_clkgen.sv" || ! build same_step tests/clkrace/lrx_clkgen_same_step.sv; then
  echo "clkrace: build failed, see $WORK/*.build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each case with both models
passed=0
failed=0
for run in "${runs[@]}"; do
  tag=$(echo "$run" | tr -d '+' | tr ' =' ',-')
  for name in flop same_step; do
    # shellcheck disable=SC2086
    timeout 300 "$WORK/$name/bench" $run +period_ns=0.8889 \
      >"$WORK/$tag.$name.log" 2>&1
  done
  # Drop the simulator's own report lines, which carry wall times
  for name in flop same_step; do
    grep -v -e '^- ' -e '^$' "$WORK/$tag.$name.log" >"$WORK/$tag.$name.out"
  done
  verdict_flop=$(tail -n 1 "$WORK/$tag.flop.out")
  verdict_same=$(tail -n 1 "$WORK/$tag.same_step.out")
  if [[ $verdict_flop == "BENCH PASS" && $verdict_same == "BENCH PASS" ]] \
      && cmp -s "$WORK/$tag.flop.out" "$WORK/$tag.same_step.out"; then
    echo "clkrace: $run: both models pass with the same output"
    passed=$((passed + 1))
  else
    echo "clkrace: $run: flop model '$verdict_flop', same-step model '$verdict_same'"
    diff "$WORK/$tag.flop.out" "$WORK/$tag.same_step.out" | head -n 6 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
