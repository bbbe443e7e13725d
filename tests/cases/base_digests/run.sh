#!/usr/bin/env bash
# Base digests on the release build and on wrong bases
set -uo pipefail

cd "$(dirname "$0")/../../.."
CASES=tests/cases/base_digests
WORK=${BASE_DIGESTS_DIR:-build/base_digests/test}
BUILD=${BASE_BUILD:-build}
DIGESTS=${BASE_DIGESTS:-eco/base_digests.txt}
PYTHON=${PYTHON_EXE:-python3}
FILES=(lrx_link/final/6_final.v lrx_link/final/6_final.def lrx_link/final/6_final.odb lrx_link/final/6_final.gds
       lrx_top/final/6_final.v lrx_top/final/6_final.def lrx_top/final/6_final.odb lrx_top/final/6_final.gds)

# check the inputs
missing=0
for file in "$DIGESTS" "${FILES[@]/#/$BUILD/}"; do
  if [[ ! -f $file ]]; then
    echo "base_digests test: input $file not found"
    missing=1
  fi
done
if [[ $missing == 1 ]]; then
  echo "base_digests test: FAIL, inputs missing"
  exit 1
fi

mkdir -p "$WORK"
passed=0
failed=0

# Run the check once and hold it to the verdict expected: PASS, or FAIL with
# a reason and a given number of errors.
run_case() {
  local name=$1 expect=$2 reason=$3 errors=$4
  shift 4
  local log=$WORK/$name.log status=0
  echo "base_digests test: $name, expecting $expect${reason:+ ($reason)}"
  "$PYTHON" scripts/base_digests.py "$@" >"$log" 2>&1 || status=$?
  local printed count
  printed=$(tail -n 1 "$log")
  count=$(grep -c "^base_digests: error:" "$log")

  # check the verdict, the exit code and the count of errors
  local good=0
  if [[ $expect == PASS ]]; then
    [[ $status == 0 && $printed == "base_digests: PASS" && $count == 0 ]] && good=1
  else
    [[ $status != 0 && $printed == "base_digests: FAIL ("*"$reason"* && ($errors == any || $count == "$errors") ]] && good=1
  fi
  echo "  exit $status, $count errors: $printed"
  if [[ $good == 1 ]]; then
    echo "  as expected"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "  not as expected; last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# Lay out a build folder of links to the real final files, leaving out the
# ones named.
link_build() {
  local folder=$1 file
  shift
  rm -rf "$folder"
  for file in "${FILES[@]}"; do
    [[ " $* " == *" $file "* ]] && continue
    mkdir -p "$folder/$(dirname "$file")"
    ln -s "$(realpath "$BUILD/$file")" "$folder/$file"
  done
}

# run the release build, with its report
run_case release_base PASS "" 0 --check "$DIGESTS" --build "$BUILD" --report "$WORK/release_base.report"
if [[ $(tail -n 1 "$WORK/release_base.report" 2>/dev/null) != "base_digests: PASS" ]]; then
  echo "  the report $WORK/release_base.report does not end in PASS"
  failed=$((failed + 1))
fi

# change one digest
echo "base_digests test: making $WORK/digest_changed.txt"
awk '$1 == "file" && $3 == "lrx_top/final/6_final.def" { $2 = substr($2, 1, 63) ($2 ~ /0$/ ? "1" : "0") } { print }' \
  "$DIGESTS" >"$WORK/digest_changed.txt"
diff "$DIGESTS" "$WORK/digest_changed.txt" | grep '^[<>]' | sed 's/^/  /'
run_case digest_changed FAIL "lrx_top/final/6_final.def differs" 1 --check "$WORK/digest_changed.txt" --build "$BUILD"

# leave a final file out of the build
echo "base_digests test: making $WORK/file_missing, without lrx_link/final/6_final.v"
link_build "$WORK/file_missing" lrx_link/final/6_final.v
run_case file_missing FAIL "lrx_link/final/6_final.v missing" 1 --check "$DIGESTS" --build "$WORK/file_missing"

# cut the digest file at a line end, and inside a line
echo "base_digests test: making $WORK/truncated.txt and $WORK/cut_in_line.txt"
head -n 200 "$DIGESTS" >"$WORK/truncated.txt"
{ head -n 99 "$DIGESTS"; sed -n 100p "$DIGESTS" | head -c 40; } >"$WORK/cut_in_line.txt"
run_case truncated FAIL "is incomplete, it has no end line" 1 --check "$WORK/truncated.txt" --build "$BUILD"
run_case cut_in_line FAIL "line 100 cannot be read" 1 --check "$WORK/cut_in_line.txt" --build "$BUILD"

# drop a file's line and keep the count
echo "base_digests test: making $WORK/line_dropped.txt"
grep -v "^file [0-9a-f]* lrx_link/final/6_final.odb$" "$DIGESTS" >"$WORK/line_dropped.txt"
run_case line_dropped FAIL "end line counts" 1 --check "$WORK/line_dropped.txt" --build "$BUILD"

# read no digest file
run_case digests_absent FAIL "cannot read $WORK/absent.txt" 1 --check "$WORK/absent.txt" --build "$BUILD"

# Move one shape of the partition's own cell in a copy of its GDS. A copy
# that cannot be made leaves the case without its GDS, so the case fails.
echo "base_digests test: making $WORK/shape_moved"
link_build "$WORK/shape_moved" lrx_link/final/6_final.gds
"$PYTHON" $CASES/move_shape.py --gds "$BUILD/lrx_link/final/6_final.gds" --cell lrx_link \
  --out "$WORK/shape_moved/lrx_link/final/6_final.gds" >"$WORK/shape_moved.edit.log" 2>&1 \
  || echo "  could not make it, last lines of $WORK/shape_moved.edit.log:"
tail -n 3 "$WORK/shape_moved.edit.log" | sed 's/^/  /'
run_case shape_moved FAIL "lrx_link/final/6_final.gds cell lrx_link differs" 1 --check "$DIGESTS" --build "$WORK/shape_moved"

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
