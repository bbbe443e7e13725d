# lrx_top hold repair on global routes, fast corner alone

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
load_corner fast
read_top_stage groute
read_flow_constraints
set report_dir $build_dir/groute_hold
file mkdir $report_dir

# Route again from the repaired placement, which gives the setup stage's routes
route_globally $report_dir/congestion.rpt
report_worst_slack -min

global_route -start_incremental
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
global_connect
check_placement -verbose
check_supplies 1

# Check antennas on the global routes
check_antennas -report_file $report_dir/antennas.txt

estimate_parasitics -global_routing
write_guides $report_dir/groute_hold.guide
write_top_stage groute_hold
report_stage groute_hold global-route
