#!/usr/bin/env bash
# Deskew and gear against release 1.2
set -uo pipefail

cd "$(dirname "$0")/../.."
WORK=${EQUIV_DIR:-build/equiv}
CASES=tests/cases/equiv

# Bounded depth in solver steps, two for each lclk cycle
DEPTH=${EQUIV_DEPTH:-32}

# Set to 0 to leave out the unbounded proofs. The gear's took 1,790 s on its
# own on a 15-core 2.0 GHz machine, and ran out of 1,800 s beside other runs,
# so each run gets 3,600 s; a run that ends without a verdict fails.
PROVE=${EQUIV_PROVE:-1}

mkdir -p "$WORK"
passed=0
failed=0

# Read the geometry from the package
defines=()
for name in LOG_LANES DATA_LANES WORD_BITS DESKEW_DEPTH; do
  value=$(sed -n "s/^ *localparam int $name *= *\([0-9][0-9]*\);.*/\1/p" rtl/lrx_pkg.sv)
  if [[ -z $value ]]; then
    echo "equiv: $name not found in rtl/lrx_pkg.sv"
    echo "0 passed, 1 failed"
    exit 1
  fi
  defines+=("-D$name=$value")
done
echo "equiv: ${defines[*]}"

# Run one check and hold it to the verdict expected: the case name, the unit
# (deskew or gear), the design file, bmc or prove, and PASS or FAIL.
run_case() {
  local name=$1 unit=$2 design=$3 mode=$4 expect=$5
  local script=$WORK/$name.sby log=$WORK/$name.log
  local engine="abc bmc3" depth="depth $DEPTH"
  if [[ $mode == prove ]]; then
    engine="abc pdr"
    depth=""
  fi
  echo "equiv: $name, $design against release 1.2, $mode, expecting $expect"

  # write the job
  cat >"$script" <<EOF
[options]
mode $mode
$depth
multiclock on
timeout 3600

[engines]
$engine

[script]
plugin -i slang
read_slang --threads 1 lrx_pkg.sv lrx_clkgate.sv ICGx1_ASAP7_75t_R.sv $(basename "$design") link_${unit}_ref.sv
read_verilog -sv -formal ${defines[*]} ${unit}_miter.sv
prep -top ${unit}_miter
memory_map
opt_clean

[files]
$PWD/rtl/lrx_pkg.sv
$PWD/rtl/lrx_clkgate.sv
$PWD/tests/clkphase/ICGx1_ASAP7_75t_R.sv
$PWD/$design
$PWD/tests/equiv/link_${unit}_ref.sv
$PWD/tests/equiv/${unit}_miter.sv
EOF

  # run it and read the verdict
  local start=$SECONDS verdict
  sby -f "$script" >"$log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
  echo "  ${verdict:-no verdict} in $((SECONDS - start)) s"
  grep -o "failed assertion .*" "$log" | sed 's/^/  /'
  if [[ $verdict == "$expect" ]]; then
    echo "  as expected"
    passed=$((passed + 1))
    echo pass >"$WORK/$name.result"
  else
    echo "  not as expected; last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    echo fail >"$WORK/$name.result"
  fi
}

# bounded runs of the design
run_case deskew_bmc deskew rtl/link_deskew.sv bmc PASS
run_case gear_bmc gear rtl/link_gear.sv bmc PASS

# wrong copies, which must fail
run_case deskew_registered_select deskew $CASES/deskew_registered_select.sv bmc FAIL
run_case deskew_select_back deskew $CASES/deskew_select_back.sv bmc FAIL
run_case gear_row_cut gear $CASES/gear_row_cut.sv bmc FAIL
run_case gear_first_cfg_run gear $CASES/gear_first_cfg_run.sv bmc FAIL

# unbounded proofs of the design
# Run the two proofs side by side, since each takes over ten minutes on one
# core, and count them from their result files.
if [[ $PROVE == 1 ]]; then
  rm -f "$WORK/gear_prove.result" "$WORK/deskew_prove.result"
  run_case gear_prove gear rtl/link_gear.sv prove PASS >"$WORK/gear_prove.out" &
  run_case deskew_prove deskew rtl/link_deskew.sv prove PASS >"$WORK/deskew_prove.out" &
  wait
  for name in gear_prove deskew_prove; do
    cat "$WORK/$name.out"
    if [[ $(cat "$WORK/$name.result" 2>/dev/null) == pass ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
else
  echo "equiv: unbounded proofs left out"
fi

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
