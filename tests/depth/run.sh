#!/usr/bin/env bash
# train_delay at every accepted deskew depth
set -uo pipefail

cd "$(dirname "$0")/../.."
WORK=${DEPTH_DIR:-build/depth}
RTL=${RTL:-rtl}
TB=${TB:-tb}
JOBS=${DEPTH_JOBS:-4}
DEPTHS=${DEPTHS:-"2 3 4 5 6"}
SEED=${DEPTH_SEED:-29}

mkdir -p "$WORK"
for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "depth: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Take the RTL list of the design
mapfile -t files < <(python3 -c "
import json
for name in json.load(open('designs/lrx_top.json'))['files']:
    print('$RTL/' + name.removeprefix('rtl/'))
")
if [[ ${#files[@]} -eq 0 ]]; then
  echo "depth: no RTL files found"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "depth: depths $DEPTHS, RTL from $RTL"

passed=0
failed=0
for depth in $DEPTHS; do
  # Build the bench at this depth
  echo "depth $depth: building"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$JOBS" +define+LRX_DESKEW_DEPTH="$depth" \
      --Mdir "$WORK/depth$depth" --top-module lrx_tb -o bench \
      tests/clkphase/INVx2_ASAP7_75t_R.sv tests/clkphase/AO22x2_ASAP7_75t_R.sv \
      tests/clkphase/ICGx1_ASAP7_75t_R.sv "${files[@]}" "$RTL"/macro/fakeregfile_64x64.sv \
      "$TB"/lrx_tb_pkg.sv "$TB"/tb_far_end.sv "$TB"/tb_switch.sv "$TB"/tb_score.sv \
      "$TB"/tb_ring_host.sv "$TB"/lrx_tb.sv >"$WORK/depth$depth.build.log" 2>&1; then
    echo "depth $depth: build failed, see $WORK/depth$depth.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the test and read its verdict
  echo "depth $depth: running train_delay"
  timeout 300 "$WORK/depth$depth/bench" +test=train_delay +seed="$SEED" +period_ns=0.8889 \
    >"$WORK/depth$depth.log" 2>&1
  code=$?
  grep -v -e '^- ' -e '^$' "$WORK/depth$depth.log" >"$WORK/depth$depth.out"
  verdict=$(tail -n 1 "$WORK/depth$depth.out")
  if [[ $code -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$WORK/depth$depth.out" \
      && grep -q "DESKEW_DEPTH $depth:" "$WORK/depth$depth.out"; then
    echo "depth $depth: pass"
    passed=$((passed + 1))
  else
    [[ $code -eq 124 ]] && verdict="time-out"
    echo "depth $depth: FAIL (exit $code, '$verdict'), see $WORK/depth$depth.log"
    grep -m 3 "^ERROR" "$WORK/depth$depth.out" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
