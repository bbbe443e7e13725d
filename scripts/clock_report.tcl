# Clock tree figures across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set table [open $::env(FLAT_TABLE) w]

proc progress {text} {
  puts "clock_report $::mode $::corner: $text"
  flush stdout
}

proc result {figure limit measured verdict detail} {
  puts $::table [join [list $::mode $::corner $figure $limit $measured $verdict $detail] \t]
  progress [format "%-28s limit %-6s measured %-8s %s  %s" $figure $limit $measured $verdict $detail]
}

proc ps {value} {
  format %.1f $value
}

# Read the cell views of this corner, the sequential ones from the wrapper's copies
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Link the top over the partition's netlist
read_verilog $::env(FLAT_LINK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lrx_top
set links [lsort [lmap cell [get_cells -filter "ref_name == lrx_link" *] { get_full_name $cell }]]
progress "linked [llength [get_cells -hierarchical *]] instances, partitions $links"
if {[llength $links] != 4} {
  error "expected four lrx_link instances, found [llength $links]"
}

# Read each level's parasitics, the partition's once for every instance
read_spef $::env(FLAT_TOP_SPEF)
foreach link $links {
  read_spef -path $link $::env(FLAT_LINK_SPEF)
}

# Stop where a pin with loads has no parasitics, since that means the SPEF
# names do not match the netlist. Pins of floating nets are left alone, and a
# name that can't be found counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found|^$} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_fanout -from $pin -flat -levels 1]] > 1} {
    incr unannotated
  }
}
progress "parasitics read, $unannotated loaded pins without parasitics"
if {$unannotated > 0} {
  error "$unannotated loaded pins have no parasitics"
}

# Note every clock path slew limit that the constraints set
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the mode's constraints with the tree taken as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
progress "read [file tail $::env(FLAT_SDC)], clocks [lmap clock [all_clocks] { get_full_name $clock }]"

# Name the divided trees by the four column muxes' outputs, where lclk_d2 and
# lclk_d4 start in func. In shift these muxes pass lclk, and the registers
# behind them are still held to the divided clocks' figures.
array set roots {}
foreach {tree pattern} {lclk_d2 *.u_clkgen/u_mux_d2/u_cell/Y lclk_d4 *.u_clkgen/u_mux_d4/u_cell/Y} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] != 4} {
    error "expected four $tree column muxes, found [llength $found]"
  }
  foreach root $found {
    set roots($root) $tree
  }
}

# Take the divider flops out of the sinks, because they start the divided clocks
set dividers {}
foreach root [array names roots] {
  foreach pin [get_fanin -to $root -flat -trace_arcs all] {
    if {[get_property $pin is_register_clock]} {
      dict set dividers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
progress "divider flops [dict keys $dividers]"

# Take the dividers' hold registers out too. They are clock generation, not
# leaves: they hold and release the divider flops on the column taps, which
# sit about 200 ps ahead of the leaves. Their arrivals are printed apart.
set holders {}
foreach cell [get_cells -hierarchical u_reset/hold_*] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      dict set holders [get_full_name $cell] 1
    }
  }
}

proc level_of {name} {
  if {[regexp {^(u_link\d+)/} $name -> level]} {
    return $level
  }
  return top
}

proc is_buffer {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc active_edge {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set from [[lindex [$edge timing_arcs] 0] from_edge_name]
        $edges finish
        return $from
      }
    }
    $edges finish
  }
  return rise
}

# Walk each clock from its sources through wires and cells to register clock
# pins, noting every pin on the way, the driver of each, and where the walk
# enters a partition.
array set network {}
array set sink_tree {}
array set driver {}
array set entry {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set todo {}
  foreach source [get_property $clock sources] {
    lappend todo [list $source $clock_name]
  }
  array unset seen
  for {set at 0} {$at < [llength $todo]} {incr at} {
    lassign [lindex $todo $at] pin tree
    if {[info exists roots($pin)]} {
      set tree $roots($pin)
    }
    if {[info exists seen($pin)]} {
      continue
    }
    set seen($pin) 1
    dict set network($clock_name) $pin 1
    if {[get_property $pin is_register_clock]} {
      set sink_tree($pin) [list $tree $clock_name]
      continue
    }
    set from_level [level_of [get_full_name $pin]]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]} {
          continue
        }
        set next [$edge to_pin]
        if {![sta::is_clock $next]} {
          continue
        }
        if {[$edge role] eq "wire"} {
          set driver($next) $pin
          set to_level [level_of [get_full_name $next]]
          if {$to_level ne $from_level && $to_level ne "top"} {
            dict set entry($tree,$to_level) $pin 1
          }
        }
        lappend todo [list $next $tree]
      }
      $edges finish
    }
  }
  progress "walked $clock_name, [dict size $network($clock_name)] pins"
}

# Add the divider paths to the generated clocks' networks for the slew check
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {[get_property $clock is_generated] && [info exists roots($source)]} {
    foreach pin [get_fanin -to $source -flat] {
      dict set network([get_full_name $clock]) $pin 1
    }
  }
}

# Collect each tree's registers with their latest clock arrivals
array set sinks {}
array set arrival {}
array set unclocked {}
set memories 0
foreach pin [array names sink_tree] {
  lassign $sink_tree($pin) tree clock_name
  set cell [get_cells -of_objects $pin]
  if {[dict exists $dividers [get_full_name $cell]]} {
    continue
  }
  if {[dict exists $holders [get_full_name $cell]]} {
    set edge [active_edge $pin]
    progress [format "divider hold register %s, arrival %s ps" [get_full_name $pin] \
      [ps [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [[sta::find_clock $clock_name] time $edge]]}]]]
    continue
  }
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    incr memories
    continue
  }
  set edge [active_edge $pin]
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock_name] time $edge]]
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    lappend unclocked($tree) $pin
    continue
  }
  set arrival($pin) [expr {$time - $edge_time}]
  lappend sinks($tree) $pin
}
progress "left $memories SRAM clock pins out of the register figures"

# Fail a tree where some registers get no clock edge, since they can't be measured
foreach tree [lsort [array names unclocked]] {
  set count [llength $unclocked($tree)]
  result "arrival $tree" - $count FAIL "registers with no $tree arrival, first [get_full_name [lindex $unclocked($tree) 0]]"
}

# Judge every tree that the mode must have
set lclk_pin [sta::get_port_pin [get_ports lclk]]
set lclk_at_pin [get_property $lclk_pin arrival_max_rise]
progress "lclk arrives at its pin at [ps $lclk_at_pin] ps"
set insertion_limits {lclk 595 lclk_d2 714 lclk_d4 714}
set skew_limits {lclk 100 lclk_d2 100 lclk_d4 100 rxclk0 80 rxclk1 80 rxclk2 80 rxclk3 80 ring_clk 100}
dict for {tree skew_limit} $skew_limits {
  if {![info exists sinks($tree)] || [llength $sinks($tree)] == 0} {
    result "skew $tree" $skew_limit - FAIL "no registers found on this tree"
    continue
  }

  # Check that each level has a built tree, and print its spread
  set levels {}
  foreach pin $sinks($tree) {
    set level [level_of [get_full_name $pin]]
    dict incr levels $level 0
    if {[info exists driver($pin)] && [is_buffer $driver($pin)]} {
      dict incr levels $level
    }
  }
  foreach level [lsort [dict keys $levels]] {
    set times [lmap pin $sinks($tree) { if {[level_of [get_full_name $pin]] ne $level} continue; set arrival($pin) }]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    progress [format "%-8s %-8s %6d registers, %6d on buffers, arrival %7.1f %7.1f %7.1f ps" $tree $level \
      [llength $times] [dict get $levels $level] [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times]]
    if {[dict get $levels $level] == 0} {
      result "tree $tree $level" - - FAIL "no clock tree: no register is driven by a buffer or inverter"
    }
  }

  # Measure the spread of arrivals over both levels
  set ranked [lsort -real -index 0 [lmap pin $sinks($tree) { list $arrival($pin) $pin }]]
  set earliest [lindex $ranked 0 0]
  lassign [lindex $ranked end] latest last
  set skew [expr {$latest - $earliest}]
  set detail "[llength $ranked] registers at [lsort [dict keys $levels]], [ps $earliest] to [ps $latest] ps, latest [get_full_name $last]"
  result "skew $tree" $skew_limit [ps $skew] [expr {$skew <= $skew_limit ? "pass" : "FAIL"}] $detail

  # Measure the insertion from the top pin, or from the partition pin for rxclk
  if {[dict exists $insertion_limits $tree]} {
    set limit [dict get $insertion_limits $tree]
    set insertion [expr {$latest - $lclk_at_pin}]
    result "insertion $tree" $limit [ps $insertion] [expr {$insertion <= $limit ? "pass" : "FAIL"}] "from lclk, latest [get_full_name $last]"
  } elseif {[string match rxclk* $tree]} {
    set worst ""
    foreach pin $sinks($tree) {
      set level [level_of [get_full_name $pin]]
      if {![info exists entry($tree,$level)]} {
        continue
      }
      set at_pin [tcl::mathfunc::max {*}[lmap driver_pin [dict keys $entry($tree,$level)] { get_property $driver_pin arrival_max_rise }]]
      set insertion [expr {$arrival($pin) - $at_pin}]
      if {$worst eq "" || $insertion > [lindex $worst 0]} {
        set worst [list $insertion $pin $level]
      }
    }
    if {$worst eq ""} {
      result "insertion $tree" 350 - FAIL "the walk never entered a partition"
    } else {
      lassign $worst insertion pin level
      set verdict [expr {$insertion <= 350 ? "pass" : "FAIL"}]
      result "insertion $tree" 350 [ps $insertion] $verdict "from $level/rxclk, latest [get_full_name $pin]"
    }
  }
}

# Check the divided clocks' lag behind lclk at each partition's pins against
# the lags that the partition's constraints state for this corner and mode
source $::env(PROJECT_ROOT)/flow/constraints/link_clock_arrival.tcl
lassign [dict get $divided_lag $mode $corner] lag_early lag_late
proc entry_time {tree level} {
  if {![info exists ::entry($tree,$level)]} {
    return ""
  }
  set times {}
  foreach pin [dict keys $::entry($tree,$level)] {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return [tcl::mathfunc::max {*}$times]
}
foreach link $links {
  set lclk_time [entry_time lclk $link]
  foreach divided {lclk_d2 lclk_d4} {
    set divided_time [entry_time $divided $link]
    if {$lclk_time eq "" || $divided_time eq ""} {
      result "lag $divided $link" "$lag_early-$lag_late" - FAIL "no clock entry found at the partition's pins"
      continue
    }
    set lag [expr {$divided_time - $lclk_time}]
    set verdict [expr {$lag >= $lag_early && $lag <= $lag_late ? "pass" : "FAIL"}]
    result "lag $divided $link" "$lag_early-$lag_late" [ps $lag] $verdict \
      "at the pins, lclk [ps $lclk_time] ps, $divided [ps $divided_time] ps"
  }
}

# Compare lclk with each divided clock at every pair of registers that have a
# timing path between them, in either direction
foreach divided {lclk_d2 lclk_d4} {
  set worst ""
  set pairs 0
  foreach {launch capture} [list lclk $divided $divided lclk] {
    if {![info exists sinks($launch)] || ![info exists sinks($capture)]} {
      continue
    }
    array unset launching
    foreach pin $sinks($launch) {
      set launching($pin) 1
    }
    set capture_cells [get_cells -of_objects $sinks($capture)]
    set ends [find_timing_paths -from $sinks($launch) -to $capture_cells -path_delay max \
                -group_path_count 100000000 -endpoint_path_count 1]
    progress "[llength $ends] endpoints on $capture with paths from $launch"
    foreach end $ends {
      set capture_pin [get_property $end endpoint_clock_pin]
      if {![info exists arrival($capture_pin)]} {
        continue
      }
      foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
        if {![info exists launching($start)]} {
          continue
        }
        incr pairs
        set difference [expr {$arrival($capture_pin) - $arrival($start)}]
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference $start $capture_pin]
        }
      }
    }
  }
  if {$worst eq ""} {
    result "lclk to $divided pairs" 100 - FAIL "no register pairs found"
    continue
  }
  lassign $worst difference start capture_pin
  set measured [expr {abs($difference)}]
  set detail "$pairs pairs, worst [get_full_name $start] to [get_full_name $capture_pin] ([ps $difference] ps capture minus launch)"
  result "lclk to $divided pairs" 100 [ps $measured] [expr {$measured <= 100 ? "pass" : "FAIL"}] $detail
}

# Check clock slew against every clock path limit in the constraints
foreach limit_args $clock_slew_limits {
  set edges {rise fall}
  set values {}
  foreach word $limit_args {
    switch -- $word {
      -rise { set edges rise }
      -fall { set edges fall }
      -clock_path - -data_path {}
      default { lappend values $word }
    }
  }
  set limit [lindex $values 0]
  set clock_names {}
  foreach object [concat {*}[lrange $values 1 end]] {
    if {![catch {get_property $object is_generated}]} {
      lappend clock_names [get_full_name $object]
    }
  }
  if {![llength $clock_names]} {
    set clock_names [lmap clock [all_clocks] { get_full_name $clock }]
  }
  foreach clock_name $clock_names {
    if {![info exists network($clock_name)]} {
      result "clock slew $clock_name" $limit - FAIL "clock has no network"
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [dict keys $network($clock_name)] {
      set slew [tcl::mathfunc::max {*}[lmap edge $edges { get_property $pin slew_max_$edge }]]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    set detail "[dict size $network($clock_name)] pins, $over over, worst [get_full_name $worst_pin]"
    result "clock slew $clock_name" [ps $limit] [ps $worst] [expr {$over == 0 ? "pass" : "FAIL"}] $detail
  }
}
if {![llength $clock_slew_limits]} {
  progress "no set_max_transition -clock_path in the constraints, clock slew not checked"
}

puts $table "# complete"
close $table
