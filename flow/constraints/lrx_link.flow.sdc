# lrx_link constraints for the flow

source /opt/signoff/sdc.tcl

# link clocks
create_clock -name lclk -period 888.9 [get_ports lclk]
create_clock -name lclk_d2 -period 1777.8 [get_ports lclk_d2]
create_clock -name lclk_d4 -period 3555.6 [get_ports lclk_d4]
set_clock_uncertainty -setup 26.67 [get_clocks lclk]
set_clock_uncertainty -setup 53.33 [get_clocks lclk_d2]
set_clock_uncertainty -setup 106.67 [get_clocks lclk_d4]

# PHY receive clock
create_clock -name rxclk -period 888.9 [get_ports rxclk]
set_clock_uncertainty -setup 26.67 [get_clocks rxclk]

set_clock_uncertainty -hold 8 [all_clocks]

# divided clocks' arrival behind lclk, as the top delivers it
set arrival_dir [file dirname [file normalize [info script]]]
if {![file exists $arrival_dir/link_clock_arrival.tcl]} {
    set arrival_dir $::env(PROJECT_ROOT)/flow/constraints
}
source $arrival_dir/link_clock_arrival.tcl
set_divided_arrival func

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {phy_lane_off* phy_train}]

# The elastic buffer moves words from rxclk to lclk through a Gray pointer, so
# bound the crossing to one lclk period instead of timing it as synchronous.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks lclk]
# Drop hold on the same crossing because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks lclk]

# The partition's lclk reset enters the rxclk side through a reset synchronizer,
# so bound it like the data crossing.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rxclk]
# Drop hold on the reset crossing for the same reason.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rxclk]

# PHY receive data, counted from the rxclk pin. The top keeps 40 ps of the
# 578 ps window for its port buffers and wire, and its rxclk buffer may lead
# the data's by up to 10 ps at the fast corner.
set_input_delay -clock rxclk -max 618 [get_ports phy_rxd*]
set_input_delay -clock rxclk -min -10 [get_ports phy_rxd*]

# phy_rst_n is asynchronous and reaches only reset synchronizers, so it gets a
# bound of one lclk period instead of a budget.
set_input_delay -clock rxclk 0 [get_ports phy_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports phy_rst_n]
# Drop hold on phy_rst_n because it has no clock.
set_false_path -hold -from [get_ports phy_rst_n]

# PHY control
set lclk_mean [at_mean_arrival lclk]
set_output_delay {*}$lclk_mean -max 578 [get_ports {phy_lane_off* phy_train}]
set_output_delay {*}$lclk_mean -min 0 [get_ports {phy_lane_off* phy_train}]

# partition reset from the top
set_input_delay {*}$lclk_mean -max 480 [get_ports lrst_n]
set_input_delay {*}$lclk_mean -min 0 [get_ports lrst_n]

# link data to the top
set lclk_d2_mean [at_mean_arrival lclk_d2]
set_output_delay {*}$lclk_d2_mean -max 910 [get_ports {lnk_valid lnk_data*}]
set_output_delay {*}$lclk_d2_mean -min 0 [get_ports {lnk_valid lnk_data*}]

# Configuration launches on lclk_d4 in the top and is captured by lclk here in
# one lclk period, so its budget is a share of 888.9 ps.
set lclk_d4_mean [at_mean_arrival lclk_d4]
set_input_delay {*}$lclk_d4_mean -max 480 [get_ports cfg_*]
set_input_delay {*}$lclk_d4_mean -min 0 [get_ports cfg_*]

# status and counter reads
set status_outputs [get_ports {lnk_locked* lnk_offset* lnk_phase* lnk_train_ok lnk_run lnk_ebuf_ok lnk_ebuf_err csr_rdata*}]
set_output_delay {*}$lclk_d4_mean -max 1775 $status_outputs
set_output_delay {*}$lclk_d4_mean -min 0 $status_outputs
set_input_delay {*}$lclk_d4_mean -max 1775 [get_ports csr_rd]
set_input_delay {*}$lclk_d4_mean -min 0 [get_ports csr_rd]

# The counter address is taken on the lclk_d2 edge in the middle of the
# lclk_d4 cycle, so its budget is a share of 1777.8 ps, as for lnk_data.
set_input_delay {*}$lclk_d4_mean -max 910 [get_ports csr_addr*]
set_input_delay {*}$lclk_d4_mean -min 0 [get_ports csr_addr*]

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

# Drop setup on the scan ports outside shift, as the top does, because with
# scan_en low they carry only the state of a chain's first or last flop, which
# the tester reads in shift mode alone. Hold stays checked, and the shift
# constraints time these ports at 5 ns.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
