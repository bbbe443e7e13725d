# lrx_top detailed routing

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/extract.tcl
load_corner slow
read_top_stage groute_hold
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $build_dir/route
file mkdir $report_dir

# route on the global guides
detailed_route -output_drc $report_dir/drc.rpt \
  -drc_report_iter_step 5 -verbose 1
write_top_stage route

# count router markers and antennas
set report [open $report_dir/drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
stage_log "$markers router markers"
set antennas [check_antennas -report_file $report_dir/antennas.txt]
stage_log "$antennas antenna violations"

# report on extracted parasitics
extract_routed $report_dir/route.spef read_flow_constraints
report_stage route extracted

if { $markers > 0 || $antennas > 0 } {
  fail "$markers router markers and $antennas antenna violations, see $report_dir"
}
