# lrx_top clock trim and hold ECO on the routed top

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
load_corner slow

# Round 0 trims the divided clocks' lag at the partition pins on the routed
# top, and rounds 1 and 2 fix hold, each on the result of the round before.
# Only round 1 delays the top's lclk registers, because that moves the
# reference of the scan ports' budgets and so needs a hold round after it.
set round $::env(ECO_ROUND)
set input [dict get {0 route 1 eco_lag 2 eco_first} $round]
set output_stage [dict get {0 eco_lag 1 eco_first 2 eco} $round]
read_top_stage $input
set report_dir $build_dir/eco
set block [ord::get_db_block]

# Gather each endpoint's worst hold deficit in buffers over the four sessions,
# its setup slack at SS over both modes, and the pins over the slew limit
set needed [dict create]
set setup_slack [dict create]
set slew_pins [dict create]
set arrivals [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set file_name $report_dir/${input}_${mode}_$corner.txt
    if { ![file exists $file_name] } {
      fail "no endpoint slacks from $mode at $corner ($file_name)"
    }
    set step [dict get $eco_hold_step $corner]
    set in [open $file_name]
    while { [gets $in line] >= 0 } {
      set kind [lindex $line 0]
      set slack [lindex $line 1]
      set key [lrange $line 2 end]
      if { $kind eq "hold" } {
        set count [expr { int(ceil(($eco_hold_margin - $slack) / $step)) }]
        if { ![dict exists $needed $key] || $count > [dict get $needed $key] } {
          dict set needed $key $count
        }
      } elseif { $kind eq "setup" } {
        if { ![dict exists $setup_slack $key] || $slack < [dict get $setup_slack $key] } {
          dict set setup_slack $key $slack
        }
      } elseif { $kind eq "slew" } {
        dict set slew_pins $key $slack
      } elseif { $kind eq "arrival" } {
        dict set arrivals $mode $corner {*}$key $slack
      } else {
        fail "unreadable line in $file_name: $line"
      }
    }
    close $in
  }
}
stage_log "[dict size $needed] endpoints need hold delay"

# Read the divided clocks' lag behind lclk at each partition's pins in both
# modes at SS and FF. The flat clock script, which reads the arrivals at the
# pin drivers with the partition's own netlist and parasitics behind them,
# reads the lags longer than this timing on the partition's view: by 3.8 to
# 4.4 ps at SS at all eight pins (runs/016), and by 1.9 to 3.7 ps at FF on
# the routed top (runs/017). The lags here take those differences on.
set flat_lag_offset {slow 4.0 fast 2.7}
source $::env(PROJECT_ROOT)/flow/constraints/link_clock_arrival.tcl
proc pin_lag { mode corner link clock } {
  global arrivals flat_lag_offset
  foreach name [list lclk $clock] {
    if { ![dict exists $arrivals $mode $corner $link $name] } {
      fail "no $name arrival at $link in $mode at $corner"
    }
  }
  return [expr { [dict get $arrivals $mode $corner $link $clock] - [dict get $arrivals $mode $corner $link lclk]
                 + [dict get $flat_lag_offset $corner] }]
}
foreach column {0 1 2 3} {
  set link u_link$column
  set text {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      foreach clock {lclk_d2 lclk_d4} {
        lappend text [format "%s %s %s %.1f" $corner $mode $clock [pin_lag $mode $corner $link $clock]]
      }
    }
  }
  stage_log "$link lags: [join $text {, }] ps"
}

# Centre each column's lags in the windows of both modes at SS, TT and FF in
# round 0. A clock's pin takes trim buffers ahead of its pin driver, or the
# driver in a slower threshold flavour, which has the same footprint and pins
# and so needs no new routing. The choice with the widest margin to the
# windows' edges wins, and every further buffer or swap must add 2 ps of
# margin. Detailed routes put up to 5.5 ps on the lag that global routes did
# not show, most of it in the lclk_d2 mux's stage (runs/016), so the trims on
# global routes cannot be the last. An lclk trim or slower lclk driver adds to
# the lclk insertion, which stood at 586.2 ps against 595 ps at SS with one
# trim (runs/017), so each column takes at most one of them.
#
# A driver is swapped only on a clock that takes no trim here. Behind the
# trims of u_link3 the swap moved lclk and lclk_d4 within 0.4 ps of the steps
# below, but lclk_d2 was not measured there, and its driver's large step
# points to the slow edge of the mux's net, which a trim takes away.
#
# The trim steps are the lag changes that one trim made on the routed top
# (runs/017). The lclk_d2 trim moves its lag further than the others, since
# the mux's net then ends at the small trim buffer and the pin driver's
# input is driven from there.
set lag_trims [dict create]
set lag_flavours [dict create]
set eco_trim_step {
  slow {lclk 14.2 lclk_d2 21.9 lclk_d4 15.2}
  fast {lclk 8.6 lclk_d2 11.2 lclk_d4 9.2}
}

# delay that a pin driver swap from SL added at its pin, columns 0 to 3, on the routed top of runs/017 (ps)
set eco_flavour_step {
  slow {
    lclk    {L {3.64 3.66 3.72 3.66} R {10.05 10.10 10.18 10.09}}
    lclk_d2 {L {6.66 7.44 7.77 8.23} R {18.76 21.22 22.31 23.75}}
    lclk_d4 {L {6.58 3.05 3.02 3.01} R {18.48 8.53 8.46 8.46}}
  }
  fast {
    lclk    {L {1.10 1.13 1.21 1.10} R {3.18 3.22 3.33 3.19}}
    lclk_d2 {L {2.02 2.23 2.31 2.44} R {6.48 7.21 7.51 7.95}}
    lclk_d4 {L {2.00 0.91 0.90 0.90} R {6.41 2.74 2.72 2.71}}
  }
}

# The TT lag is not scanned. The flat clock script's lags of runs/017 give
# TT = 0.389 SS + 0.589 FF within 0.2 ps at all 16 pins and modes.
set tt_lag_weight {slow 0.389 fast 0.589}
if { $round == 0 } {
  set needed [dict create]
  set slew_pins [dict create]
  set options {
    lclk    {{0 SL} {0 L} {0 R} {1 SL}}
    lclk_d2 {{0 SL} {0 L} {0 R} {1 SL} {2 SL}}
    lclk_d4 {{0 SL} {0 L} {0 R} {1 SL} {2 SL}}
  }
  foreach column {0 1 2 3} {
    set link u_link$column
    set choices {}
    foreach lclk_option [dict get $options lclk] {
      foreach d2_option [dict get $options lclk_d2] {
        foreach d4_option [dict get $options lclk_d4] {
          set choice [dict create lclk $lclk_option lclk_d2 $d2_option lclk_d4 $d4_option]
          set changes 0
          dict for {clock option} $choice {
            lassign $option count flavour
            incr changes [expr { $count + ($flavour ne "SL") }]
          }

          # predict every lag at SS and FF, then TT from those
          set lags [dict create]
          foreach corner {slow fast} {
            set delay [dict create]
            dict for {clock option} $choice {
              lassign $option count flavour
              set shift [expr { $count * [dict get $eco_trim_step $corner $clock] }]
              if { $flavour ne "SL" } {
                set shift [expr { $shift + [lindex [dict get $eco_flavour_step $corner $clock $flavour] $column] }]
              }
              dict set delay $clock $shift
            }
            foreach mode {func shift} {
              foreach clock {lclk_d2 lclk_d4} {
                dict set lags $mode $corner $clock [expr { [pin_lag $mode $corner $link $clock]
                  + [dict get $delay $clock] - [dict get $delay lclk] }]
              }
            }
          }
          set margin 1e9
          foreach mode {func shift} {
            foreach clock {lclk_d2 lclk_d4} {
              set slow_lag [dict get $lags $mode slow $clock]
              set fast_lag [dict get $lags $mode fast $clock]
              set typical_lag [expr { [dict get $tt_lag_weight slow] * $slow_lag
                                      + [dict get $tt_lag_weight fast] * $fast_lag }]
              foreach {window lag} [list SS $slow_lag TT $typical_lag FF $fast_lag] {
                lassign [dict get $divided_lag $mode $window] lag_early lag_late
                set margin [expr { min($margin, $lag - $lag_early, $lag_late - $lag) }]
              }
            }
          }
          lappend choices [list $margin $changes $choice $lags]
        }
      }
    }

    # take each further buffer or swap only for 2 ps more margin
    set choices [lsort -integer -index 1 [lsort -real -decreasing -index 0 $choices]]
    set best [lindex $choices 0]
    set untrimmed [lindex $best 0]
    foreach choice [lrange $choices 1 end] {
      if { [lindex $choice 0] > [lindex $best 0] + 2.0 } {
        set best $choice
      }
    }
    lassign $best margin changes choice lags
    set text {}
    dict for {clock option} $choice {
      lassign $option count flavour
      dict set lag_trims $clock $column $count
      dict set lag_flavours $clock $column $flavour
      lappend text "$clock $count $flavour"
    }
    stage_log [format "%s: trim buffers and pin driver flavour %s, margin to the lag windows %.1f ps (%.1f ps untrimmed)" \
      $link [join $text {, }] $margin $untrimmed]
    set text {}
    foreach corner {slow fast} {
      foreach mode {func shift} {
        foreach clock {lclk_d2 lclk_d4} {
          lappend text [format "%s %s %s %.1f" $corner $mode $clock [dict get $lags $mode $corner $clock]]
        }
      }
    }
    stage_log "$link predicted lags: [join $text {, }] ps"
  }
}

# Give the first flop of each of the top's own scan chains a fixed delay
# behind its scan_in port in the first round. Sign-off times these paths from
# a reference register that it picks by arrival, with OCV and without
# common-path credit, and read the head of chain 67 at -42.3 ps of hold at SS
# (runs/014), about 15 ps worse than the flow's own timing of it (runs/015).
# Setup in shift has about 5 ns here, and func has none on these paths.
proc scan_heads { net } {
  set heads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend heads {*}[scan_heads $output]
      }
    } elseif { $master ne $::link_master } {
      lappend heads $iterm
    }
  }
  return $heads
}
# hold buffers behind each scan_in port, about 108 ps at SS and 54 ps at FF
set eco_scan_head_buffers 6
if { $round == 1 } {
  set head_count 0
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] } {
      continue
    }
    foreach iterm [scan_heads [$bterm getNet]] {
      set key [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if { ![dict exists $needed $key] || [dict get $needed $key] < $eco_scan_head_buffers } {
        dict set needed $key $eco_scan_head_buffers
      }
      incr head_count
    }
  }
  if { $head_count == 0 } {
    fail "no scan chain head found behind the scan_in ports"
  }
  stage_log "$head_count scan chain heads take $eco_scan_head_buffers hold buffers each"
}


# Find the pin or port that an endpoint names
proc endpoint_object { key } {
  global block
  if { [lindex $key 0] eq "port" } {
    set bterm [$block findBTerm [lindex $key 1]]
    if { $bterm eq "NULL" } {
      fail "no port [lindex $key 1]"
    }
    return $bterm
  }
  set inst [$block findInst [lindex $key 1]]
  if { $inst eq "NULL" } {
    fail "no instance [lindex $key 1]"
  }
  return [$inst findITerm [lindex $key 2]]
}

# Return the location of a load pin in dbu. A partition's pins lie far from
# its origin, so a buffer for one of them is placed at the pin itself.
proc load_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Lock every placed cell, so that legalizing moves only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put a chain of hold buffers right ahead of each endpoint, where setup at SS
# can pay for it, and note every net whose pins change
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set added 0
set skipped {}
set master [[ord::get_db] findMaster $eco_hold_cell]
set slow_step [dict get $eco_hold_step slow]
dict for {key count} $needed {
  set setup [expr { [dict exists $setup_slack $key] ? [dict get $setup_slack $key] : 1e9 }]
  if { $count * $slow_step > $setup - $eco_setup_margin } {
    lappend skipped [list $key $count $setup]
    continue
  }
  set object [endpoint_object $key]
  set is_port [expr { [lindex $key 0] eq "port" }]
  set net [$object getNet]
  if { $is_port } {
    set box [[lindex [$object getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [load_location $object] x y
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  for { set index 0 } { $index < $count } { incr index } {
    set name eco${round}_hold_${added}
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    if { $buffer eq "NULL" || $output eq "NULL" } {
      fail "could not create $name"
    }
    $object disconnect
    $object connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr added
  }
}
stage_log "$added hold buffers added, [llength $skipped] endpoints left for want of setup slack"
foreach entry $skipped {
  stage_log "  left: $entry"
}

# Relieve each net with pins over the slew limit. A hold buffer gets a
# stronger buffer behind it for all its loads, any other driver a buffer
# halfway to the loads that are over. Setup at SS must pay for the delay.
set slew_master [[ord::get_db] findMaster $eco_slew_cell]
set slew_nets [dict create]
set slew_left {}
dict for {key slack} $slew_pins {
  if { [lindex $key 0] eq "port" } {
    lappend slew_left [list $key "a port"]
    continue
  }
  set object [endpoint_object $key]
  set net [$object getNet]
  if { $net ne "NULL" } {
    dict lappend slew_nets [$net getName] $object
  }
}
set relieved 0
dict for {name objects} $slew_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    lappend slew_left [list $name "no driving cell"]
    continue
  }
  set driver_inst [$driver getInst]
  set from_hold [string match HB* [[$driver_inst getMaster] getName]]
  set candidates [expr { $from_hold || $driver in $objects ? [$net getITerms] : $objects }]
  set loads {}
  foreach iterm $candidates {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    lappend slew_left [list $name "no loads to move"]
    continue
  }

  # check setup at the loads that are endpoints
  set worst 1e9
  foreach iterm $loads {
    set key [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if { [dict exists $setup_slack $key] } {
      set worst [expr { min($worst, [dict get $setup_slack $key]) }]
    }
  }
  if { $worst < $eco_slew_step + $eco_setup_margin } {
    lappend slew_left [list $name "setup $worst ps"]
    continue
  }

  # Place the buffer at the hold buffer, or halfway from the driver to the
  # loads' centre, which halves a long wire
  lassign [$driver_inst getLocation] x y
  if { !$from_hold } {
    set xs [lmap iterm $loads { lindex [load_location $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [load_location $iterm] 1 }]
    set x [expr { round(($x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0) }]
    set y [expr { round(($y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0) }]
  }
  set buffer_name eco${round}_slew_$relieved
  set buffer [odb::dbInst_create $block $slew_master $buffer_name]
  set output [odb::dbNet_create $block $buffer_name]
  if { $buffer eq "NULL" || $output eq "NULL" } {
    fail "could not create $buffer_name"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr relieved
  incr added
}
stage_log "[dict size $slew_pins] pins over the slew limit on [dict size $slew_nets] nets, $relieved buffers added, [llength $slew_left] nets left"
foreach entry $slew_left {
  stage_log "  left: $entry"
}

# Swap the pin drivers' flavour in place
dict for {clock columns} $lag_flavours {
  dict for {column flavour} $columns {
    if { $flavour eq "SL" } {
      continue
    }
    set driver [$block findInst ctrunk_${clock}_pin$column]
    if { $driver eq "NULL" } {
      fail "no pin driver ctrunk_${clock}_pin$column"
    }
    set master_name [regsub {_SL$} $trunk_buffer _$flavour]
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      fail "no $master_name"
    }
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    if { ![$driver swapMaster $master] } {
      fail "could not swap ctrunk_${clock}_pin$column to $master_name"
    }
    $driver setDoNotTouch $kept
    stage_log "ctrunk_${clock}_pin$column swapped to $master_name"
  }
}

# Put the trim buffers ahead of the pin drivers, on the driver's site for the
# legalizer to move
set trim_master [[ord::get_db] findMaster $trim_buffer]
dict for {clock columns} $lag_trims {
  dict for {column count} $columns {
    set driver [$block findInst ctrunk_${clock}_pin$column]
    if { $driver eq "NULL" } {
      fail "no pin driver ctrunk_${clock}_pin$column"
    }
    lassign [$driver getLocation] x y
    for { set index 0 } { $index < $count } { incr index } {
      set load [$driver findITerm A]
      set net [$load getNet]
      set kept [list [$driver isDoNotTouch] [$net isDoNotTouch]]
      $driver setDoNotTouch 0
      $net setDoNotTouch 0
      set name eco_${clock}_trim${column}_$index
      set buffer [odb::dbInst_create $block $trim_master $name]
      set output [odb::dbNet_create $block $name]
      if { $buffer eq "NULL" || $output eq "NULL" } {
        fail "could not create $name"
      }
      $output setSigType CLOCK
      $load disconnect
      $load connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach object [list $driver $net $buffer $output] flag [concat $kept $kept] {
        $object setDoNotTouch $flag
      }
      incr added
    }
  }
}

# Delay the top's lclk registers where the PHY outputs, which are timed from
# their mean arrival, miss setup at SS. The lclk pins of the partitions were
# trimmed later on global routes and in round 0, and the outputs leave from there.
set phy_setup 1e9
dict for {key slack} $setup_slack {
  if { [lindex $key 0] eq "port" && [regexp {^phy\d+_(train|lane_off)} [lindex $key 1]] } {
    set phy_setup [expr { min($phy_setup, $slack) }]
  }
}
set register_delays 0
if { $round == 1 && $phy_setup < $eco_setup_margin } {
  set register_delays [expr { int(ceil(($eco_setup_margin - $phy_setup) / $eco_clock_step)) }]
}
set root [$block findInst lclk_col0]
if { $register_delays > 0 && $root eq "NULL" } {
  fail "no lclk_col0 root to delay the top's lclk registers"
}
set clock_master [[ord::get_db] findMaster $clock_buffer]
for { set index 0 } { $index < $register_delays } { incr index } {
  set load [$root findITerm A]
  set net [$load getNet]
  set name eco_lclk_col0_delay_$index
  set buffer [odb::dbInst_create $block $clock_master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set root $buffer
  incr added
}
stage_log [format "PHY outputs at %.1f ps of setup at SS, %d delay buffers ahead of the top's lclk registers" \
  $phy_setup $register_delays]

# Keep the routed top as it is when no cell was added
if { $added == 0 } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  write_top_stage $output_stage
  stage_log "no buffer needed, routes kept"
  exit
}

# Legalize the new buffers and release the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route every signal net again on the new guides. On the routed partition, a
# route of the changed nets alone stopped on a net that the ECO had not
# touched (checkConnectivity break) and then crashed.
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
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
stage_log "$destroyed signal wires taken out for routing again"
set drc_report $report_dir/drc_round$round.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set report [open $drc_report]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
write_top_stage $output_stage
stage_log "$markers router markers after round $round of the ECO"
if { $markers > 0 } {
  fail "$markers router markers after the ECO, see $drc_report"
}
