#!/usr/bin/env bash
# Metal ECO stage on bad patches and edited databases
set -uo pipefail

cd "$(dirname "$0")/../../.."
CASES=tests/cases/eco_patch
WORK=${ECO_TEST_DIR:-build/lrx_top_eco/patch_test}
START=${ECO_START:-build/lrx_top/final/6_final.odb}
PATCHED=${ECO_PATCHED_NETLIST:-build/lrx_top_eco/final/6_final.v}
TRIAL=${ECO_PATCH:-eco/trial.eco}
OPENROAD=(openroad -exit -no_init -no_splash -python)
PYTHON=${PYTHON_EXE:-python3}
STAGE=flow/scripts/eco_metal.py
LIBERTY=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# check the inputs
missing=0
for file in "$START" "${START%.odb}.v" "${START%.odb}.def" "$PATCHED" "$TRIAL"; do
  if [[ ! -f $file ]]; then
    echo "eco_patch test: input $file not found"
    missing=1
  fi
done
if [[ $missing == 1 ]]; then
  echo "eco_patch test: FAIL, inputs missing"
  exit 1
fi
mkdir -p "$WORK"
passed=0
failed=0

# Run one step of the stage and hold it to the verdict expected: PASS, or
# FAIL with a reason. A passing step must leave its output, and a failing
# one none, where an output is given.
run_case() {
  local name=$1 command=$2 expect=$3 reason=$4 output=$5
  shift 5
  local log=$WORK/$name.log status=0
  echo "eco_patch test: $name, expecting $expect${reason:+ ($reason)}"
  [[ -n $output ]] && rm -f "$output"
  "${OPENROAD[@]}" $STAGE "$command" "$@" >"$log" 2>&1 || status=$?
  local printed
  printed=$(tail -n 1 "$log")

  # check the verdict, the exit code, the reason and the output
  local good=0
  if [[ $expect == PASS ]]; then
    [[ $status == 0 && $printed == "eco_metal: $command PASS" && -s $output ]] && good=1
  else
    [[ $status != 0 && $printed == "eco_metal: $command FAIL ("* ]] && grep -qF -- "$reason" "$log" \
      && [[ -z $output || ! -e $output ]] && good=1
  fi
  echo "  exit $status: $printed"
  if [[ $good == 1 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "  not as expected; last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# apply one patch to a start
apply_case() {
  local name=$1 start=$2 expect=$3 reason=$4
  run_case "$name" apply "$expect" "$reason" "$WORK/$name.odb" --start "$start" \
    --patch "$CASES/${5:-$name}.eco" --odb "$WORK/$name.odb" --def "$WORK/$name.def" --plan "$WORK/$name.json"
}

# run the patches
apply_case good "$START" PASS ""
apply_case good_move "$START" PASS ""
apply_case not_spare "$START" FAIL "is not a spare cell"
apply_case move_spare "$START" FAIL "spare_strip_r0c2_inv_0 is a spare cell, which takes 'spare', not 'move'"
apply_case pin_twice "$START" FAIL "spare_strip_r0c2_inv_0/A is named twice (line 2)"
apply_case missing_net "$START" FAIL "net eco_test_undeclared does not exist and is not declared"
apply_case net_exists "$START" FAIL "declared net lnk_run[0] exists already"
apply_case move_from "$START" FAIL "is on g_col[0].u_seq/_0188_, not on lnk_run[0]"
apply_case two_drivers "$START" FAIL "would be driven by"
apply_case bad_line "$START" FAIL "line 2: unknown statement 'connect'"
apply_case spare_used "$WORK/good.odb" FAIL "spare_strip_r0c2_inv_0/A is already off its tie net (on lnk_run[0])" good

# Make edited copies of the start. A copy that cannot be made leaves its
# case without a database, so the case fails.
for edit in move unwire; do
  echo "eco_patch test: making $WORK/$edit.odb"
  rm -f "$WORK/$edit.odb"
  "${OPENROAD[@]}" $CASES/edit_copy.py --odb "$START" --edit $edit --out "$WORK/$edit.odb" \
    >"$WORK/$edit.edit.log" 2>&1 || echo "  could not make it, last lines of $WORK/$edit.edit.log:"
  grep "^edit_copy: \|ERROR" "$WORK/$edit.edit.log" | tail -n 3 | sed 's/^/  /'
done

# compare databases with the start
check_case() {
  local name=$1 result=$2 expect=$3 reason=$4 report=$WORK/check_$1.txt
  shift 4
  # a failing comparison keeps its report, which lists the differences
  run_case "check_$name" check "$expect" "$reason" "$([[ $expect == PASS ]] && echo "$report")" \
    --start "$START" --result "$result" --report "$report" "$@"
}
check_case same "$START" PASS ""
check_case moved "$WORK/move.odb" FAIL "instance g_col[0].u_seq/state[1]\$_SDFFE_PP0P_: location"
check_case unwired "$WORK/unwire.odb" FAIL "net g_col[0].u_seq/_0187_ is not a patch net and its wiring changed"
check_case unrouted "$WORK/good.odb" FAIL "patch net lnk_run[0] leaves 6 terms open" --plan "$WORK/good.json"
check_case markers "$START" FAIL "2 router DRC markers in $CASES/drc_markers.rpt" --drc $CASES/drc_markers.rpt
check_case no_report "$START" FAIL "router report $WORK/absent.rpt not found" --drc "$WORK/absent.rpt"
check_case antennas "$START" FAIL "antenna check of the patch nets gave 3" --routed $CASES/antennas.json

# mend corner-spacing markers in routed wires: the patch's plan and a wire
# of lnk_run[0] on M2 whose left end misses a held end by 1 nm
mend_case() {
  local name=$1 report=$2 expect=$3 reason=$4
  run_case "mend_$name" mend "$expect" "$reason" "$WORK/mend_$name.json" --odb "$WORK/good.odb" \
    --plan "$WORK/good.json" --wires $CASES/mend_wires.json --report "$report" --out "$WORK/mend_$name.json"
}
mend_case corner $CASES/mend_corner.rpt PASS ""
if [[ -s $WORK/mend_corner.json ]] && grep -q "mended lnk_run\[0\] on M2: shape 99991 99999 100209 100017 runs on to 99988" \
     "$WORK/mend_corner.log"; then
  echo "  the wire runs on to 2 nm past the held end"
else
  echo "  the mended wire is not the one expected"
  passed=$((passed - 1)); failed=$((failed + 1))
fi
mend_case other $CASES/mend_other.rpt FAIL "is no corner spacing, which the stage can't mend"
mend_case far $CASES/mend_far.rpt FAIL "no patch wire has a corner at it"
mend_case unread $CASES/mend_unread.rpt FAIL "cannot read the line"
mend_case empty $CASES/mend_empty.rpt FAIL "lists no marker to mend"
mend_case no_report "$WORK/absent.rpt" FAIL "$WORK/absent.rpt not found"

# Find the trial's terms by function on the start, on the patched top and
# with a spare group that does not exist. Only the start has them.
terms_case() {
  local name=$1 netlist=$2 expect=$3 reason=$4
  shift 4
  local log=$WORK/terms_$name.log patch=$WORK/terms_$name.eco status=0
  echo "eco_patch test: terms_$name, expecting $expect${reason:+ ($reason)}"
  rm -f "$patch"
  "$PYTHON" scripts/eco_terms.py --netlist "$netlist" --def "${START%.odb}.def" --liberty-dir "$LIBERTY" \
    --out "$WORK/terms_$name.txt" --patch "$patch" "$@" >"$log" 2>&1 || status=$?
  local printed good=0
  printed=$(tail -n 1 "$log")
  if [[ $expect == PASS ]]; then
    [[ $status == 0 && $printed == "eco_terms: PASS" && -s $patch ]] && good=1
  else
    [[ $status != 0 && $printed == "eco_terms: FAIL ("* && ! -e $patch ]] && grep -qF -- "$reason" "$log" && good=1
  fi
  echo "  exit $status: $printed"
  if [[ $good == 1 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "  not as expected; last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}
terms_case start "${START%.odb}.v" PASS ""
if diff <(grep -v "^#" "$WORK/terms_start.eco" 2>/dev/null) <(grep -v "^#" "$TRIAL") >"$WORK/terms_start.diff"; then
  echo "  the patch found equals $TRIAL"
else
  echo "  the patch found differs from $TRIAL, see $WORK/terms_start.diff"
  passed=$((passed - 1)); failed=$((failed + 1))
fi
terms_case patched "$PATCHED" FAIL "column 0: 0 pins bring LINK_DOWN itself into STATUS bit 10, expected 1"
terms_case no_group "${START%.odb}.v" FAIL "column 1: no spare group spare_strip_r9c9 in the DEF" --group 1=spare_strip_r9c9

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
