# lrx_top stage setup

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc stage_log {text} {
  puts "lrx_top: $text"
  flush stdout
}

# read the SRAM and partition views
proc read_macro_lefs {} {
  global platform_dir sram_master link_lef
  read_lef $platform_dir/lef/$sram_master.lef
  read_lef $link_lef
}

proc read_macro_libraries {corners} {
  global platform_dir sram_master
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
    read_liberty -corner $corner $::env(LINK_LIB_[string toupper $corner])
  }
}

proc read_top_stage {stage} {
  read_stage $stage
  stage_log "read $stage.odb"
}

proc write_top_stage {stage} {
  write_stage $stage
  stage_log "wrote $stage.odb"
}

# Stop on a macro that is not fixed, has a signal pin off the M5 tracks, lies
# outside the core or overlaps another.
proc check_top_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set track_pitch [ord::microns_to_dbu 0.048]
  set track_offset [ord::microns_to_dbu 0.012]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr errors
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {($center - $track_offset) % $track_pitch} {
        incr off_track
      }
      # SRAM pins lie on M4 and are reached along its horizontal tracks
      if {[[$inst getMaster] getName] eq $::sram_master} {
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($center - $track_offset) % $track_pitch} {
          incr off_track
        }
      }
    }
    if {$off_track} {
      puts "macro $name has $off_track signal pins off the M4 or M5 tracks"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if {$errors} {
    fail "$errors macro placement errors"
  }
  stage_log "[llength $macros] macros placed legally"
}

# Repair slew, capacitance and fanout with test_mode free. The flow holds it
# at 0, so repair would leave its long net alone, while sign-off reads the
# net's slew in both modes.
proc repair_design_with_test_mode { margin } {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports test_mode]
}
