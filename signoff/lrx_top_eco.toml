# Bisbeeite-LRX top level, release 1.2 (LINK_DOWN in metal on release 1.1)

include = "signoff/lrx_top.limits.toml"
design = "designs/lrx_top_eco.json"

# The equivalence check of the patched netlist before routing reads the
# patch stage's database in place of the final one (-D layout=...).
[vars]
layout = "build/lrx_top_eco/final/6_final"

[files]
synth = "build/lrx_top_eco/synth/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "lrx_link"
lef = "build/lrx_link/views/lrx_link.lef"
gds = "build/lrx_link/final/6_final.gds"
lib = { slow = "build/lrx_link/views/lrx_link_slow.lib", typical = "build/lrx_link/views/lrx_link_typical.lib", fast = "build/lrx_link/views/lrx_link_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/lrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lrx_top.shift.sdc"]

# The functional SDC keeps the scan ports' delay of half an lclk period, so
# that hold stays checked, and drops their setup with its reason given there.
# Sign-off wants a budget for every port that the SDC times once the chains
# are stitched to the ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so scan_out is tied low and scan_in unread in the RTL"

# ring node handshake between ring_clk and lclk_d4
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q"]
to = ["u_ring.u_d4_sync.meta_q"]
gated_by = ["ring_rst_n", "u_ring.u_d4_rst.stage_q", "d4_rst_n"]
reason = "ring request level, two stages in lclk_d4, cleared by the lclk_d4 resets (straight from ring_rst_n in shift, through the test bypass)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack_q", "u_ring.ready_q"]
to = ["u_ring.u_ring_sync.meta_q"]
gated_by = ["ring_rst_n", "u_ring.u_ring_rst.stage_q"]
reason = "acknowledge and lclk_d4 ready levels, two stages in ring_clk, cleared by the ring reset (straight from ring_rst_n in shift, through the test bypass)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
to = ["u_ring.cmd_write", "u_ring.cmd_addr", "u_ring.cmd_wdata"]
reason = "request fields hold still while req_q is high and are taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ack_data"]
to = ["u_ring.ring_out_data"]
reason = "read data holds still while ack_q is high and is taken on the synchronized acknowledge"

# resets into the synchronizers that release them
[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_reset.u_sync.stage_q"]
modes = ["func"]
reason = "asynchronous block reset, synchronized into lclk by the reset controller"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_rst.stage_q", "u_ring.u_d4_rst.stage_q"]
modes = ["func"]
reason = "asynchronous ring reset, synchronized into ring_clk and lclk_d4"

[[crossing]]
scheme = "other"
from = ["lrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets, and the tester holds them inactive through the shift"

# pins that pass straight into the partitions
[[crossing]]
scheme = "other"
from = ["phy*_rst_n"]
to = ["u_link*.phy_rst_n"]
modes = ["func"]
reason = "each PHY reset enters its partition's reset synchronizers into rxclk and lclk, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_link*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in the functional mode, so no flop takes data from a scan input, and in shift each chain runs on the clock of its own domain"

# Bench runs beyond the twelve of designs/lrx_top.json: test mode (the clock
# muxes' select), the all-reset sweep from two more random start states, and
# the meeting requests (ring writes at sequencer steps, reads and clears of
# counters that count, lrst_n over a request's handshake).
[[extra_bench]]
top = "lrx_tb"
files = ["build/lrx_top_eco/src/tb/lrx_tb_pkg.sv", "build/lrx_top_eco/src/tb/tb_far_end.sv", "build/lrx_top_eco/src/tb/tb_switch.sv", "build/lrx_top_eco/src/tb/tb_score.sv", "build/lrx_top_eco/src/tb/tb_ring_host.sv", "build/lrx_top_eco/src/tb/lrx_tb.sv"]
plusargs = ["+test=test_mode +seed=13", "+test=reset_all +seed=21", "+test=reset_all +seed=22", "+test=meet_seq +seed=14", "+test=meet_count +seed=15", "+test=meet_reset +seed=16"]
timescale = "1ns/1ps"

# Release 1.2 is release 1.1's routed top with the LINK_DOWN patch in metal.
# The start is the rebuilt 1.1 database, which the ECO's first stage holds to
# the committed digests in eco/base_digests.txt. The patch routes on M2 to M7,
# so the layers held are M1 with its rails, and V7 to M9, which carry only
# the supply mesh.
[frozen]
start = "build/lrx_top/final/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V7", "M8", "V8", "M9"]
# The patch's 50 nets (eco/link_down.eco, as the check prints them) land on
# the spares' and the read path's M1 pins through new V1 vias, whose M1
# enclosure lies inside the pins, so each of them changes on M1. Every other
# net and the M1 rails stay held; eco-masks shows the M1 mask unchanged.
except = [
  "clknet_4_1__leaf_lclk_d4_col3",
  "clknet_4_2__leaf_lclk_d4_col1",
  "clknet_4_3__leaf_lclk_d4_col2",
  "clknet_4_8__leaf_lclk_d4_col0",
  "g_col[0].u_rxbuf._0456_",
  "g_col[0].u_seq._0959_",
  "g_col[0].u_seq.link_down",
  "g_col[0].u_seq.link_down_drop",
  "g_col[0].u_seq.link_down_keep",
  "g_col[0].u_seq.link_down_keep_n",
  "g_col[0].u_seq.link_down_next_n",
  "g_col[1].u_rxbuf._0456_",
  "g_col[1].u_seq._0959_",
  "g_col[1].u_seq.link_down",
  "g_col[1].u_seq.link_down_drop",
  "g_col[1].u_seq.link_down_keep",
  "g_col[1].u_seq.link_down_keep_n",
  "g_col[1].u_seq.link_down_next_n",
  "g_col[2].u_cfg._0034_",
  "g_col[2].u_seq._0959_",
  "g_col[2].u_seq.link_down",
  "g_col[2].u_seq.link_down_drop",
  "g_col[2].u_seq.link_down_keep",
  "g_col[2].u_seq.link_down_keep_n",
  "g_col[2].u_seq.link_down_next",
  "g_col[2].u_seq.link_down_next_n",
  "g_col[3].u_cfg._0034_",
  "g_col[3].u_seq._0960_",
  "g_col[3].u_seq.link_down",
  "g_col[3].u_seq.link_down_drop",
  "g_col[3].u_seq.link_down_keep",
  "g_col[3].u_seq.link_down_keep_n",
  "g_col[3].u_seq.link_down_next_n",
  "g_col[3].u_seq.link_down_not_run",
  "lnk_run[0]",
  "lnk_run[1]",
  "lnk_run[2]",
  "lnk_run[3]",
  "net19",
  "net26",
  "net2635",
  "net2638",
  "net2650",
  "net2662",
  "net33",
  "net40",
  "spare_strip_r0c12_tie_lo",
  "spare_strip_r0c2_tie_lo",
  "spare_strip_r0c4_tie_lo",
  "spare_strip_r0c9_tie_lo"
]
reason = "a functional change in metal alone on the base layers of release 1.1; the patch's own nets are excepted, since their new V1 vias sit on M1 pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch's own nets: 22 it declares, 24 it connects to, and the 4 spare
# tie nets that lose pins (eco/link_down.eco)
[[goal]]
figure = "nets_rerouted"
max = 50
