# lrx_top stage report, one corner

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/extract.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

# Load one corner only, as sign-off does, because with two the divided and
# forwarded clocks take the slow latency at the fast corner as well.
read_libraries [list $corner]
read_macro_libraries [list $corner]
read_db $build_dir/$stage/[expr { $stage eq "final" ? "6_final" : $stage }].odb
set ::clock_tree_built 1
proc read_func_constraints { } {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}
if { $stage in {route final} } {
  extract_routed $build_dir/$stage/report_$corner.spef read_func_constraints
  set parasitics extracted
} else {
  read_func_constraints
  estimate_parasitics -placement
  set parasitics placement
}

# write the timing per clock and the clock insertion
set report_dir $build_dir/$stage
set delay [expr { $corner eq "slow" ? "max" : "min" }]
set out [open $report_dir/timing_func_$corner.txt w]
puts $out "$stage, $parasitics parasitics, functional constraints, $corner corner alone"
puts $out [format "%-5s %-4s %-9s %9s %11s %7s" check corner clock wns_ps tns_ps failing]
foreach line [clock_slack_table $delay $corner] {
  puts $out $line
}
if { $corner eq "slow" } {
  foreach line [clock_slack_table min $corner] {
    puts $out $line
  }
}
close $out
stage_log "timing per clock:\n[exec cat $report_dir/timing_func_$corner.txt]"
report_clock_insertion $report_dir/clock_tree_func_$corner.txt
stage_log "clock insertion:\n[exec cat $report_dir/clock_tree_func_$corner.txt]"
report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/paths_func_$corner.txt
