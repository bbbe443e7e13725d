# Detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/stage_summary.tcl
source [file dirname [info script]]/extract.tcl
read_libraries {slow fast}
read_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/route

# Route on the global guides
detailed_route -output_drc $build_dir/route/drc.rpt -output_maze $build_dir/route/maze.log \
  -drc_report_iter_step 5 -verbose 1

# Stop on router markers, antennas or unrouted nets
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $build_dir/route/drc.rpt]]]]
puts "route: $markers router markers"
if { $markers > 0 } {
  fail "$markers detailed routing markers, see $build_dir/route/drc.rpt"
}
set antennas [check_antennas -report_file $build_dir/route/antennas.txt]
puts "route: $antennas antenna violations"
if { $antennas > 0 } {
  fail "$antennas antenna violations"
}
write_stage route

# Report on extracted parasitics
set ::clock_tree_built 1
extract_routed $build_dir/route/route.spef {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
find_capture_flops
write_summary route {slow fast}
