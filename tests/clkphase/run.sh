#!/usr/bin/env bash
# Build and run the clock-phase testbench on RTL from the repository root
set -euo pipefail

BUILD=${BUILD:-build/clkphase}
RTL=${RTL:-rtl}
CLKGEN=${CLKGEN:-$RTL/lrx_clkgen.sv}

mkdir -p "$BUILD"

echo "clkphase: building in $BUILD from $RTL with $CLKGEN"
printf '+timescale+1ps/1fs\n' > "$BUILD/timescale.cf"
iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array \
  -c "$BUILD/timescale.cf" -I tests/clkphase -s clkphase_tb -o "$BUILD/clkphase.vvp" \
  tests/clkphase/INVx2_ASAP7_75t_R.sv \
  tests/clkphase/AO22x2_ASAP7_75t_R.sv \
  tests/clkphase/ICGx1_ASAP7_75t_R.sv \
  "$RTL"/lrx_pkg.sv \
  "$RTL"/lrx_sync2.sv \
  "$RTL"/lrx_rstsync.sv \
  "$RTL"/lrx_clkgate.sv \
  "$RTL"/lrx_clkmux.sv \
  "$CLKGEN" \
  "$RTL"/lrx_ram_64x64.sv \
  "$RTL"/macro/fakeregfile_64x64.sv \
  "$RTL"/link_*.sv \
  "$RTL"/lrx_link.sv \
  "$RTL"/top_*.sv \
  "$RTL"/lrx_top.sv \
  tests/clkphase/clkphase_check.sv \
  tests/clkphase/clkphase_tb.sv

echo "clkphase: running"
vvp -n "$BUILD/clkphase.vvp" | tee "$BUILD/clkphase.log"

# vvp returns 0 after $fatal in some versions, so read the verdict as well
grep -q '^[1-9][0-9]* passed, 0 failed$' "$BUILD/clkphase.log"
