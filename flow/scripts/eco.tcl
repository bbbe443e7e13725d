# Receive capture ECO

source [file dirname [info script]]/common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage_summary.tcl
source [file dirname [info script]]/extract.tcl
read_libraries {slow fast}
read_stage route
set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Time the routed partition on its extracted parasitics
set ::clock_tree_built 1
set constrain {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
extract_routed $eco_dir/route.spef $constrain
set capture_flops [find_capture_flops]

# Return the fast-corner hold or the slow-corner setup slack in ps at a data pin.
proc data_slack { name delay } {
  set corner [expr { $delay eq "min" ? "fast" : "slow" }]
  set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $name/D]]
  return [get_property $path slack]
}

# Report every capture bit's setup at SS and hold at FF
proc report_window { file_name } {
  global capture_flops
  set out [open $file_name w]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name [dict keys $capture_flops] {
    set setup [data_slack $name max]
    set hold [data_slack $name min]
    puts $out [format "%s %.1f %.1f" $name $setup $hold]
    set worst_setup [expr { min($worst_setup, $setup) }]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  close $out
  return [list $worst_setup $worst_hold]
}
lassign [report_window $eco_dir/window_route.txt] worst_setup worst_hold
puts [format "eco: routed capture window, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  $worst_setup $worst_hold]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Upsize the drivers of nets over the slew margin on the extracted parasitics.
# The functional constraints hold scan_en and test_mode constant, so the timer
# gives their nets no slew, and the estimates of the earlier repairs read a
# 57-pin scan enable net at its buffer 20% under what extraction gives
# (runs/033). Sign-off judges the slew of those nets in every mode, so the
# case analysis is lifted for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
proc net_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}
set upsized 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < $eco_slew_fanout } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|INV)x(\w+?)_(ASAP7_75t_\w+)$} $master -> kind size suffix] } {
    continue
  }
  # Leave the clock trees and fixed cells to their own stages.
  if { [string match clkbuf* [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  set slew [net_slew $net]
  set sizes [dict get $eco_slew_sizes $kind]
  set first $master
  while { $slew > $eco_slew_limit } {
    set index [lsearch -exact $sizes $size]
    if { $index < 0 || $index == [llength $sizes] - 1 } {
      puts [format "eco: %s drives %s at %.1f ps of slew and has no larger size" [$inst getName] [$net getName] $slew]
      break
    }
    set size [lindex $sizes [expr { $index + 1 }]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ${kind}x${size}_$suffix]
    $inst setDoNotTouch $kept
    set slew [net_slew $net]
  }
  set master [[$inst getMaster] getName]
  if { $master ne $first } {
    incr upsized
    puts [format "eco: %s %s to %s, %d pins, %.1f ps of slew after" [$inst getName] $first $master \
      [llength [$net getITerms]] $slew]
  }
}
puts "eco: $upsized drivers upsized for slew"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Take hold buffers out of paths that come within eco_setup_target of setup
# at SS, one at a time and the slowest first, while the worst hold through
# each at FF keeps at least eco_hold_keep. Hold repair before routing works
# with both corners loaded and can buffer an input whose hold is ample at FF
# alone. Only a buffer whose output drives the path's next pin alone is taken,
# so no other path loses delay. The rerouting below moves slack by up to
# about 30 ps on the capture bits, and flat timing reads hold inside a
# partition up to 6 ps worse than the partition alone (ps).
set eco_setup_target 20
set eco_hold_keep 30
proc pin_instance { name } {
  return [string range $name 0 [expr { [string last / $name] - 1 }]]
}
# A path's points as pin names, directions and arrivals, read at once, because
# the next find_timing_paths frees the path ends of the last one.
proc path_points { end } {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend points [list [get_full_name $pin] [get_property $pin direction] [get_property $point arrival]]
  }
  return $points
}
proc cell_delay { points name } {
  set in ""
  set out ""
  foreach point $points {
    lassign $point pin direction arrival
    if { [pin_instance $pin] ne $name } {
      continue
    }
    if { $direction eq "input" } {
      set in $arrival
    } else {
      set out $arrival
    }
  }
  if { $in eq "" || $out eq "" } {
    return ""
  }
  return [expr { $out - $in }]
}
set setup_ends {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_target \
               -group_path_count 100 -endpoint_path_count 1] {
  lappend setup_ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
                        [path_points $end]]
}
set capture_names {}
foreach name [dict keys $capture_flops] {
  dict set capture_names [string map {\\ {}} $name] 1
}
set hold_taken 0
set setup_paths 0
foreach setup_end $setup_ends {
  lassign $setup_end endpoint setup points
  # The capture bits' window is centred above, not here.
  if { [dict exists $capture_names [string map {\\ {}} [pin_instance $endpoint]]] } {
    continue
  }
  incr setup_paths
  set candidates {}
  foreach point $points {
    lassign $point pin direction arrival
    if { $direction ne "output" } {
      continue
    }
    set name [pin_instance $pin]
    if { ![string match hold* $name] } {
      continue
    }
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    if { [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0 } {
      continue
    }
    set slow [cell_delay $points $name]
    set hold_end [find_timing_paths -path_delay min -corner fast -through [get_pins $name/Y]]
    set hold [get_property $hold_end slack]
    set fast [cell_delay [path_points $hold_end] $name]
    if { $slow eq "" || $fast eq "" } {
      continue
    }
    lappend candidates [list $name $slow $fast $hold]
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slow fast hold
    if { $setup >= $eco_setup_target } {
      break
    }
    if { $hold - $fast < $eco_hold_keep } {
      continue
    }
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set load ""
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        set load $iterm
      }
    }
    foreach object [list $input $output $buffer] {
      $object setDoNotTouch 0
    }
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $load connect $input
    set setup [expr { $setup + $slow }]
    incr hold_taken
    puts [format "eco: %s taken out of the path to %s (%.1f ps at SS, %.1f ps at FF, hold %.1f ps before)" \
      $name $endpoint $slow $fast $hold]
  }
  if { $setup < 0 } {
    puts [format "eco: the path to %s still misses setup at SS by an estimated %.1f ps" $endpoint [expr { -$setup }]]
  }
}
puts "eco: $hold_taken hold buffers taken out of $setup_paths paths, not at the capture bits, within $eco_setup_target ps of setup at SS"

# Take matching cells out where setup at SS has less margin than hold at FF.
# Routing lengthened the slow corner's data paths more than the fast one's,
# so the bits that the clock tree stage centred came out short of setup.
set removed 0
set swapped 0
foreach name [dict keys $capture_flops] {
  set setup [data_slack $name max]
  set hold [data_slack $name min]
  set level [expr { ($hold - $setup) / double($match_step + $match_setup_step) }]
  set flop [$block findInst $name]
  set data [$flop findITerm D]
  while { $level >= 0.5 } {
    set net [$data getNet]
    set buffer [[$net getFirstOutput] getInst]
    if { ![string match rxclk_match_* [$buffer getName]] } {
      break
    }
    set units [dict get $match_family [[$buffer getMaster] getName]]

    # Swap a delay cell for a shorter one of its family where taking it out
    # would go past the centre or below the hold floor.
    if { $level < $units - 0.5 || $hold - $units * $match_step < $eco_hold_floor } {
      set swap ""
      dict for {cell cell_units} $match_family {
        set cut [expr { $units - $cell_units }]
        if { $cut >= 0.5 && $cut <= $level + 0.5 && $hold - $cut * $match_step >= $eco_hold_floor } {
          set swap $cell
          set swap_cut $cut
          break
        }
      }
      if { $swap eq "" } {
        break
      }
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster $swap]
      $buffer setDoNotTouch $kept
      set level [expr { $level - $swap_cut }]
      set hold [expr { $hold - $swap_cut * $match_step }]
      incr swapped
      continue
    }
    set level [expr { $level - $units }]
    set hold [expr { $hold - $units * $match_step }]
    set input [[$buffer findITerm A] getNet]
    set kept [$input isDoNotTouch]
    foreach object [list $net $input $buffer] {
      $object setDoNotTouch 0
    }
    $data disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $data connect $input
    $input setDoNotTouch $kept
    incr removed
  }
}
puts "eco: $removed matching cells taken out, $swapped swapped for shorter ones"

# Delay each scan input by two buffers ahead of its chain's first flop.
# Sign-off times these ports from a reference register that it picks by
# arrival, with OCV and without common-path credit, and read scan_in[13] at
# -2.1 ps of hold at FF where the flow had repaired it to 10 ps (runs/018).
# Setup is not timed on these ports in func and has about 5 ns in shift.
set master [[ord::get_db] findMaster $port_buffer]
set scan_delays 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] } {
    continue
  }
  foreach port_load [[$bterm getNet] getITerms] {
    if { ![$port_load isInputSignal] } {
      continue
    }
    set output [[[$port_load getInst] findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    foreach stage {0 1} {
      set name scan_in_delay_${scan_delays}
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set loads [list [$buffer findITerm A]]
      incr scan_delays
    }
  }
}

detailed_placement
check_placement -verbose
puts "eco: $scan_delays scan input delay buffers"
global_route -end_incremental

# Route every signal net again on the guides. Rerouting only the changed nets
# stopped with a broken net that the ECO had not touched (checkConnectivity
# break on scan_in[12]) and then a crash in the detailed router.
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed signal wires taken out for routing again"
detailed_route -output_drc $eco_dir/drc.rpt -drc_report_iter_step 5 -verbose 1
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read [open $eco_dir/drc.rpt]]]]
puts "eco: $markers router markers"
if { $markers > 0 } {
  fail "$markers detailed routing markers after the ECO, see $eco_dir/drc.rpt"
}

# Save the routes before extraction, which drops the router's patches, with
# the nets that share an instance's name renamed as extraction renames them
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}
write_stage eco

# Report the window again on the new routes
extract_routed $eco_dir/eco.spef $constrain
lassign [report_window $eco_dir/window_eco.txt] worst_setup worst_hold
puts [format "eco: capture window after the reroute, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  $worst_setup $worst_hold]
