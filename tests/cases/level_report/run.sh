#!/usr/bin/env bash
# Level report on the final layouts and on bad inputs
set -uo pipefail

cd "$(dirname "$0")/../../.."
CASES=tests/cases/level_report
WORK=${LEVEL_REPORT_DIR:-build/level_report/test}
LINK_ODB=${LINK_ODB:-build/lrx_link/final/6_final.odb}
LINK_REPORT=${LINK_REPORT:-build/signoff/lrx_link/report.json}
TOP_ODB=${TOP_ODB:-build/lrx_top/final/6_final.odb}
TOP_REPORT=${TOP_REPORT:-build/signoff/lrx_top/report.json}

mkdir -p "$WORK"
passed=0
failed=0

# Run the report once and hold it to the verdict expected: PASS, FAIL with
# a reason, or ANY, which only asks that the exit code agree with the verdict.
run_case() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local out=$WORK/$name.txt log=$WORK/$name.log status=0
  echo "level_report test: $name, expecting $expect${reason:+ ($reason)}"
  openroad -exit -no_init -no_splash -python scripts/level_report.py "$@" --out "$out" >"$log" 2>&1 || status=$?
  local printed written
  printed=$(tail -n 1 "$log")
  written=$(tail -n 1 "$out" 2>/dev/null || true)

  # check the verdict, the exit code and that both copies agree
  local good=0
  if [[ $printed != "$written" ]]; then
    echo "  stdout ends with '$printed' but $out with '$written'"
  elif [[ $expect == PASS ]]; then
    [[ $status == 0 && $printed == "level_report: PASS" ]] && good=1
  elif [[ $expect == FAIL ]]; then
    [[ $status != 0 && $printed == "level_report: FAIL ("* && $printed == *"$reason"* ]] && good=1
  elif [[ $printed == "level_report: PASS" ]]; then
    [[ $status == 0 ]] && good=1
  else
    [[ $status != 0 && $printed == "level_report: FAIL ("* ]] && good=1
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

# list the partition's cases
link=(--level lrx_link --odb "$LINK_ODB")
run_case link_final PASS "" "${link[@]}" --signoff-report "$LINK_REPORT"
run_case link_ir_over FAIL "IR drop 1.380% over 1%" "${link[@]}" --signoff-report $CASES/ir_over.json
run_case link_ir_open FAIL "sign-off check ir is open" "${link[@]}" --signoff-report $CASES/ir_open.json
run_case link_ir_missing FAIL "no IR drop figure" "${link[@]}" --signoff-report $CASES/ir_missing.json
run_case link_no_report FAIL "not found" "${link[@]}" --signoff-report $CASES/absent.json
run_case link_slvt_low FAIL "SLVT share" "${link[@]}" --signoff-report "$LINK_REPORT" --slvt-limit 10

# run the top where it has a final layout
if [[ -f $TOP_ODB ]]; then
  run_case top_final ANY "" --level lrx_top --odb "$TOP_ODB" --signoff-report "$TOP_REPORT"
else
  echo "level_report test: no $TOP_ODB, lrx_top not run"
fi

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
