#!/usr/bin/env bash
# Release picture on small DEFs, bad inputs and the final layouts
set -uo pipefail

cd "$(dirname "$0")/../../.."
CASES=tests/cases/release_picture
WORK=${RELEASE_PICTURE_DIR:-build/release_picture/test}
PLATFORM=${FLOW_HOME:?FLOW_HOME must name the flow}/platforms/asap7
PYTHON=${PYTHON_EXE:?PYTHON_EXE must name KLayout Python}
TOP_DEF=${TOP_DEF:-build/lrx_top/final/6_final.def}
LINK_DEF=${LINK_DEF:-build/lrx_link/final/6_final.def}
LINK_LEF=${LINK_LEF:-build/lrx_link/views/lrx_link.lef}
LEFS=("$PLATFORM/lef/asap7_tech_1x_201209.lef")
for vt in R L SL; do
  LEFS+=("$PLATFORM/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
LEFS+=("$PLATFORM/lef/fakeregfile_64x64.lef")

mkdir -p "$WORK"
passed=0
failed=0

# run the script and hold it to PASS or to FAIL with the reason given
run_case() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$WORK/$name.log status=0
  echo "release_picture test: $name, expecting $expect${reason:+ ($reason)}"
  rm -f "$WORK/$name.png"
  "$PYTHON" scripts/release_picture.py "$@" --out "$WORK/$name.png" >"$log" 2>&1 || status=$?
  local last
  last=$(tail -n 1 "$log")
  local good=0
  if [[ $expect == PASS ]]; then
    [[ $status == 0 && -s $WORK/$name.png ]] && ! grep -q "not found in LEF" "$log" && good=1
  else
    [[ $status != 0 && $last == "release picture failed: "*"$reason"* ]] && good=1
  fi
  echo "  exit $status: $last"
  if [[ $good == 1 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "  not as expected; last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# make the bad inputs from the small DEFs
grep -v "u_deskew\|u_gear" $CASES/link_gates.def >"$WORK/old_gates.def"
grep -v "u_gear" $CASES/link_gates.def >"$WORK/no_gear.def"
sed 's/( 122580 61290 )/( 122580 62370 )/' $CASES/link_gates.def >"$WORK/taller.def"
grep -v "lrx_link" $CASES/top_copies.def >"$WORK/no_copies.def"

# list the cases on the small DEFs
small=(--top $CASES/top_copies.def "${LEFS[@]}" $CASES/lrx_link.lef)
run_case small PASS "" --link $CASES/link_gates.def "${small[@]}"
run_case old_gates FAIL "no new clock gate in u_deskew" --link "$WORK/old_gates.def" "${small[@]}"
run_case no_gear FAIL "no new clock gate in u_gear" --link "$WORK/no_gear.def" "${small[@]}"
run_case no_link FAIL "absent.def not found" --link $CASES/absent.def "${small[@]}"
run_case no_lef FAIL "absent.lef not found" --link $CASES/link_gates.def "${small[@]}" $CASES/absent.lef
run_case taller FAIL "but the LEF of lrx_link gives 122580 x 61290" --link "$WORK/taller.def" "${small[@]}"
run_case no_copies FAIL "places no lrx_link" --link $CASES/link_gates.def --top "$WORK/no_copies.def" \
  "${LEFS[@]}" $CASES/lrx_link.lef

# run the final layouts where both levels have them
if [[ -f $TOP_DEF && -f $LINK_DEF ]]; then
  run_case final PASS "" --top "$TOP_DEF" --link "$LINK_DEF" "${LEFS[@]}" "$LINK_LEF"
else
  echo "release_picture test: no $TOP_DEF or $LINK_DEF, final layouts not run"
fi

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
