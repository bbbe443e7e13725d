# Bisbeeite-LRX link partition: the specification's limits

kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8889

# functional clocks at 1.125 GHz; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["rxclk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.02667]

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
name = ["phy_rxd*"]
modes = ["func"]
input_ns = [0.0, 0.578]
against = "pin"

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outline frozen at RTL freeze: 2:1 at 54% starting utilization of the placed cells
[[goal]]
figure = "die_area_um2"
max = 7520
