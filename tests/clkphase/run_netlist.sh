#!/usr/bin/env bash
# Clock-phase testbench on the final netlists of both levels, with delays
# written by OpenSTA from sign-off's parasitics at SS and FF, in Icarus with
# the kit's cell models. Run from the repository root.
#
#   BUILD             work folder (build/clkphase_netlist)
#   TOP_NETLIST, LINK_NETLIST, SIGNOFF_DIR, TOP_SIGNOFF_DIR, LINK_VIEWS
#                     the levels' final netlists, sign-off folders and views
#   CORNERS           corners to run (SS FF)
#   CLKPHASE_DIVIDER  column: one divider a column (the design);
#                     single: the first full pass's u_clkgen (old layouts)
#   CLKPHASE_PARTS    scenario groups, each a simulation of its own after the
#                     power-up reset (shift minimum short), or all in one
set -euo pipefail

BUILD=${BUILD:-build/clkphase_netlist}
CORNERS=${CORNERS:-SS FF}
DIVIDER=${CLKPHASE_DIVIDER:-column}
PARTS=${CLKPHASE_PARTS:-shift minimum short}
TOP_NETLIST=${TOP_NETLIST:-build/lrx_top/final/6_final.v}
LINK_NETLIST=${LINK_NETLIST:-build/lrx_link/final/6_final.v}
SIGNOFF=${SIGNOFF_DIR:-build/signoff}
TOP_SIGNOFF=${TOP_SIGNOFF_DIR:-$SIGNOFF/lrx_top}
VIEWS=${LINK_VIEWS:-build/lrx_link/views}
SRAM=rtl/macro/fakeregfile_64x64.sv
MODELS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "clkphase-netlist: FAIL: $*" >&2
  exit 1
}

case $DIVIDER in
  column) defines=() ;;
  single) defines=(-DCLKPHASE_SINGLE_DIVIDER) ;;
  *) fail "CLKPHASE_DIVIDER must be column or single, not $DIVIDER" ;;
esac

# Every input must be there; nothing is skipped
inputs=("$TOP_NETLIST" "$LINK_NETLIST" "$SRAM" "$NLDM/fakeregfile_64x64.lib"
        "$MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for corner in $CORNERS; do
  case $corner in
    SS) view=slow ;;
    FF) view=fast ;;
    *) fail "no corner $corner (SS or FF)" ;;
  esac
  inputs+=("$TOP_SIGNOFF/parasitics/$corner.spef" "$SIGNOFF/lrx_link/parasitics/$corner.spef"
           "$VIEWS/lrx_link_$view.lib")
  for vt in RVT LVT SLVT; do
    inputs+=("$NLDM"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz
             "$NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
             "$NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib")
  done
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# Parasitics older than their netlist belong to an earlier layout
for corner in $CORNERS; do
  [[ $TOP_SIGNOFF/parasitics/$corner.spef -nt $TOP_NETLIST ]] \
    || fail "$TOP_SIGNOFF/parasitics/$corner.spef is older than $TOP_NETLIST"
  [[ $SIGNOFF/lrx_link/parasitics/$corner.spef -nt $LINK_NETLIST ]] \
    || fail "$SIGNOFF/lrx_link/parasitics/$corner.spef is older than $LINK_NETLIST"
done

# The switch must match the netlist
if [[ $DIVIDER == column ]]; then
  grep -q 'g_col\[0\]\.u_clkgen/div2_q' "$TOP_NETLIST" \
    || fail "$TOP_NETLIST has no g_col[0].u_clkgen; for the single divider of the old layouts set CLKPHASE_DIVIDER=single"
else
  grep -q '\\u_clkgen/div2_q' "$TOP_NETLIST" \
    || fail "$TOP_NETLIST has no single u_clkgen; CLKPHASE_DIVIDER=single is for the old layouts"
fi

mkdir -p "$BUILD/sdf"
# A flow that rewrites an input during the run would mix two layouts, so the
# inputs are fingerprinted now and checked again at the end
sha256sum "${inputs[@]}" > "$BUILD/inputs.sha256"
echo "clkphase-netlist: $DIVIDER divider, top $TOP_NETLIST, partition $LINK_NETLIST, corners $CORNERS"

# Cell models and netlist copies with names that SDF paths reach
python3 tests/clkphase/netlist_prep.py cells --out "$BUILD/cells.v" \
  "$MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
python3 tests/clkphase/netlist_prep.py netlist --netlist "$TOP_NETLIST" --out "$BUILD/lrx_top.v"
python3 tests/clkphase/netlist_prep.py netlist --netlist "$LINK_NETLIST" --out "$BUILD/lrx_link.v"

# SDF of each level at each corner
pids=()
for corner in $CORNERS; do
  [[ $corner == SS ]] && view=slow || view=fast
  for level in lrx_link lrx_top; do
    netlist=$TOP_NETLIST
    parasitics=$TOP_SIGNOFF/parasitics
    if [[ $level == lrx_link ]]; then
      netlist=$LINK_NETLIST
      parasitics=$SIGNOFF/lrx_link/parasitics
    fi
    (
      SDF_LEVEL=$level SDF_CORNER=$corner SDF_NETLIST=$netlist \
      SDF_SPEF=$parasitics/$corner.spef SDF_LINK_LIB=$VIEWS/lrx_link_$view.lib \
      SDF_OUT=$BUILD/sdf/$level.$corner.raw.sdf \
        sta -no_init -no_splash -exit tests/clkphase/write_sdf.tcl > "$BUILD/sdf/$level.$corner.log" 2>&1 \
        || { echo "clkphase-netlist: OpenSTA failed, see $BUILD/sdf/$level.$corner.log" >&2; exit 1; }
      grep '^write_sdf' "$BUILD/sdf/$level.$corner.log"
      python3 tests/clkphase/netlist_prep.py sdf --sdf "$BUILD/sdf/$level.$corner.raw.sdf" \
        --out "$BUILD/sdf/$level.$corner.sdf" --drop-type lrx_link --drop-type fakeregfile_64x64
    ) &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "SDF not written"
done

# Compile and run each corner, the corners side by side: the slow corner's
# late values, the fast corner's early ones. Icarus takes several minutes for
# each SDF annotation.
printf '+timescale+1ps/1fs\n' > "$BUILD/timescale.cf"
run_corner() {
  local corner=$1 pick=min work=$BUILD/$1
  [[ $corner == SS ]] && pick=max
  mkdir -p "$work"
  echo "clkphase-netlist $corner: compiling (-T $pick)"
  if ! iverilog -g2012 -gspecify -ginterconnect -T "$pick" -DCLKPHASE_NETLIST "${defines[@]}" \
       -c "$BUILD/timescale.cf" -I tests/clkphase -s clkphase_tb -o "$work/clkphase.vvp" \
       "$BUILD/cells.v" "$SRAM" "$BUILD/lrx_link.v" "$BUILD/lrx_top.v" \
       tests/clkphase/clkphase_check.sv tests/clkphase/clkphase_tb.sv > "$work/compile.log" 2>&1; then
    grep -v 'Timing checks are not supported' "$work/compile.log" | head -20
    echo "clkphase-netlist $corner: compile failed, see $work/compile.log"
    return 1
  fi
  for part in $PARTS; do
    echo "clkphase-netlist $corner: running the $part scenarios"
    vvp -n "$work/clkphase.vvp" +part="$part" +sdf_top="$BUILD/sdf/lrx_top.$corner.sdf" \
      +sdf_link="$BUILD/sdf/lrx_link.$corner.sdf" > "$work/clkphase_$part.log" 2>&1 &
  done
  wait
}
pids=()
for corner in $CORNERS; do
  run_corner "$corner" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# Judge each corner: a summary with checks and none failed, and no SDF error
results=()
failed=0
if ! sha256sum --quiet -c "$BUILD/inputs.sha256"; then
  echo "clkphase-netlist: inputs changed during the run"
  failed=1
fi
for corner in $CORNERS; do
  for part in $PARTS; do
    log=$BUILD/$corner/clkphase_$part.log
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1 || true)
    sdf_errors=$(grep -c '^SDF ERROR' "$log" 2>/dev/null || true)
    grep -E '^(  FAIL|  observe|  note)' "$log" 2>/dev/null | head -60 || true
    echo "clkphase-netlist $corner $part: ${summary:-no summary}, ${sdf_errors:-0} SDF errors"
    results+=("$corner $part ${summary:-no summary};")
    if ! [[ $summary =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] || [[ ${BASH_REMATCH[1]} -eq 0 ]] || [[ ${sdf_errors:-0} -ne 0 ]]; then
      failed=1
    fi
  done
done
echo "clkphase-netlist: ${results[*]}"
if (( failed )); then
  fail "see $BUILD/<corner>/clkphase_<part>.log"
fi
echo "clkphase-netlist: PASS"
