# Clock tree and timing repair

source [file dirname [info script]]/common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage_summary.tcl
source [file dirname [info script]]/clock_tree.tcl
read_libraries {slow fast}
read_stage spares

read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

# Add a buffer at x y (dbu) that takes net and drives the given input pins.
proc add_clock_buffer { name cell x y net loads {type CLOCK} } {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Recover power before the tree: slower Vt and smaller cells on paths with
# setup slack at the slow corner. The recovery takes no margin of its own, so
# the setup uncertainty is raised by the ideal clocks' error against the
# built tree while it runs. The spares are held by their dont_touch.
# The receive data's input buffers are held too, since each sits in a
# capture bit's window and a slower Vt there narrows it.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr { 0.03 * [get_property $clock period] + $recover_setup_margin }] $clock
}
set capture_inputs [get_cells -of_objects [get_pins -of_objects [get_nets phy_rxd*] -filter "direction == input"]]
set_dont_touch $capture_inputs
repair_timing -recover_power $recover_power_percent -verbose
unset_dont_touch $capture_inputs
read_constraints $::env(FLOW_SDC)
report_worst_slack -max

# Place every clock gate at the centre of its registers
set gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [input_loads $gated] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  lappend gates $gated
}
puts "cts: [llength $gates] clock gates moved to the centre of their registers"

# Split rxclk at its pin into the capture spine and the write side
set rxclk_net [[$block findBTerm rxclk] getNet]
set capture_flops [find_capture_flops]
set capture_pins {}
set write_pins {}
foreach iterm [input_loads $rxclk_net] {
  if { [dict exists $capture_flops [[$iterm getInst] getName]] } {
    lappend capture_pins $iterm
  } else {
    lappend write_pins $iterm
  }
}
if { [llength $capture_pins] != 176 } {
  fail "found [llength $capture_pins] capture flops on rxclk, expected 176"
}
set pin_box [[lindex [[$block findBTerm rxclk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set band_top [expr { [$core yMin] + $capture_rows * $row_height }]
add_clock_buffer rxclk_write $clock_buffer $pin_x $band_top $rxclk_net $write_pins

# Group the capture flops by lane, west to east
set lane_width [expr { ([$core xMax] - [$core xMin]) / double($lane_count) }]
set lanes {}
foreach iterm $capture_pins {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set lane [expr { min($lane_count - 1, int(($x - [$core xMin]) / $lane_width)) }]
  dict lappend lanes $lane $iterm
}

# Put one tap a lane in the middle row of the band, under the lane's flops
set taps {}
set band_middle [expr { [$core yMin] + ($capture_rows / 2) * $row_height }]
foreach lane [lsort -integer [dict keys $lanes]] {
  set pins [dict get $lanes $lane]
  set xs [lmap iterm $pins { lindex [[$iterm getInst] getLocation] 0 }]
  set x [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  lappend taps [add_clock_buffer rxclk_tap_$lane $spine_tap_buffer $x $band_middle $rxclk_net $pins]
}

# Drive the taps from one branch buffer per group of lanes
set branches {}
set per_branch [expr { ($lane_count + $spine_branches - 1) / $spine_branches }]
for { set branch 0 } { $branch < $spine_branches } { incr branch } {
  set group [lrange $taps [expr { $branch * $per_branch }] [expr { ($branch + 1) * $per_branch - 1 }]]
  set xs [lmap tap $group { lindex [$tap getLocation] 0 }]
  set x [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set loads [lmap tap $group { $tap findITerm A }]
  lappend branches [add_clock_buffer rxclk_branch_$branch $clock_buffer $x $band_top $rxclk_net $loads]
}

# Drive the branches from the spine root beside the pin
set spine_root [add_clock_buffer rxclk_spine $clock_buffer $pin_x $band_top $rxclk_net \
  [lmap branch $branches { $branch findITerm A }]]
puts "cts: rxclk spine of [llength $taps] taps and [llength $branches] branches for [llength $capture_pins] capture flops"

# Build the trees of the link clocks and the write side
set tree_nets [list rxclk_write_net lclk lclk_d2 lclk_d4]
foreach net $gates {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none

# Swap the leaf buffers for a smaller cell. A leaf drives one cluster of
# registers and gates within a few microns, which a 12x buffer drives no
# faster than a 6x one at the slow corner, for about twice the energy.
set leaf_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $clock_buffer || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set leaf 1
  foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set leaf 0
      break
    }
  }
  if { $leaf } {
    $inst swapMaster [$db findMaster $clock_leaf_buffer]
    incr leaf_buffers
  }
}
puts "cts: $leaf_buffers leaf buffers swapped to $clock_leaf_buffer"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers below an input pin, through buffers and clock gates.
proc registers_below { iterm {through_gates 1} } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set gate [string match ICG* [$master getName]]
  if { $gate && !$through_gates } {
    return {}
  }
  if { !$gate && [$master isSequential] } {
    return [list [$inst getName]]
  }
  set output [[$inst findITerm [expr { $gate ? "GCLK" : "Y" }]] getNet]
  if { $output == "NULL" } {
    return {}
  }
  set registers {}
  foreach load [input_loads $output] {
    lappend registers {*}[registers_below $load $through_gates]
  }
  return $registers
}

# Find the loads below a net that lead to registers outside clock gates only.
proc ungated_branches { net } {
  set branches {}
  foreach iterm [input_loads $net] {
    set all [llength [registers_below $iterm]]
    set ungated [llength [registers_below $iterm 0]]
    if { $ungated == $all && $all > 0 } {
      lappend branches $iterm
    } elseif { $ungated > 0 && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend branches {*}[ungated_branches [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $branches
}

# Delay a branch by buffers at its root until its registers reach a target
# mean, to the nearest buffer or, with at_least, to the first at or above it.
proc delay_branch { name loads target { at_least 0 } } {
  global clock_buffer
  set registers {}
  foreach iterm $loads {
    lappend registers {*}[registers_below $iterm]
  }
  set mean [mean_arrival $registers]
  set step 0
  set count 0
  while { ($at_least ? $mean : $mean + $step / 2.0) < $target } {
    set net [[lindex $loads 0] getNet]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set buffer [add_clock_buffer ${name}_delay_$count $clock_buffer $x $y $net $loads]
    set loads [list [$buffer findITerm A]]
    set before $mean
    set mean [mean_arrival $registers]
    set step [expr { $mean - $before }]
    incr count
  }
  puts [format "cts: %s %d registers, %d delay buffers, mean %.1f ps, target %.1f ps" \
    $name [llength $registers] $count $mean $target]
}

# Find the clock gates below a net, through buffers.
proc gates_below { net } {
  set gates {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates $inst
    } elseif { [string match BUF* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend gates {*}[gates_below $output]
      }
    }
  }
  return $gates
}

# Move a clock gate's clock pin one level up the tree. Return the buffer that
# drove it, or an empty string at the root. A buffer left without loads goes.
proc raise_gate { gate } {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set buffer [$driver getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm A] getNet]
  return $buffer
}

# Move a clock gate's clock pin back to a buffer's output.
proc lower_gate { gate buffer } {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm Y] getNet]
}

# Bring the lclk gates to the ungated registers. The tree builder hangs each
# gate from a leaf and gives its registers a tree of their own, so a gate of
# 180 registers reached them about 70 ps after the rest at SS. Each late gate
# moves up the tree while that brings its registers' mean nearer the target,
# and an early one gets delay buffers ahead of it.
set lclk_net [[$block findBTerm lclk] getNet]
set ungated_lclk {}
foreach iterm [input_loads $lclk_net] {
  lappend ungated_lclk {*}[registers_below $iterm 0]
}
set arrivals [register_arrivals]
set gate_target [tcl::mathop::+ {*}[lmap name $ungated_lclk { dict get $arrivals $name }]]
set gate_target [expr { $gate_target / [llength $ungated_lclk] }]
set gate_index 0
set raised_buffers {}
foreach gate [gates_below $lclk_net] {
  set registers [registers_below [$gate findITerm CLK]]
  set mean [tcl::mathop::+ {*}[lmap name $registers { dict get $arrivals $name }]]
  set mean [expr { $mean / [llength $registers] }]
  set before $mean
  set levels 0
  while { $mean > $gate_target + $gate_tolerance } {
    set buffer [raise_gate $gate]
    if { $buffer eq "" } {
      break
    }
    set raised [mean_arrival $registers]
    if { abs($raised - $gate_target) >= abs($mean - $gate_target) } {
      lower_gate $gate $buffer
      break
    }
    set mean $raised
    lappend raised_buffers $buffer
    incr levels
  }
  if { $mean < $gate_target - $gate_tolerance } {
    delay_branch lclk_gate_$gate_index [list [$gate findITerm CLK]] $gate_target
    set mean [mean_arrival $registers]
  }
  puts [format "cts: gate %s %d registers, %.1f ps to %.1f ps, %d levels up, target %.1f ps" \
    [$gate getName] [llength $registers] $before $mean $levels $gate_target]
  incr gate_index
}

# Remove the clock buffers that the moves left without loads
set idle_buffers 0
foreach buffer [lsort -unique $raised_buffers] {
  set output [[$buffer findITerm Y] getNet]
  if { [llength [input_loads $output]] > 0 || [llength [$output getBTerms]] > 0 } {
    continue
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr idle_buffers
}
puts "cts: $idle_buffers clock buffers without loads removed"

# Build the divided trees shorter than lclk's by the lag with which the top
# delivers them, so that their leaves meet lclk's. The lag is taken out of
# the measure here and put back with the constraints below.
source $::env(PROJECT_ROOT)/flow/constraints/link_clock_arrival.tcl
lassign [dict get $divided_lag func SS] early late
set divider_lag [expr { ($early + $late) / 2.0 }]
set_clock_latency -source 0 [get_clocks {lclk_d2 lclk_d4}]
set lclk_registers {}
foreach iterm [input_loads [[$block findBTerm lclk] getNet]] {
  lappend lclk_registers {*}[registers_below $iterm]
}
set lclk_mean [mean_arrival $lclk_registers]
foreach clock {lclk_d2 lclk_d4} {
  delay_branch $clock [input_loads [[$block findBTerm $clock] getNet]] [expr { $lclk_mean - $divider_lag }]
}

# Bring the write side's ungated registers to its gated ones
set write_net [$block findNet rxclk_write_net]
set ungated [ungated_branches $write_net]
set ungated_registers {}
foreach iterm $ungated {
  lappend ungated_registers {*}[registers_below $iterm]
}
set gated_registers {}
foreach iterm [input_loads $write_net] {
  foreach name [registers_below $iterm] {
    if { $name ni $ungated_registers } {
      lappend gated_registers $name
    }
  }
}
set write_mean [mean_arrival $gated_registers]
set branch 0
foreach iterm $ungated {
  delay_branch rxclk_direct_$branch [list $iterm] $write_mean
  incr branch
}

# Delay the capture spine into its window. A later spine would need so much
# matching delay on the receive data that its setup at the slow corner fails.
# The spine reaches its target from above, because one buffer short of it put
# the capture flops 17 ps early and rxclk's skew at 89.8 ps against 80.
delay_branch rxclk_capture [list [$spine_root findITerm A]] $capture_target 1
set_dont_touch [get_cells rxclk_*]
detailed_placement
estimate_parasitics -placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair_timing"
report_worst_slack -max
report_worst_slack -min

# Buffer each input that reaches logic directly. Scan inputs are stitched
# after the ports were buffered, so the chains' first flops sit on the pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" } {
    continue
  }
  set loads [input_loads $net]
  set unbuffered [lsearch -all -inline -not -glob [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] BUF*]
  if { [llength $loads] == 0 || [llength $unbuffered] == 0 } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  add_clock_buffer port_buffer_$port_buffers $port_buffer [$box xMin] [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height) }] \
    $net $loads SIGNAL
  incr port_buffers
}
puts "cts: $port_buffers input ports buffered"

# Return the fast-corner hold or the slow-corner setup slack in ps at a data pin.
proc data_slack { inst delay } {
  set corner [expr { $delay eq "min" ? "fast" : "slow" }]
  set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins [$inst getName]/D]]
  return [get_property $path slack]
}

# Return the master of the matching cell next to a flop's data pin.
proc nearest_match_master { flop } {
  set buffer [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
  return [[$buffer getMaster] getName]
}

# Take out the matching cell next to a flop's data pin.
proc remove_match_buffer { flop } {
  global block
  set data [$flop findITerm D]
  set net [$data getNet]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  $data disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $data connect $input
}

# Delay the receive data to follow the capture clock, and centre each bit in
# its window: delay goes in where hold at the fast corner has less margin
# than setup at the slow corner, and comes out in the opposite case. Coarse
# cells take the bulk and fine cells the rest, counted in fine cells. These
# paths stay out of the repair, which with both corners loaded put about
# 90 ps too much here and broke setup at the slow corner.
set coarse_units [expr { ($match_coarse_step + $match_coarse_setup_step) / double($match_step + $match_setup_step) }]
set chains [dict create]
foreach round {1 2 3 4 5 6 7 8} {
  # Legalize first, since a chain stacked on its flop reads about 4 ps a
  # buffer faster at SS than once it is spread over the rows.
  detailed_placement
  estimate_parasitics -placement
  set added 0
  set removed 0
  foreach name [dict keys $capture_flops] {
    set flop [$block findInst $name]
    set position [expr { [dict exists $chains $name] ? [dict get $chains $name] : 0 }]
    set hold [data_slack $flop min]
    set setup [data_slack $flop max]

    # buffers that bring hold and setup level, and at least the hold margin
    set level [expr { round(($setup - $hold) / double($match_step + $match_setup_step)) }]
    set change [expr { max($level, int(ceil(($match_hold_margin - $hold) / double($match_step)))) }]
    lassign [$flop getLocation] x y

    # Take cells out first. A coarse cell that is more than the change asks
    # comes out whole, and fine cells then make up the rest.
    while { $change <= -0.5 && $position > 0 } {
      set units [expr { [nearest_match_master $flop] eq $match_coarse ? $coarse_units : 1 }]
      remove_match_buffer $flop
      set change [expr { $change + $units }]
      incr position -1
      incr removed
    }
    while { $change >= 0.5 } {
      set data [$flop findITerm D]
      set cell [expr { $change >= $coarse_units - 0.5 ? $match_coarse : $match_buffer }]
      add_clock_buffer rxclk_match_[lsearch -exact [dict keys $capture_flops] $name]_$position \
        $cell $x $y [$data getNet] [list $data] SIGNAL
      set change [expr { $change - ($cell eq $match_coarse ? $coarse_units : 1) }]
      incr position
      incr added
    }
    dict set chains $name $position
  }
  puts "cts: matching delay round $round, $added cells added, $removed taken out"
  if { $added + $removed == 0 } {
    break
  }
}
estimate_parasitics -placement
set matched 0
dict for {name count} $chains {
  incr matched $count
}
puts "cts: $matched matching delay cells on [dict size $chains] receive data bits"
set_dont_touch [get_cells rxclk_match_*]
set_dont_touch [get_nets -of_objects [get_pins rxclk_match_*/A]]
set_dont_touch [get_nets rxclk_match_*_net]

# Repair setup, then hold at both corners. The delay cells stay barred: their
# delay grows more than the clock's from the fast corner to the slow one.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
mirror_cells
global_connect

# Check the legal placement and the supplies
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage cts

# Report with the functional constraints
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
find_capture_flops
write_summary cts {slow fast}
