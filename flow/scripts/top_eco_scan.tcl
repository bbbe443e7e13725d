# lrx_top endpoint slack on the routed top, one mode and corner

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/extract.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set stage $::env(ECO_STAGE)
set report_dir $build_dir/eco
file mkdir $report_dir
load_corner $corner
read_top_stage $stage

# Time on extracted parasitics with the mode's sign-off constraints
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set ::clock_tree_built 1
extract_routed $report_dir/${stage}_${mode}_$corner.spef [list apply {{sdc} {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}} $sdc]

# Name an endpoint by the database objects that the fix session edits
proc endpoint_name { pin } {
  if { [$pin is_top_level_port] } {
    return [list port [[sta::sta_to_db_port [$pin port]] getName]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Write every endpoint's worst hold slack under the margin, and at the slow
# corner every endpoint's setup slack, which bounds the delay it can take
set out [open $report_dir/${stage}_${mode}_$corner.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $eco_hold_margin] {
  puts $out [list hold [format %.2f [get_property $path slack]] {*}[endpoint_name [get_property $path endpoint]]]
  incr count
}
if { $corner eq "slow" } {
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [list setup [format %.2f [get_property $path slack]] {*}[endpoint_name [get_property $path endpoint]]]
  }
}

# Write the clocks' mean arrivals at the partition pins
foreach column {0 1 2 3} {
  set link u_link$column
  foreach clock {lclk lclk_d2 lclk_d4} {
    set pin [get_pins $link/$clock]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      fail "no $clock arrival at $link"
    }
    puts $out [list arrival [format %.2f [expr { ($early + $late) / 2.0 }]] $link $clock]
  }
}

# At the slow corner in func, write every pin over the ECO's slew limit
if { $corner eq "slow" && $mode eq "func" } {
  set_max_transition $eco_slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slews 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack] } {
      fail "unreadable slew line: $line"
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    puts $out [list slew [format %.2f $slack] {*}[endpoint_name $pin]]
    incr slews
  }
  stage_log "$stage $mode $corner: $slews pins over the slew limit"
}
close $out
stage_log [format "%s %s %s: %d endpoints under %.1f ps of hold slack, worst setup %.1f ps, worst hold %.1f ps" \
  $stage $mode $corner $count $eco_hold_margin \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
