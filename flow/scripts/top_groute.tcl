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

# Return the slow-corner clock arrival at a pin on the loaded parasitics (ps).
proc routed_arrival { name } {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if { [dict exists $corners slow] } {
      return [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  fail "no clock arrives at $name"
}

# Trim the divided clocks' lag behind lclk at the partition pins again on
# global routes. The routes put the trunk on the upper layers, which made
# lclk about 17 ps faster than on placement parasitics while the dividers'
# short nets kept their delay, and lclk_d4 came out up to 15 ps behind
# lclk_d2 (runs/013). Where a column's later divided clock lags by more than
# the window allows, a trim buffer goes ahead of its lclk pin driver; where a
# divided clock then lags by less, one goes ahead of that clock's pin driver.
source $::env(PROJECT_ROOT)/flow/constraints/link_clock_arrival.tcl
lassign [dict get $divided_lag func SS] lag_early lag_late
set lag_middle [expr { ($lag_early + $lag_late) / 2.0 }]
set trims {}
foreach column {0 1 2 3} {
  set link u_link$column
  set lclk_time [routed_arrival $link/lclk]
  set lags {}
  foreach clock {lclk_d2 lclk_d4} {
    dict set lags $clock [expr { [routed_arrival $link/$clock] - $lclk_time }]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lags]]
  set count [expr { $latest > $lag_late - 3.0 ? max(1, int(round(($latest - $lag_middle) / $trim_step))) : 0 }]
  dict set trims lclk $column $count
  foreach clock {lclk_d2 lclk_d4} {
    set lag [expr { [dict get $lags $clock] - $count * $trim_step }]
    set divided_count [expr { $lag < $lag_early + 3.0 ? max(1, int(round(($lag_middle - $lag) / $trim_step))) : 0 }]
    dict set trims $clock $column $divided_count
  }
  stage_log [format "column %d: lags %.1f and %.1f ps on global routes, trim buffers lclk %d, lclk_d2 %d, lclk_d4 %d" \
    $column [dict get $lags lclk_d2] [dict get $lags lclk_d4] $count \
    [dict get $trims lclk_d2 $column] [dict get $trims lclk_d4 $column]]
}
report_worst_slack -max

# Repair setup and hold on global-route parasitics and route the changed nets
# again. Slew and capacitance are repaired with margin before the tree and
# not here: a long-wire buffer that repair_design put on a scan net's route
# landed on a partition's south edge, where its pin could not be reached, and
# the incremental router stopped (GRT-0183 on net6177, runs/013).
global_route -start_incremental

# Put the trims in through the resizer, which keeps the parasitics in step.
# Buffers made in the database directly, then routed again in full, stopped
# the next repair with EST-0104 (inconsistent parasitics state). The resizer
# legalizes each buffer on the detailed placer's grid, which a placement
# pass must set up first, or it stops with a floating-point exception.
detailed_placement
dict for {clock columns} $trims {
  dict for {column count} $columns {
    set driver ctrunk_${clock}_pin$column
    lassign [[[ord::get_db_block] findInst $driver] getLocation] x y
    unset_dont_touch [get_cells $driver]
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $driver/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ctrunk_${clock}_trim${column}_$index -net_name ctrunk_${clock}_trim${column}_$index
      set trim_net [[[[ord::get_db_block] findInst $driver] findITerm A] getNet]
      set trim [[$trim_net getFirstOutput] getInst]
      foreach supply {VDD VSS} {
        [$trim findITerm $supply] connect [[ord::get_db_block] findNet $supply]
      }
    }
    set_dont_touch [get_cells $driver]
  }
}
set_dont_touch [get_cells -quiet ctrunk_*_trim*]

# Buffering moves are left out here: one crashed on global routes (ODB-0440).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
foreach column {0 1 2 3} {
  set link u_link$column
  stage_log [format "column %d: lclk, lclk_d2, lclk_d4 %.1f %.1f %.1f ps after the trims" $column \
    [routed_arrival $link/lclk] [routed_arrival $link/lclk_d2] [routed_arrival $link/lclk_d4]]
}
global_connect
check_placement -verbose
check_supplies 1

estimate_parasitics -global_routing
write_top_stage groute
report_stage groute global-route
