# lrx_top back-end setup and reports

# Load the cell and macro views of one corner. Every back-end session loads a
# single corner, as sign-off does: with two loaded, OpenSTA gives the divided
# and forwarded clocks the slow latency up to the divider at the fast corner
# too, which shows false hold misses and hides real ones.
proc load_corner { corner } {
  read_libraries [list $corner]
  read_macro_libraries [list $corner]
  set ::loaded_corner $corner
}

# Read the flow constraints with the clock tree built. Sign-off holds scan_en
# constant in both modes, so its own paths to the scan flops are never judged
# there. Drop them here, or repair puts thousands of buffers on the scan enable.
proc read_flow_constraints { } {
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_false_path -from [get_ports scan_en]

  # The scan input of a chain's flop is timed only in shift, at 100 MHz. With
  # scan_en free it would be held to the functional period here, and a chain
  # that passes from the reset controller's leaf registers to the synchronizer
  # on the lclk pin would then fail setup by about 160 ps.
  set_false_path -setup -to [get_pins -hierarchical */SI]
  set_propagated_clock [all_clocks]

  # Reading constraints sources the platform's RC, which takes clock wires
  # at about 51 ohm/um. The trunks are balanced on M5's figure, so set it again.
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Repair hold with the input cones of the divider and its hold registers kept
# untouched. They share the synchronized reset with the leaf registers of the
# reset controller, and a fast-corner session, which sees no slow setup, put
# hold delay ahead of them when they were clocked early.
proc repair_hold { } {
  global hold_margin hold_buffer_percent hold_delay_cells setup_margin
  set block [ord::get_db_block]
  set kept {}
  set pending {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp {^(g_col\[\d\]\.u_clkgen/|u_reset/u_sync/|u_reset/hold_)} [string map {\\ {}} [$inst getName]]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE} && [$iterm getNet] ne "NULL" } {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $kept [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    dict set kept [$net getName] $net
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] } {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  # Give the other loads of each kept net a buffer of their own, so that
  # their hold delay goes behind it
  set cone [dict create]
  dict for {name net} $kept {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" } {
      dict set cone [[$driver getInst] getName] 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] && [regexp {^(g_col\[\d\]\.u_clkgen/|u_reset/u_sync/|u_reset/hold_)} [string map {\\ {}} [$inst getName]]] } {
        dict set cone [$inst getName] 1
      }
    }
  }
  set split 0
  dict for {name net} $kept {
    set others {}
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      # The clock muxes stay on the divider's outputs. A split buffer there
      # put 27 ps on the divided clocks after the trunks had been balanced.
      if { [$iterm isInputSignal] && ![dict exists $cone $inst_name] && ![string match hold_split_* $inst_name]
           && ![string match *.u_clkgen/* $inst_name] } {
        lappend others $iterm
      }
    }
    if { [llength $others] == 0 || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_split_$split]
    set output [odb::dbNet_create $block hold_split_$split]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set box [[$net getFirstOutput] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr split
  }
  if { $split > 0 } {
    detailed_placement
    estimate_parasitics -placement
  }

  # Keep the PHY control outputs too. A fast-corner session put delay cells
  # straight on these ports, which at SS then drove the 10 fF port load with
  # 1.5 ns of slew. Their hold margin comes from the top's lclk registers,
  # which sit at the partitions' earliest leaf.
  foreach bterm [$block getBTerms] {
    if { ![regexp {^phy\d+_(lane_off|train)} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    dict set kept [$net getName] $net
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set upstream [[[$driver getInst] findITerm A] getNet]
      dict set kept [$upstream getName] $upstream
    }
  }

  dict for {name net} $kept {
    $net setDoNotTouch 1
  }
  stage_log "[dict size $kept] nets kept from hold repair, $split split"

  unset_dont_use $hold_delay_cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_delay_cells

  dict for {name net} $kept {
    $net setDoNotTouch 0
  }
}

# Set up routing and route globally. The router stops on any overflow left
# after its iterations.
proc route_globally { congestion_file } {
  global signal_layers clock_layers routing_adjustment clock_wire_layer dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  pin_access
  # Resistance-aware layer assignment puts the long trunk nets on the upper
  # layers. Without it the router took parts of them down to M2 and M3, and
  # the twelve partition clock pins, within 15 ps at placement, spread over
  # 131 ps at SS on global routes. With it they sat within 5 ps.
  global_route -congestion_iterations 50 -resistance_aware -verbose -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  stage_log "global route done"
}

# Return worst slack, total negative slack and failing endpoints per clock.
proc clock_slack_table { delay corner } {
  set worst [dict create]
  set total [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    set name [expr { $clock in {"" NULL} ? "unclocked" : [get_name $clock] }]
    set slack [expr { [get_property $path slack] }]
    if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
      dict set worst $name $slack
    }
    if { $slack < 0 } {
      dict incr count $name
      dict set total $name [expr { ([dict exists $total $name] ? [dict get $total $name] : 0) + $slack }]
    }
  }
  set lines {}
  foreach name [lsort [dict keys $worst]] {
    lappend lines [format "%-5s %-4s %-9s %9.1f %11.1f %7d" \
      [expr { $delay eq "max" ? "setup" : "hold" }] $corner $name [dict get $worst $name] \
      [expr { [dict exists $total $name] ? [dict get $total $name] : 0 }] \
      [expr { [dict exists $count $name] ? [dict get $count $name] : 0 }]]
  }
  return $lines
}

# Report clock arrival at every partition clock pin and over the top's registers.
proc report_clock_insertion { file_name } {
  set block [ord::get_db_block]
  set out [open $file_name w]
  puts $out [format "%-8s %-5s %-16s %7s %7s %7s %7s" clock corner where min mean max count]
  set arrivals [::clock_arrival::latencies]
  foreach clock {lclk lclk_d2 lclk_d4 ring_clk} {
    foreach corner {slow fast} {
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] ne $::link_master || $clock eq "ring_clk" } {
          continue
        }
        set vertex [lindex [[get_pins [$inst getName]/$clock] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if { [dict exists $times $clock $corner] } {
          set time [expr { [dict get $times $clock $corner] * 1e12 }]
          puts $out [format "%-8s %-5s %-16s %7.1f %7.1f %7.1f %7d" $clock $corner [$inst getName]/$clock \
            $time $time $time 1]
        }
      }
      set times {}
      set sram_times {}
      if { [dict exists $arrivals $clock] } {
        dict for {pin by_corner} [dict get $arrivals $clock] {
          set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
          if { ![dict exists $by_corner $corner] || [$master getName] eq $::link_master } {
            continue
          }
          set time [expr { [dict get $by_corner $corner] * 1e12 }]
          if { [$master isBlock] } {
            lappend sram_times $time
          } else {
            lappend times $time
          }
        }
      }
      foreach group {registers srams} values [list $times $sram_times] {
        if { [llength $values] == 0 } {
          continue
        }
        puts $out [format "%-8s %-5s %-16s %7.1f %7.1f %7.1f %7d" $clock $corner "top $group" \
          [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
          [tcl::mathfunc::max {*}$values] [llength $values]]
      }
    }
  }
  close $out
}

# Write the stage's timing per clock at the loaded corner, setup and hold, and
# the clock insertion.
proc report_stage { stage parasitics } {
  global build_dir
  set corner $::loaded_corner
  set report_dir $build_dir/$stage
  file mkdir $report_dir
  set out [open $report_dir/timing_$corner.txt w]
  puts $out "$stage, $parasitics parasitics, flow constraints, $corner corner alone"
  puts $out [format "%-5s %-4s %-9s %9s %11s %7s" check corner clock wns_ps tns_ps failing]
  foreach delay {max min} {
    foreach line [clock_slack_table $delay $corner] {
      puts $out $line
    }
  }
  close $out
  stage_log "timing per clock:\n[exec cat $report_dir/timing_$corner.txt]"
  report_clock_insertion $report_dir/clock_tree_$corner.txt
  stage_log "clock insertion:\n[exec cat $report_dir/clock_tree_$corner.txt]"
  set delay [expr { $corner eq "slow" ? "max" : "min" }]
  report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/paths_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$corner.txt
}
