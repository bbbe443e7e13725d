# Bisbeeite-LRX top level

include = "signoff/lrx_top.limits.toml"
design = "designs/lrx_top.json"

[files]
synth = "build/lrx_top/synth/1_2_yosys.v"
odb = "build/lrx_top/final/6_final.odb"
gds = "build/lrx_top/final/6_final.gds"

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
# (ebuf_lock), a start of data that reads as a marker, followed by a C3
# data word in a fill slot (sod_fill), and every reset asserted from power-up
# with the four sw_clk compared at each lclk edge (powerup).
[[extra_bench]]
top = "lrx_tb"
files = ["tb/lrx_tb_pkg.sv", "tb/tb_far_end.sv", "tb/tb_switch.sv", "tb/tb_score.sv", "tb/tb_ring_host.sv", "tb/lrx_tb.sv"]
plusargs = ["+test=test_mode +seed=13", "+test=reset_all +seed=21", "+test=reset_all +seed=22", "+test=meet_seq +seed=14", "+test=meet_count +seed=15", "+test=meet_reset +seed=16", "+test=release_phase +seed=23", "+test=credit_loop +seed=24", "+test=stall_phase +seed=25", "+test=sod_reset +seed=26", "+test=train_data +seed=27", "+test=sod_miss +seed=28", "+test=train_delay +seed=29", "+test=mark_vote +seed=31", "+test=stop_beat +seed=32", "+test=settle_lane +seed=33", "+test=ebuf_lock +seed=34", "+test=sod_fill +seed=35", "+test=powerup +seed=36"]
timescale = "1ns/1ps"

# Release 1.3 power at the bench's workload, partitions and SRAMs included,
# release 1.2's 127.14 mW less four partitions' saving and 10% of the top's
# own cells as first estimated. Release 1.2 measured 69.45 mW in the
# partitions, 50.90 in the SRAMs and 6.79 in the top's own cells (runs/022),
# so four partitions at 15.62 mW would leave the top 5.82 mW of its own.
[[goal]]
figure = "power_mw"
max = 119.2
