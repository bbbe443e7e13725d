#!/usr/bin/env bash
# Mask comparison on the trial patch's GDS and on inputs that must fail it
set -uo pipefail

cd "$(dirname "$0")/../../.."
WORK=${MASK_DIFF_DIR:-build/mask_diff/test}
BEFORE=${BEFORE_GDS:-build/lrx_top/final/6_final.gds}
AFTER=${AFTER_GDS:-build/lrx_top_eco/final/6_final.gds}
PYTHON=${PYTHON_EXE:-python3}
NAMES=${ECO_LAYER_NAMES:?ECO_LAYER_NAMES is not set}

for file in "$BEFORE" "$AFTER"; do
  if [[ ! -f $file ]]; then
    echo "mask_diff test: FAIL, input $file not found"
    exit 1
  fi
done
mkdir -p "$WORK"
passed=0
failed=0

# Run the comparison once and hold it to the verdict expected
run_case() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$WORK/$name.log status=0
  echo "mask_diff test: $name, expecting $expect${reason:+ ($reason)}"
  "$PYTHON" scripts/mask_diff.py --layer-names "$NAMES" --out "$WORK/$name.txt" "$@" >"$log" 2>&1 || status=$?
  local printed
  printed=$(tail -n 1 "$log")
  echo "  exit $status: $printed"
  if { [[ $expect == PASS && $status == 0 && $printed == "mask_diff: PASS"* ]]; } ||
     { [[ $expect == FAIL && $status != 0 && $(cat "$log") == *"$reason"* ]]; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 10 "$log" | sed 's/^/    /'
  fi
}

# the trial, with the signal layers allowed
run_case trial PASS "" --before "$BEFORE" --after "$AFTER" --allow M1,M2,M3,M4,M5,M6,M7,V0,V1,V2,V3,V4,V5,V6

# the trial with M2 held, which the patch changes
run_case m2_held FAIL "layer M2 of cell lrx_top differs" --before "$BEFORE" --after "$AFTER" --allow M1,M3,M4,M5,M6,M7,V0,V1,V2,V3,V4,V5,V6

# Move one shape on a base layer of the spare inverter's cell in a copy of
# the changed top. A copy that cannot be made leaves the case without its
# file, so the case fails.
echo "mask_diff test: making $WORK/base_moved.gds"
rm -f "$WORK/base_moved.gds"
"$PYTHON" tests/cases/base_digests/move_shape.py --gds "$AFTER" --cell INVx2_ASAP7_75t_L \
  --out "$WORK/base_moved.gds" >"$WORK/base_moved.edit.log" 2>&1 \
  || echo "  could not make it, last lines of $WORK/base_moved.edit.log:"
tail -n 2 "$WORK/base_moved.edit.log" | sed 's/^/  /'
run_case base_moved FAIL "layer (1, 0) of cell INVx2_ASAP7_75t_L differs" --before "$BEFORE" --after "$WORK/base_moved.gds" \
  --allow M1,M2,M3,M4,M5,M6,M7,V0,V1,V2,V3,V4,V5,V6

# a missing file
run_case missing FAIL "not found" --before "$BEFORE" --after "$WORK/absent.gds" --allow M1

# a file that is not GDS
echo "not a layout" > "$WORK/bad.gds"
run_case not_gds FAIL "cannot be read as GDS" --before "$BEFORE" --after "$WORK/bad.gds" --allow M1

echo "mask_diff test: $passed passed, $failed failed"
[[ $failed == 0 ]]
