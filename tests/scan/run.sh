#!/usr/bin/env bash
# Scan shift simulation of a stitched level
set -euo pipefail

LEVEL=${1:-}
case "$LEVEL" in
  lrx_link | lrx_top) ;;
  *) echo "usage: tests/scan/run.sh lrx_link|lrx_top" >&2; exit 2 ;;
esac

STITCH=${STITCH_DIR:-build/$LEVEL/scan_stitch}
LINK_STITCH=${LINK_STITCH_DIR:-build/lrx_link/scan_stitch}
LINK_NETLIST=${LINK_NETLIST:-$LINK_STITCH/lrx_link.v}
WORK=${SCAN_SIM_DIR:-build/$LEVEL/scan_sim}
NETLIST=${NETLIST:-$STITCH/$LEVEL.v}
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM

for file in "$NETLIST" "$STITCH/chains.txt"; do
  if [ ! -f "$file" ]; then
    echo "scan: $file not found" >&2
    exit 1
  fi
done
mkdir -p "$WORK"

# Build cell models from the kit's Liberty. Cells that Yosys cannot model,
# such as the clock gate, come from tests/scan/models.
echo "scan: cell models from the kit's Liberty"
reads=""
for vt in RVT LVT SLVT; do
  for file in "$LIBERTY"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
              "$LIBERTY"/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib; do
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$reads write_verilog -noattr $WORK/cells.v" > "$WORK/cells.log" 2>&1

# Write the chain table and the DUT instance
sources=("$WORK/cells.v" tests/scan/models/*.v)
if [ "$LEVEL" = lrx_top ]; then
  for file in "$LINK_NETLIST" "$LINK_STITCH/chains.txt"; do
    if [ ! -f "$file" ]; then
      echo "scan: $file not found" >&2
      exit 1
    fi
  done
  python3 tests/scan/scan_bench.py --level "$LEVEL" --netlist "$NETLIST" --chains "$STITCH/chains.txt" \
    --link-chains "$LINK_STITCH/chains.txt" --out "$WORK"
  sources+=("$LINK_NETLIST" rtl/macro/fakeregfile_64x64.sv)
else
  python3 tests/scan/scan_bench.py --level "$LEVEL" --netlist "$NETLIST" --chains "$STITCH/chains.txt" \
    --out "$WORK"
fi

# Compile and run
echo "scan: compiling $NETLIST"
iverilog -g2012 -o "$WORK/scan.vvp" -I "$WORK" -s scan_tb "${sources[@]}" "$NETLIST" tests/scan/scan_tb.sv
echo "scan: running"
vvp -n "$WORK/scan.vvp" | tee "$WORK/scan.log"

# Pass only on a summary with chains and no failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$WORK/scan.log" | tail -n 1 || true)
if ! [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  echo "scan: no summary line" >&2
  exit 1
fi
if [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -ne 0 ]; then
  exit 1
fi
