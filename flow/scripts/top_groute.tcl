# lrx_top global routing and repair, slow corner alone

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
load_corner slow
read_top_stage cts_hold

read_flow_constraints
set report_dir $build_dir/groute
file mkdir $report_dir
route_globally $report_dir/congestion.rpt
report_worst_slack -max

# Repair setup and hold on global-route parasitics and route the changed nets
# again. Slew and capacitance are repaired with margin before the tree and
# not here: a long-wire buffer that repair_design put on a scan net's route
# landed on a partition's south edge, where its pin could not be reached, and
# the incremental router stopped (GRT-0183 on net6177, runs/013).
global_route -start_incremental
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
