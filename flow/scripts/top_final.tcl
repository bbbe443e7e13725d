# lrx_top fill and final views

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/finish.tcl
load_corner slow
read_top_stage eco
set final_dir $build_dir/final
file mkdir $final_dir

# Fill, and rename nets apart from instances
place_fill
set block [ord::get_db_block]
stage_log "[rename_instance_nets] nets renamed apart from instances"

# Give each port's net the port's name. The lclk pin's buffer left the pin on
# a net of its own and the tree on the net named lclk, and the netlist then
# joined the port to the buffer's output and left its input undriven.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] eq [$bterm getName] } {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if { $other ne "NULL" } {
    $other rename [$bterm getName]_tree
  }
  $net rename [$bterm getName]
  incr renamed
}
stage_log "$renamed port nets renamed after their ports"

# Drop the routers' pin access points. Two routes of one database stored
# them at the same places and layers but with other bytes, since pin access
# runs in threads, and a later router run makes them again.
set access_points 0
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr access_points
}
stage_log "$access_points pin access points dropped"

# Write the database, DEF and netlist ahead of extraction
set physical_only [write_final_views $final_dir]
stage_log "wrote 6_final.odb, DEF and netlist"

# Extract as sign-off does, and time on the SPEF read back
extract_routed $final_dir/6_final.spef read_flow_constraints
write_sdc -no_timestamp $final_dir/6_final.sdc
report_stage final extracted

# report area and threshold voltage mix
set block [ord::get_db_block]
set vt_count [dict create R 0 L 0 SL 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getName] in $physical_only } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
    incr logic_cells
  }
}
set area_file [open $final_dir/area.txt w]
utl::redirectStringBegin
report_design_area
puts $area_file [string trim [utl::redirectStringEnd]]
puts $area_file "standard cells without fill and taps: $logic_cells"
dict for {vt count} $vt_count {
  puts $area_file [format "%sVT cells: %d (%.1f%%)" $vt $count [expr { 100.0 * $count / max(1, $logic_cells) }]]
}
close $area_file
stage_log "area and cells:\n[exec cat $final_dir/area.txt]"
