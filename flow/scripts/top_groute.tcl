# lrx_top global routing and repair, slow corner alone

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
load_corner slow
read_top_stage cts_hold

# Move the divider's hold registers from the trunk's root to the tap of
# column 0, about 350 ps later at SS. On global routes the leaves came about
# 130 ps later than at placement, and the synchronizer's path into them
# missed setup by 79 ps. Hold on both their paths only gains.
set block [ord::get_db_block]
set tap_net [[[$block findInst ctrunk_lclk_tap0] findITerm Y] getNet]
set moved 0
foreach inst [$block getInsts] {
  if { [string match u_reset/hold_* [$inst getName]] && [[$inst getMaster] isSequential] } {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    incr moved
  }
}
if { $moved != 4 } {
  fail "moved $moved divider hold registers, expected 4"
}
stage_log "$moved divider hold registers moved to [$tap_net getName]"
read_flow_constraints
set report_dir $build_dir/groute
file mkdir $report_dir
route_globally $report_dir/congestion.rpt
report_worst_slack -max

# Repair setup and hold on global-route parasitics and route the changed nets again
global_route -start_incremental
repair_design
# Buffering moves are left out here: one crashed on global routes (ODB-0440).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -global_routing
write_top_stage groute
report_stage groute global-route
