#!/usr/bin/env bash
# Build and run the clock-phase testbench on RTL from the repository root
set -euo pipefail

BUILD=${BUILD:-build/clkphase}
CLKGEN=${CLKGEN:-rtl/lrx_clkgen.sv}

mkdir -p "$BUILD"

echo "clkphase: building in $BUILD with $CLKGEN"
printf '+timescale+1ps/1fs\n' > "$BUILD/timescale.cf"
iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array \
  -c "$BUILD/timescale.cf" -I tests/clkphase -s clkphase_tb -o "$BUILD/clkphase.vvp" \
  tests/clkphase/INVx2_ASAP7_75t_R.sv \
  tests/clkphase/AO22x2_ASAP7_75t_R.sv \
  tests/clkphase/ICGx1_ASAP7_75t_R.sv \
  rtl/lrx_pkg.sv \
  rtl/lrx_sync2.sv \
  rtl/lrx_rstsync.sv \
  rtl/lrx_clkgate.sv \
  rtl/lrx_clkmux.sv \
  "$CLKGEN" \
  rtl/lrx_ram_64x64.sv \
  rtl/macro/fakeregfile_64x64.sv \
  rtl/link_*.sv \
  rtl/lrx_link.sv \
  rtl/top_*.sv \
  rtl/lrx_top.sv \
  tests/clkphase/clkphase_check.sv \
  tests/clkphase/clkphase_tb.sv

echo "clkphase: running"
vvp -n "$BUILD/clkphase.vvp" | tee "$BUILD/clkphase.log"

# vvp returns 0 after $fatal in some versions, so read the verdict as well
grep -q '^[1-9][0-9]* passed, 0 failed$' "$BUILD/clkphase.log"
