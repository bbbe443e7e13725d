# lrx_top scan shift constraints

source /opt/signoff/sdc.tcl

# chain clock finder
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/scan_chain_clock.tcl]} {
    set constraints_dir $::env(PROJECT_ROOT)/flow/constraints
}
source $constraints_dir/scan_chain_clock.tcl

# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that the clock muxes pass lclk and the dividers stay held.
set_case_analysis 1 [get_ports test_mode]

# shift clocks, 100 MHz on every pin
# The muxes pass lclk in shift, so the divided clocks are lclk itself and get
# no clock of their own.
create_clock -name lclk -period 10000 [get_ports lclk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach link {0 1 2 3} {
    create_clock -name rxclk$link -period 10000 [get_ports rxclk$link]
}

# Define each switch clock on its port, since the top forwards lclk there in shift.
foreach link {0 1 2 3} {
    create_generated_clock -name sw${link}_clk -source [get_ports lclk] -divide_by 1 [get_ports sw${link}_clk]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
# Same for the late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {phy*_lane_off* phy*_train}]
# Hold every pin to the cells' own 320 ps, the partitions' inputs included,
# as in func.
set_max_transition 320 [current_design]

# mean clock arrivals for the port delays
foreach clock [all_clocks] {
    set mean([get_name $clock]) [at_mean_arrival $clock]
}

# ring_clk and lclk stay asynchronous in shift, so the ring crossing keeps its
# bound of one functional lclk_d4 period.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lclk]
# Drop hold on the ring crossing because the clocks have no fixed phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lclk]
# Bound the acknowledge and response side the same way.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks ring_clk]
# Drop hold on the response side for the same reason.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks ring_clk]

# The resets are asynchronous in shift too and reach only reset synchronizers.
set_input_delay -clock lclk 0 [get_ports lrst_n]
foreach link {0 1 2 3} {
    set_input_delay -clock rxclk$link 0 [get_ports phy${link}_rst_n]
}
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {lrst_n phy*_rst_n}]
# Drop hold on the same resets because they have no clock.
set_false_path -hold -from [get_ports {lrst_n phy*_rst_n}]

# Bound ring_rst_n to one lclk_d4 period as in functional mode.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold on ring_rst_n because it has no clock.
set_false_path -hold -from [get_ports ring_rst_n]

# PHY ports
foreach link {0 1 2 3} {
    set_input_delay {*}$mean(rxclk$link) -max 5000 [get_ports phy${link}_rxd*]
    set_input_delay {*}$mean(rxclk$link) -min 0 [get_ports phy${link}_rxd*]
}
set_output_delay {*}$mean(lclk) -max 5000 [get_ports {phy*_lane_off* phy*_train}]
set_output_delay {*}$mean(lclk) -min 0 [get_ports {phy*_lane_off* phy*_train}]

# switch ports
foreach link {0 1 2 3} {
    set switch_inputs [get_ports "sw${link}_ready sw${link}_credit"]
    set switch_outputs [get_ports "sw${link}_valid sw${link}_data* sw${link}_flush"]
    set_input_delay -clock sw${link}_clk -max 5000 $switch_inputs
    set_input_delay -clock sw${link}_clk -min 0 $switch_inputs
    set_output_delay -clock sw${link}_clk -max 5000 $switch_outputs
    set_output_delay -clock sw${link}_clk -min 0 $switch_outputs
}

# register ring
set_input_delay {*}$mean(ring_clk) -max 5000 [get_ports ring_in_*]
set_input_delay {*}$mean(ring_clk) -min 0 [get_ports ring_in_*]
set_output_delay {*}$mean(ring_clk) -max 5000 [get_ports ring_out_*]
set_output_delay {*}$mean(ring_clk) -min 0 [get_ports ring_out_*]

# scan chains, each against its own clock
foreach port [get_ports scan_in*] {
    set clock [scan_chain_clock $port lclk]
    set_input_delay {*}$mean($clock) -max 5000 $port
    set_input_delay {*}$mean($clock) -min 0 $port
}
foreach port [get_ports scan_out*] {
    set clock [scan_chain_clock $port lclk]
    set_output_delay {*}$mean($clock) -max 5000 $port
    set_output_delay {*}$mean($clock) -min 0 $port
}
