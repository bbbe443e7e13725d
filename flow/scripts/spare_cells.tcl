# Spare cell groups

# Find the row position nearest to x y (dbu) inside a region, with room for
# width, that no placement blockage covers. Returns {x y orient} or {}.
proc spare_site { x y width region } {
  global block
  lassign $region x0 y0 x1 y1
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { $row_y < $y0 || [$box yMax] > $y1 } {
      continue
    }
    set low [expr { max([$box xMin], $x0) }]
    set high [expr { min([$box xMax], $x1) - $width }]
    if { $high < $low } {
      continue
    }
    set site_x [expr { min(max($x, $low), $high) }]
    set site_x [expr { [$box xMin] + (($site_x - [$box xMin]) / $site_width) * $site_width }]
    if { $site_x < $low } {
      incr site_x $site_width
    }
    if { $site_x > $high } {
      continue
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if { $site_x < [$area xMax] && $site_x + $width > [$area xMin] &&
           $row_y < [$area yMax] && [$box yMax] > [$area yMin] } {
        set blocked 1
        break
      }
    }
    if { $blocked } {
      continue
    }
    set distance [expr { abs($site_x - $x) + abs($row_y - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best [list $site_x $row_y [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# Place spare groups on a regular grid over each region {name x0 y0 x1 y1}
# (um). Every group holds the whole mix and one tie cell, whose output ties
# every input of the group low. Returns the groups as {name x y} in dbu.
proc insert_spare_groups { regions pitch_x pitch_y } {
  global block spare_mix spare_tie
  set db [ord::get_db]
  set vss [$block findNet VSS]
  set vdd [$block findNet VDD]

  # group width
  set masters {}
  set width [[$db findMaster $spare_tie] getWidth]
  dict for {type entry} $spare_mix {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      fail "no spare master $master_name"
    }
    for { set index 0 } { $index < $count } { incr index } {
      lappend masters [list ${type}_$index $master]
      incr width [$master getWidth]
    }
  }

  set groups {}
  foreach region $regions {
    lassign $region region_name x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    set columns [expr { max(1, round(($x1 - $x0) / $pitch_x)) }]
    set rows [expr { max(1, round(($y1 - $y0) / $pitch_y)) }]
    for { set row 0 } { $row < $rows } { incr row } {
      for { set column 0 } { $column < $columns } { incr column } {
        set x [ord::microns_to_dbu [expr { $x0 + ($column + 0.5) * ($x1 - $x0) / $columns }]]
        set y [ord::microns_to_dbu [expr { $y0 + ($row + 0.5) * ($y1 - $y0) / $rows }]]
        set site [spare_site [expr { $x - $width / 2 }] $y $width $box]
        if { $site eq "" } {
          fail "no free row for spare group $region_name row $row column $column"
        }
        lassign $site site_x site_y orient
        set name [join [concat spare $region_name r${row}c${column}] _]

        # tie cell and its net
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]

        # spare cells, inputs on the tie net, outputs open
        foreach entry $masters {
          lassign $entry suffix master
          set inst [odb::dbInst_create $block $master ${name}_$suffix]
          foreach mterm [$master getMTerms] {
            if { [$mterm getSigType] in {POWER GROUND} } {
              continue
            }
            if { [$mterm getIoType] eq "INPUT" } {
              [$inst findITerm [$mterm getName]] connect $tie_net
            }
          }
          lappend cells $inst
        }

        # cells side by side from the site
        set cell_x $site_x
        foreach inst $cells {
          $inst setOrient $orient
          $inst setLocation $cell_x $site_y
          $inst setPlacementStatus PLACED
          [$inst findITerm VDD] connect $vdd
          [$inst findITerm VSS] connect $vss
          incr cell_x [[$inst getMaster] getWidth]
        }
        lappend groups [list $name [expr { $site_x + $width / 2 }] $site_y]
      }
    }
  }
  return $groups
}

# Keep the spares where they are and untouched by repair. The flop stays
# free of dont_touch, because a dont_touch flop stops the tree builder.
proc hold_spares { } {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] } {
      continue
    }
    $inst setPlacementStatus FIRM
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
    incr count
  }
  foreach net [$block getNets] {
    if { [string match spare_*_tie_lo [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
  return $count
}

# Report each group and the farthest register from its nearest group
proc report_spares { groups file } {
  global block
  set out [open $file w]
  puts $out "# spare groups: name x_um y_um"
  foreach group $groups {
    lassign $group name x y
    puts $out [format "%s %.3f %.3f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set farthest 0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || ![$master isSequential] || [string match spare_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest {}
    foreach group $groups {
      lassign $group name group_x group_y
      set distance [expr { abs($x - $group_x) + abs($y - $group_y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    set farthest [expr { max($farthest, $nearest) }]
    incr registers
  }
  set text [format "%d groups; every one of %d registers lies within %.1f um (Manhattan) of a group" \
    [llength $groups] $registers [ord::dbu_to_microns $farthest]]
  puts $out "# $text"
  close $out
  return $text
}
