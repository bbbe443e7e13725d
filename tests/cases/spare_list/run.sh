#!/usr/bin/env bash
# Spare list on the final layouts, on broken copies and on patched copies
set -uo pipefail

cd "$(dirname "$0")/../../.."
CASES=tests/cases/spare_list
WORK=${SPARE_LIST_DIR:-build/spare_list/test}
LINK_ODB=${LINK_ODB:-build/lrx_link/final/6_final.odb}
TOP_ODB=${TOP_ODB:-build/lrx_top/final/6_final.odb}
BARE_ODB=${BARE_ODB:-build/lrx_link/place/place.odb}
TOP_ECO_ODB=${TOP_ECO_ODB:-}
ECO_PATCH=${ECO_PATCH:-}
OPENROAD=(openroad -exit -no_init -no_splash -python)

# check the inputs
missing=0
for file in "$LINK_ODB" "$TOP_ODB" "$BARE_ODB" $CASES/used.eco ${TOP_ECO_ODB:+"$TOP_ECO_ODB"} ${ECO_PATCH:+"$ECO_PATCH"}; do
  if [[ ! -f $file ]]; then
    echo "spare_list test: input $file not found"
    missing=1
  fi
done
if [[ -n $TOP_ECO_ODB$ECO_PATCH && ( -z $TOP_ECO_ODB || -z $ECO_PATCH ) ]]; then
  echo "spare_list test: TOP_ECO_ODB and ECO_PATCH must be set together"
  missing=1
fi
if [[ $missing == 1 ]]; then
  echo "spare_list test: FAIL, inputs missing"
  exit 1
fi

mkdir -p "$WORK"
passed=0
failed=0

# Run the list once and hold it to the verdict expected: PASS, or FAIL with
# a reason. A passing run must leave a list, a failing one none.
run_case() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local out=$WORK/$name.csv log=$WORK/$name.log status=0
  echo "spare_list test: $name, expecting $expect${reason:+ ($reason)}"
  "${OPENROAD[@]}" scripts/spare_list.py "$@" --out "$out" >"$log" 2>&1 || status=$?
  local printed
  printed=$(tail -n 1 "$log")

  # check the verdict, the exit code and the list
  local good=0
  if [[ $expect == PASS ]]; then
    [[ $status == 0 && $printed == "spare_list: PASS" && -s $out ]] && good=1
  else
    [[ $status != 0 && $printed == "spare_list: FAIL ("* && $printed == *"$reason"* && ! -e $out ]] && good=1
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

# run the final layouts
link=(--level lrx_link --odb "$LINK_ODB")
run_case link_final PASS "" "${link[@]}"
run_case top_final PASS "" --level lrx_top --odb "$TOP_ODB"

# hold both lists to the grid: 12 spares a group, 32 groups in the
# partition and 35 at the top
for expect in "link_final 32" "top_final 35"; do
  read -r name groups <<<"$expect"
  found=$(grep -v "^#" "$WORK/$name.csv" 2>/dev/null | tail -n +2 | cut -d, -f1 | sort -u | wc -l)
  spares=$(grep -v "^#" "$WORK/$name.csv" 2>/dev/null | tail -n +2 | wc -l)
  echo "spare_list test: $name lists $spares spares in $found groups, expecting $((groups * 12)) in $groups"
  if [[ $found == "$groups" && $spares == $((groups * 12)) ]]; then
    passed=$((passed + 1))
  else
    echo "  not as expected"
    failed=$((failed + 1))
  fi
done

# run bad arguments and inputs
run_case link_no_spares FAIL "no spare groups" --level lrx_link --odb "$BARE_ODB"
run_case link_as_top FAIL "database holds lrx_link, not lrx_top" --level lrx_top --odb "$LINK_ODB"
run_case unknown_level FAIL "unknown level lrx_core" --level lrx_core --odb "$LINK_ODB"
run_case no_database FAIL "not found" --level lrx_link --odb $WORK/absent.odb
run_case bad_mix FAIL "cannot parse spare_mix" "${link[@]}" --settings $CASES/bad_mix.tcl

# Make broken copies of the partition's database. A copy that cannot be
# made leaves its case without a database, so the case fails.
edits=(input_moved output_connected clock_pin tie_open spare_missing not_firm)
for edit in "${edits[@]}"; do
  echo "spare_list test: making $WORK/$edit.odb"
  rm -f "$WORK/$edit.odb"
  "${OPENROAD[@]}" $CASES/edit_spares.py --odb "$LINK_ODB" --edit "$edit" --out "$WORK/$edit.odb" \
    >"$WORK/$edit.edit.log" 2>&1 || echo "  could not make it, last lines of $WORK/$edit.edit.log:"
  grep "^edit_spares: \|ERROR" "$WORK/$edit.edit.log" | tail -n 3 | sed 's/^/  /'
done

# run the broken copies
run_case input_moved FAIL "_nand2_0/B is on" --level lrx_link --odb $WORK/input_moved.odb
run_case output_connected FAIL "_inv_0/Y is connected to spare_test_load" --level lrx_link --odb $WORK/output_connected.odb
run_case clock_pin FAIL "_dff_0/CLK is on clock net" --level lrx_link --odb $WORK/clock_pin.odb
run_case tie_open FAIL "_tie_lo is driven by nothing" --level lrx_link --odb $WORK/tie_open.odb
run_case spare_missing FAIL "holds 1 inv, spare_mix asks for 2" --level lrx_link --odb $WORK/spare_missing.odb
run_case not_firm FAIL "_nand2_0 is PLACED, not FIRM" --level lrx_link --odb $WORK/not_firm.odb

# Make patches from the test patch: one without the NAND2, one naming a
# cell that is not a spare, one with a line cut short.
echo "spare_list test: making patches in $WORK from $CASES/used.eco"
made="# made by tests/cases/spare_list/run.sh from $CASES/used.eco"
{ echo "$made"; grep -v "nand2\|^move" $CASES/used.eco; } >"$WORK/dff_only.eco"
{ echo "$made"; cat $CASES/used.eco; echo "spare u_ring/_0916_ A eco_trial_q"; } >"$WORK/not_spare.eco"
{ echo "$made"; cat $CASES/used.eco; echo "spare spare_strip_r0c0_inv_0 A"; } >"$WORK/bad_line.eco"
bad_line=$(wc -l <"$WORK/bad_line.eco")

# wire copies of the top's database as the test patches say
for patch in $CASES/used.eco $WORK/dff_only.eco; do
  name=top_$(basename "$patch" .eco)
  echo "spare_list test: making $WORK/$name.odb from $patch"
  rm -f "$WORK/$name.odb"
  "${OPENROAD[@]}" $CASES/edit_spares.py --odb "$TOP_ODB" --edit patch --patch "$patch" --out "$WORK/$name.odb" \
    >"$WORK/$name.edit.log" 2>&1 || echo "  could not make it, last lines of $WORK/$name.edit.log:"
  grep "^edit_spares: \|ERROR" "$WORK/$name.edit.log" | tail -n 3 | sed 's/^/  /'
done

# run the patched copies
top_used=(--level lrx_top --odb $WORK/top_used.odb)
run_case patch_wired PASS "" "${top_used[@]}" --patch $CASES/used.eco
uses=$(grep -c ",used," $WORK/patch_wired.csv 2>/dev/null)
echo "  $uses spares listed as used in $WORK/patch_wired.csv, expecting 2"
if [[ $uses != 2 ]]; then
  echo "  not as expected"
  failed=$((failed + 1))
fi
run_case used_without_patch FAIL "input spare_strip_r0c0_nand2_0/A is on u_ring/_0414_, not on spare_strip_r0c0_tie_lo" \
  "${top_used[@]}"
run_case used_not_named FAIL "spare_strip_r0c0_nand2_0/A is on u_ring/_0414_, not on spare_strip_r0c0_tie_lo, and the patch does not name the spare" \
  "${top_used[@]}" --patch $WORK/dff_only.eco
run_case named_on_tie FAIL "spare_strip_r0c0_nand2_0/A is on spare_strip_r0c0_tie_lo, not on u_ring/_0414_ as patch line" \
  --level lrx_top --odb $WORK/top_dff_only.odb --patch $CASES/used.eco
run_case patch_not_spare FAIL "names u_ring/_0916_, which is not a spare cell" "${top_used[@]}" --patch $WORK/not_spare.eco
run_case patch_bad_line FAIL "patch line $bad_line cannot be read" "${top_used[@]}" --patch $WORK/bad_line.eco
run_case patch_absent FAIL "patch $WORK/absent.eco not found" "${top_used[@]}" --patch $WORK/absent.eco

# run the changed top with its patch, when both are given
if [[ -n $TOP_ECO_ODB ]]; then
  run_case top_eco PASS "" --level lrx_top --odb "$TOP_ECO_ODB" --patch "$ECO_PATCH"
else
  echo "spare_list test: top_eco not run, since TOP_ECO_ODB and ECO_PATCH are not set"
fi

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
