# Bisbeeite-LRX link partition

include = "signoff/lrx_link.limits.toml"
design = "designs/lrx_link.json"

# lclk_d2 and lclk_d4 come from the top's divider and rise on lclk edges
related_clocks = [["lclk", "lclk_d2", "lclk_d4"]]

[files]
synth = "build/lrx_link/synth/1_2_yosys.v"
odb = "build/lrx_link/final/6_final.odb"
gds = "build/lrx_link/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lrx_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lrx_link.shift.sdc"]

# North-port budgets from the top's floorplan. The top's register sits in the
# strip just above the north edge, and each budget gives the top 100 ps of skew
# allowance plus half of what the period leaves after uncertainty.

# rows to the top's receive buffer, lclk_d2
[[timing.port]]
name = ["lnk_valid", "lnk_data*"]
modes = ["func"]
output_ns = [0.0, 0.91]

# status and counter reads, lclk_d4 on both sides
[[timing.port]]
name = ["lnk_locked*", "lnk_offset*", "lnk_phase*", "lnk_train_ok", "lnk_run", "lnk_ebuf_ok", "lnk_ebuf_err", "csr_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.775]

[[timing.port]]
name = ["csr_rd"]
modes = ["func"]
input_ns = [0.0, 1.775]

# the counter address, taken by lclk_d2 in the middle of the lclk_d4 cycle
[[timing.port]]
name = ["csr_addr*"]
modes = ["func"]
input_ns = [0.0, 0.91]

# configuration from lclk_d4 and the reset from lclk, both captured by lclk in one lclk period
[[timing.port]]
name = ["cfg_*", "lrst_n"]
modes = ["func"]
input_ns = [0.0, 0.48]

# rxclk to lclk through the elastic buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.wr_gray_q", "u_ebuf.wr_ptr_q[3]"]
to = ["u_ebuf.u_wr_gray_sync.meta_q"]
gated_by = ["phy_rst_n", "u_ebuf.u_rd_phy_rst.stage_q"]
reason = "Gray-coded write pointer of the elastic buffer (synthesis merges its top bit with the binary pointer's), two stages in lclk, cleared by the read-side PHY reset (straight from phy_rst_n in shift, through the test bypass)"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.g_entry[*].word_q"]
to = ["u_ebuf.rd_data"]
reason = "buffer words are read only at a read pointer that the synchronized write pointer has passed"

# resets into the synchronizers that release them
[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_ebuf.u_rd_phy_rst.stage_q", "u_ebuf.u_wr_phy_rst.stage_q"]
modes = ["func"]
reason = "asynchronous PHY reset, synchronized into rxclk and lclk"

[[crossing]]
scheme = "reset"
from = ["lclk_rst_n"]
to = ["u_ebuf.u_wr_link_rst.stage_q"]
modes = ["func"]
reason = "the partition's lclk reset, retimed once in lclk, enters the rxclk write side through its own synchronizer"

# The capture band has a clock spine of its own, earlier than the rest of the
# rxclk tree, because phy_rxd is timed from the rxclk pin and its setup and
# hold window is set by the capture clock alone.
[[timing.offset]]
name = ["u_capture/cap_data*"]
reason = "capture flops on their own rxclk spine for pin timing of phy_rxd"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so scan_out is tied low and scan_in unread in the RTL"

# Bench runs beyond the twelve of designs/lrx_link.json: test mode (the clock
# muxes' select), the all-reset sweep from two more random start states, the
# meeting requests (ring writes at sequencer steps, reads and clears of
# counters that count, lrst_n over a request's handshake), lrst_n released at
# each divider phase, credits returned on the 16th sw_clk edge, a stall of 30
# cycles at each beat phase, a start of data lost in a PHY reset, clean
# trainings that begin while the lanes still carry data, a start of data that
# misses the vote (sod_miss), word delays written next to a lane's marker
# (train_delay), stops with a parity error in every word, a marker word of
# the SOD step on exactly 11 and on 10 lanes, pairs of links that differ
# only in their early lane, a pair whose rxclk stops just as its lanes lock
# (ebuf_lock), and a start of data that reads as a marker, followed by a C3
# data word in a fill slot (sod_fill).
[[extra_bench]]
top = "lrx_tb"
files = ["rtl/lrx_clkmux.sv", "rtl/macro/fakeregfile_64x64.sv", "rtl/lrx_ram_64x64.sv", "rtl/lrx_clkgen.sv", "rtl/top_reset.sv", "rtl/top_ring.sv", "rtl/top_cfg.sv", "rtl/top_seq.sv", "rtl/top_rxbuf.sv", "rtl/top_swport.sv", "rtl/lrx_top.sv", "tb/lrx_tb_pkg.sv", "tb/tb_far_end.sv", "tb/tb_switch.sv", "tb/tb_score.sv", "tb/tb_ring_host.sv", "tb/lrx_tb.sv"]
plusargs = ["+test=test_mode +seed=13", "+test=reset_all +seed=21", "+test=reset_all +seed=22", "+test=meet_seq +seed=14", "+test=meet_count +seed=15", "+test=meet_reset +seed=16", "+test=release_phase +seed=23", "+test=credit_loop +seed=24", "+test=stall_phase +seed=25", "+test=sod_reset +seed=26", "+test=train_data +seed=27", "+test=sod_miss +seed=28", "+test=train_delay +seed=29", "+test=mark_vote +seed=31", "+test=stop_beat +seed=32", "+test=settle_lane +seed=33", "+test=ebuf_lock +seed=34", "+test=sod_fill +seed=35"]
timescale = "1ns/1ps"

# Release 1.3 power at the bench's workload, sign-off's power check at its
# default corner and window: release 1.2's 17.36 mW less 10%
[[goal]]
figure = "power_mw"
max = 15.62
