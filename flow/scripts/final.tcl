# Fill and final views

source [file dirname [info script]]/common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage_summary.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/finish.tcl
read_libraries {slow fast}
read_stage trim
set final_dir $build_dir/final
file mkdir $final_dir

# Rename nets apart from instances, fill, and write the views
puts "final: [rename_instance_nets] nets renamed"
place_fill

# Drop the routers' pin access points. Two routes of one database stored
# them at the same places and layers but with other bytes, since pin access
# runs in threads, and a later router run makes them again.
set access_points 0
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr access_points
}
puts "final: $access_points pin access points dropped"
set physical_only [write_final_views $final_dir]

# Draw the routed block, cells coloured by unit
set units [open $final_dir/units.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in $physical_only } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^([^/]+)/} $name -> unit] } {
    set unit [expr { [regexp {^(input|output)\d+$} $name] ? "ports" : "top" }]
  }
  set box [$inst getBBox]
  puts $units [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr { [$box xMin] / 1e3 }] [expr { [$box yMin] / 1e3 }] [expr { [$box xMax] / 1e3 }] [expr { [$box yMax] / 1e3 }]]
}
close $units
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py \
  $final_dir/6_final.def $final_dir/units.txt {*}$lefs $final_dir/layout.png]
puts "final: image [file size $final_dir/layout.png] bytes"

# Extract and report
set ::clock_tree_built 1
extract_routed $final_dir/6_final.spef {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $final_dir/6_final.sdc
find_capture_flops
write_summary final {slow fast}
