# lrx_link scan shift constraints

source /opt/signoff/sdc.tcl

# chain clock finder
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/scan_chain_clock.tcl]} {
    set constraints_dir $::env(PROJECT_ROOT)/flow/constraints
}
source $constraints_dir/scan_chain_clock.tcl

# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high as the tester does for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# shift clocks, 100 MHz on every pin
foreach clock {lclk lclk_d2 lclk_d4 rxclk} {
    create_clock -name $clock -period 10000 [get_ports $clock]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# divided clocks' arrival behind lclk, through the top's clock muxes
source $constraints_dir/link_clock_arrival.tcl
set_divided_arrival shift

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {phy_lane_off* phy_train}]

# mean clock arrivals for the port delays
foreach clock {lclk lclk_d2 lclk_d4 rxclk} {
    set mean($clock) [at_mean_arrival $clock]
}

# rxclk and lclk stay asynchronous in shift, so the elastic-buffer crossing
# keeps its bound of one functional lclk period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks lclk]
# Drop hold on the elastic-buffer crossing because the clocks have no fixed phase.
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks lclk]

# Bound the retimed lclk reset into the rxclk side as in functional mode.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rxclk]
# Drop hold on the reset crossing for the same reason.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rxclk]

# phy_rst_n stays asynchronous in shift and reaches the flops through the
# synchronizers' test bypass, so it keeps its bound of one lclk period.
set_input_delay -clock rxclk 0 [get_ports phy_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports phy_rst_n]
# Drop hold on phy_rst_n because it has no clock.
set_false_path -hold -from [get_ports phy_rst_n]

# partition reset from the top
set_input_delay {*}$mean(lclk) -max 5000 [get_ports lrst_n]
set_input_delay {*}$mean(lclk) -min 0 [get_ports lrst_n]

# PHY ports
set_input_delay {*}$mean(rxclk) -max 5000 [get_ports phy_rxd*]
set_input_delay {*}$mean(rxclk) -min 0 [get_ports phy_rxd*]
set_output_delay {*}$mean(lclk) -max 5000 [get_ports {phy_lane_off* phy_train}]
set_output_delay {*}$mean(lclk) -min 0 [get_ports {phy_lane_off* phy_train}]

# link data
set_output_delay {*}$mean(lclk_d2) -max 5000 [get_ports {lnk_valid lnk_data*}]
set_output_delay {*}$mean(lclk_d2) -min 0 [get_ports {lnk_valid lnk_data*}]

# configuration and status
set status_outputs [get_ports {lnk_locked* lnk_offset* lnk_phase* lnk_train_ok lnk_run lnk_ebuf_ok lnk_ebuf_err csr_rdata*}]
set_input_delay {*}$mean(lclk_d4) -max 5000 [get_ports {cfg_* csr_addr* csr_rd}]
set_input_delay {*}$mean(lclk_d4) -min 0 [get_ports {cfg_* csr_addr* csr_rd}]
set_output_delay {*}$mean(lclk_d4) -max 5000 $status_outputs
set_output_delay {*}$mean(lclk_d4) -min 0 $status_outputs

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
