# Capture flop trim

source [file dirname [info script]]/common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage_summary.tcl
source [file dirname [info script]]/extract.tcl
read_libraries {slow fast}
read_stage eco
set trim_dir $build_dir/trim
file mkdir $trim_dir
set block [ord::get_db_block]

# Time the routed partition on the ECO's extraction. A cell of another Vt has
# the same footprint and pins, so the routes and parasitics stay as they are.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_extracted $build_dir/eco/eco.spef
set capture_flops [find_capture_flops]

proc data_slack { name delay } {
  set corner [expr { $delay eq "min" ? "fast" : "slow" }]
  set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $name/D]]
  return [get_property $path slack]
}

proc vt_twin { master step } {
  set order {R L SL}
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set index [expr { [lsearch -exact $order $vt] + $step }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  return $base[lindex $order $index]
}

# Trim the capture bits that the ECO's reroute moved out of their window by
# the Vt of the BUF and HB cells on their data path, one cell at a time,
# keeping only swaps that help
proc data_cells { name } {
  global block
  set cells {}
  set net [[[$block findInst $name] findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}
set trimmed 0
foreach name [dict keys $capture_flops] {
  set setup [data_slack $name max]
  set hold [data_slack $name min]
  if { $setup >= $eco_setup_floor && $hold >= $eco_hold_floor } {
    continue
  }
  set step [expr { $setup < $eco_setup_floor ? 1 : -1 }]
  set changed 1
  while { $changed && ($setup < $eco_setup_floor || $hold < $eco_hold_floor) } {
    set changed 0
    foreach inst [data_cells $name] {
      set master [[$inst getMaster] getName]
      set twin [vt_twin $master $step]
      if { $twin eq "" } {
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set new_setup [data_slack $name max]
      set new_hold [data_slack $name min]
      set better [expr { $step > 0 ? $new_setup > $setup && $new_hold >= min($hold, $eco_hold_floor) \
                                   : $new_hold > $hold && $new_setup >= min($setup, $eco_setup_floor) }]
      if { !$better } {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $kept
        continue
      }
      $inst setDoNotTouch $kept
      puts [format "trim: %s %s to %s for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [$inst getName] $master $twin $name $setup $new_setup $hold $new_hold]
      set setup $new_setup
      set hold $new_hold
      set changed 1
      incr trimmed
      break
    }
  }
}
puts "trim: $trimmed cells of the capture paths swapped to another Vt"

# Swap the capture flops still under the setup floor at SS to a faster Vt,
# which has a shorter setup time, while hold at FF keeps the floor. The
# cells ahead of D may all be SLVT already.
set swapped 0
set short 0
foreach name [dict keys $capture_flops] {
  set setup [data_slack $name max]
  set hold [data_slack $name min]
  set flop [$block findInst $name]
  while { $setup < $eco_setup_floor } {
    set master [[$flop getMaster] getName]
    set twin [vt_twin $master 1]
    if { $twin eq "" } {
      break
    }
    $flop swapMaster [[ord::get_db] findMaster $twin]
    set new_setup [data_slack $name max]
    set new_hold [data_slack $name min]
    if { $new_setup <= $setup || $new_hold < min($hold, $eco_hold_floor) } {
      $flop swapMaster [[ord::get_db] findMaster $master]
      break
    }
    puts [format "trim: %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name $master $twin $setup $new_setup $hold $new_hold]
    set setup $new_setup
    set hold $new_hold
    incr swapped
  }
  if { $setup < $eco_setup_floor } {
    puts [format "trim: %s stays at %.1f ps of setup at SS" $name $setup]
    incr short
  }
}
puts "trim: $swapped capture flops swapped to a faster Vt, $short under the setup floor"
write_stage trim

# Report every capture bit's window on the final cells
set out [open $trim_dir/window_trim.txt w]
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
puts [format "trim: capture window after the trim, worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  $worst_setup $worst_hold]
