# lrx_top constraints for the flow

source /opt/signoff/sdc.tcl

# The clock muxes pass the divider only while test_mode is low, so hold it low
# for the tree to be built and timed on the divided clocks.
set_case_analysis 0 [get_ports test_mode]

# link clock
create_clock -name lclk -period 888.9 [get_ports lclk]
set_clock_uncertainty -setup 26.67 [get_clocks lclk]

# Define each divided clock once on the four column muxes' outputs, because
# the tree builder stops on a generated clock at the divider flop itself. The
# master is lclk at the pin, so the latency runs through each column's tap,
# divider flop and mux.
set divider_d2 [get_pins *.u_clkgen/u_mux_d2/u_cell/Y]
create_generated_clock -name lclk_d2 -source [get_ports lclk] -divide_by 2 $divider_d2
# The same for the quarter-rate clock, whose rising edges fall on lclk_d2 rising edges.
set divider_d4 [get_pins *.u_clkgen/u_mux_d4/u_cell/Y]
create_generated_clock -name lclk_d4 -source [get_ports lclk] -divide_by 4 $divider_d4
set_clock_uncertainty -setup 53.33 [get_clocks lclk_d2]
set_clock_uncertainty -setup 106.67 [get_clocks lclk_d4]

# PHY receive clocks, passed straight to the partitions
foreach link {0 1 2 3} {
    create_clock -name rxclk$link -period 888.9 [get_ports rxclk$link]
    set_clock_uncertainty -setup 26.67 [get_clocks rxclk$link]
}

# switch clocks, lclk_d4 forwarded from each link's column
foreach link {0 1 2 3} {
    set column_mux [get_pins "g_col\\\[$link\\\].u_clkgen/u_mux_d4/u_cell/Y"]
    create_generated_clock -name sw${link}_clk -source $column_mux -master_clock lclk_d4 -divide_by 1 [get_ports sw${link}_clk]
    set_clock_uncertainty -setup 106.67 [get_clocks sw${link}_clk]
}

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]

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
# The partitions' views set no slew limit on their inputs, so a long wire into
# a partition went unrepaired (661.7 ps at u_link3's lrst_n, runs/014). Hold
# every pin to the cells' own 320 ps.
set_max_transition 320 [current_design]

# The ring node hands requests to lclk_d4 through two-stage synchronizers, so
# bound the crossing to one lclk_d4 period instead of timing it as synchronous.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lclk_d4]
# Drop hold on the ring crossing because ring_clk has no fixed phase to lclk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lclk_d4]
# Bound the acknowledge and response side the same way.
set_max_delay 3555.6 -ignore_clock_latency -from [get_clocks lclk_d4] -to [get_clocks ring_clk]
# Drop hold on the response side for the same reason.
set_false_path -hold -from [get_clocks lclk_d4] -to [get_clocks ring_clk]

# lrst_n and the PHY resets are asynchronous and reach only reset synchronizers,
# so they get a bound of one lclk period instead of a budget.
set_input_delay -clock lclk 0 [get_ports lrst_n]
foreach link {0 1 2 3} {
    set_input_delay -clock rxclk$link 0 [get_ports phy${link}_rst_n]
}
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {lrst_n phy*_rst_n}]
# Drop hold on the same resets because they have no clock.
set_false_path -hold -from [get_ports {lrst_n phy*_rst_n}]

# ring_rst_n enters both sides of the ring node through reset synchronizers, so
# bound it to one lclk_d4 period.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 3555.6 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold on ring_rst_n because it has no clock.
set_false_path -hold -from [get_ports ring_rst_n]

# PHY receive data, counted from each rxclk pin
foreach link {0 1 2 3} {
    set_input_delay -clock rxclk$link -max 578 [get_ports phy${link}_rxd*]
    set_input_delay -clock rxclk$link -min 0 [get_ports phy${link}_rxd*]
}

# PHY control
set lclk_mean [at_mean_arrival lclk]
set_output_delay {*}$lclk_mean -max 578 [get_ports {phy*_lane_off* phy*_train}]
set_output_delay {*}$lclk_mean -min 0 [get_ports {phy*_lane_off* phy*_train}]

# switch ports, counted from each forwarded clock
foreach link {0 1 2 3} {
    set switch_inputs [get_ports "sw${link}_ready sw${link}_credit"]
    set switch_outputs [get_ports "sw${link}_valid sw${link}_data* sw${link}_flush"]
    set_input_delay -clock sw${link}_clk -max 1600 $switch_inputs
    set_input_delay -clock sw${link}_clk -min 0 $switch_inputs
    set_output_delay -clock sw${link}_clk -max 1600 $switch_outputs
    set_output_delay -clock sw${link}_clk -min 0 $switch_outputs
}

# register ring
set ring_mean [at_mean_arrival ring_clk]
set_input_delay {*}$ring_mean -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_mean -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_mean -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_mean -min 0 [get_ports ring_out_*]

# test ports
set_input_delay {*}$lclk_mean 0 [get_ports {scan_en test_mode}]

# scan ports, each against the clock of its chain
set scan_dir [file dirname [file normalize [info script]]]
if {![file exists $scan_dir/scan_chain_clock.tcl]} {
    set scan_dir $::env(PROJECT_ROOT)/flow/constraints
}
source $scan_dir/scan_chain_clock.tcl
foreach port [get_ports scan_in*] {
    set scan_mean [at_mean_arrival [scan_chain_clock $port lclk]]
    set_input_delay {*}$scan_mean -max 444 $port
    set_input_delay {*}$scan_mean -min 0 $port
}
foreach port [get_ports scan_out*] {
    set scan_mean [at_mean_arrival [scan_chain_clock $port lclk]]
    set_output_delay {*}$scan_mean -max 444 $port
    set_output_delay {*}$scan_mean -min 0 $port
}

# Drop setup on the scan ports outside shift, because with scan_en low they
# carry only the state of a chain's first or last flop, which the tester reads
# in shift mode alone, and a chain end can lie 500 um from the west edge. Hold
# stays checked, and the shift constraints time these ports at 5 ns.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
