# Bisbeeite-LRX top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 25,000 cells of the top's own, as counted at the first synthesis; the ceiling is twice that
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 3.5556

# functional clocks; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["lclk_d2"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = ["lclk_d4"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = ["rxclk*"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

# lclk_d4 forwarded to the switch, one per link
[[timing.clock]]
name = ["sw*_clk"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on every domain, dividers held
[[timing.clock]]
name = ["lclk_d2", "lclk_d4"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PHY interface: 578 ps, 65% of the period; receive data comes with rxclk, so it counts from the clock pin
[[timing.port]]
name = ["phy*_rxd*"]
modes = ["func"]
input_ns = [0.0, 0.578]
against = "pin"

[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
load_ff = 10.0

# switch port on lclk_d4
[[timing.port]]
name = ["sw*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# register ring on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 128 data bits per link per lclk cycle, four links
[[goal]]
figure = "bench_rx_bits_per_cycle"
min = 512

# PHY pin to switch port, less elastic-buffer fill and deskew delay
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline frozen at RTL freeze: four partitions in a row, channels of at most 12 um, the buffer strip above
[[goal]]
figure = "die_area_um2"
max = 57600
