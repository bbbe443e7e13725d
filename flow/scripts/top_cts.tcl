# lrx_top clock tree

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/clock_tree.tcl
# The tree is built and balanced at the slow corner alone; hold is repaired
# in a fast-corner session of its own (top_cts_hold.tcl).
load_corner slow
read_top_stage spares
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/cts
file mkdir $report_dir
set clocks {lclk lclk_d2 lclk_d4}

# Add a clock buffer centred on x y (um) that takes net and drives the given loads.
proc add_clock_buffer { name cell x y net loads } {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr { [ord::microns_to_dbu $x] - [[$buffer getMaster] getWidth] / 2 }] \
    [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc center_um { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Read the partition's earliest or latest clock insertion from its timing view (ps).
proc view_latency { pin {type max} } {
  set file [open $::env(LINK_LIB_SLOW)]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first ${type}_clock_tree_path $text $start]
  set next_pin [string first "pin(" $text [expr { $start + 1 }]]
  if { $start < 0 || $arc < 0 || ($next_pin >= 0 && $next_pin < $arc) } {
    return 0.0
  }
  regexp -start $arc {values\("([-0-9.eE]+)"\)} $text -> value
  return $value
}

# Return the slow-corner clock arrival at a pin (ps).
proc pin_arrival { name } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if { [dict exists $corners slow] } {
      return [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  fail "no clock arrives at $name"
}

# Find the registers below a net, through buffers and clock gates.
proc registers_below { net } {
  set registers {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif { [string match BUF* [$master getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend registers {*}[registers_below $output]
      }
    } elseif { [$master isSequential] } {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

# Put buffers ahead of a load until a measured arrival reaches a target.
# The first buffer gives the step, and the rest are added in one go. Give a
# buffer cell and its expected step to trim within a few ps.
proc delay_to_target { name load measure target {cell ""} {step 0.0} {at_least 0} } {
  global clock_buffer
  if { $cell eq "" } {
    set cell $clock_buffer
  }
  set count 0
  set now [eval $measure]
  while { ($at_least ? $now : $now + $step / 2.0) < $target } {
    set net [$load getNet]
    lassign [center_um [[$load getInst] getBBox]] x y
    set add 1
    if { $count == 1 && $step > 1.0 } {
      set add [expr { max(1, int(($target - $now) / $step)) }]
    }
    for { set i 0 } { $i < $add } { incr i } {
      set buffer [add_clock_buffer ${name}_delay_$count $cell $x $y [$load getNet] [list $load]]
      incr count
    }
    if { $count > 40 } {
      fail "$name: no arrival of $target ps after $count delay buffers"
    }
    set before $now
    set now [eval $measure]
    set step [expr { ($now - $before) / $add }]
  }
  stage_log [format "%s: %d delay buffers, arrival %.1f ps, target %.1f ps" $name $count $now $target]
  return $count
}

# Find each partition's clock pins and the nets that drive them. The lclk
# net is shared; each column's divider drives its own lclk_d2 and lclk_d4.
set links {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $link_master } {
    lappend links $inst
  }
}
set links [lsort -command {apply {{a b} {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $links]
if { [llength $links] != 4 } {
  fail "found [llength $links] partitions, expected 4"
}
set trunk_row [expr { [ord::dbu_to_microns [[[lindex $links 0] getBBox] yMax]] + $trunk_offset }]
foreach clock $clocks {
  set x_list {}
  foreach link $links column {0 1 2 3} {
    set iterm [$link findITerm $clock]
    lappend x_list [lindex [center_um [$iterm getBBox]] 0]
    set root_net($clock,$column) [$iterm getNet]
  }
  set link_x($clock) $x_list
}
set lclk_net $root_net(lclk,0)

# Find each column's divider and the mux outputs that drive its clocks. The
# database keeps the generate scope's brackets escaped, so names are matched
# with the escapes taken out.
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}
foreach column {0 1 2 3} {
  set divider_cells($column) {}
}
foreach inst [$block getInsts] {
  if { [regexp {^g_col\[(\d)\]\.u_clkgen/(.*)$} [plain_name $inst] -> column rest] } {
    lappend divider_cells($column) $inst
    if { [regexp {^u_mux_(d2|d4)/u_cell$} $rest -> suffix] } {
      set mux_by_name($column,$suffix) $inst
    }
  }
}
foreach column {0 1 2 3} {
  foreach clock {lclk_d2 lclk_d4} suffix {d2 d4} {
    if { ![info exists mux_by_name($column,$suffix)] } {
      fail "no $clock mux in column $column"
    }
    set mux $mux_by_name($column,$suffix)
    if { [[$mux findITerm Y] getNet] ne $root_net($clock,$column) } {
      fail "u_link$column/$clock is not driven by its column's mux"
    }
    set mux_cell($clock,$column) $mux
  }
}

# Put each divider in SLVT beside its column's tap, where detailed placement
# legalizes it. Its flop, inverter and mux set the lag of the divided clocks
# behind lclk at the partition pins, which the partition is closed against.
set swapped 0
foreach column {0 1 2 3} lclk_x $link_x(lclk) {
  foreach inst $divider_cells($column) {
    set name [[$inst getMaster] getName]
    if { [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt] } {
      $inst swapMaster [$db findMaster $slvt]
      incr swapped
    }
    $inst setLocation [ord::microns_to_dbu [expr { $lclk_x + $divider_offset }]] \
      [ord::microns_to_dbu [expr { $trunk_row + 1.0 }]]
  }
}
stage_log "$swapped divider cells in SLVT beside the column taps"

# Buffer the lclk pin, so that the trunk starts on a clock buffer
set lclk_port [$block findBTerm lclk]
set lclk_pin_net [odb::dbNet_create $block lclk_pin]
$lclk_pin_net setSigType CLOCK
$lclk_port disconnect
$lclk_port connect $lclk_pin_net
lassign [center_um [[lindex [$lclk_port getBPins] 0] getBBox]] x y
set lclk_port_buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] ctrunk_lclk_port]
[$lclk_port_buffer findITerm A] connect $lclk_pin_net
[$lclk_port_buffer findITerm Y] connect $lclk_net
[$lclk_port_buffer findITerm VDD] connect [$block findNet VDD]
[$lclk_port_buffer findITerm VSS] connect [$block findNet VSS]
$lclk_port_buffer setLocation [ord::microns_to_dbu [expr { $x + 2.0 }]] [ord::microns_to_dbu $y]
$lclk_port_buffer setPlacementStatus PLACED
stage_log [format "lclk pin buffered at %.1f %.1f um" $x $y]

# Buffer the receive clock and ring clock pins. Each rxclk buffer sits in the
# band under its partition and matches the buffers on the receive data, so
# that the partition sees data and clock pass the same cell.
set port_clocks {}
foreach name {rxclk0 rxclk1 rxclk2 rxclk3 ring_clk} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set pin_net [odb::dbNet_create $block ${name}_pin]
  $pin_net setSigType CLOCK
  $port disconnect
  $port connect $pin_net
  set buffer [odb::dbInst_create $block [$db findMaster $port_clock_buffer] ctrunk_${name}_port]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set row [ord::microns_to_dbu $row_height]
  $buffer setLocation [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }] \
    [expr { min(max([$box yMin], [$core yMin] + $row), [$core yMax] - $row) }]
  $buffer setPlacementStatus PLACED
  lappend port_clocks $name
}
stage_log "clock pins buffered: $port_clocks"

set column_edges {}
foreach left [lrange $link_x(lclk) 0 2] right [lrange $link_x(lclk) 1 3] {
  lappend column_edges [expr { ($left + $right) / 2 }]
}

proc column_of { x } {
  global column_edges
  set column 0
  foreach edge $column_edges {
    if { $x > $edge } {
      incr column
    }
  }
  return $column
}

# Take each switch clock port off its column's lclk_d4 net
set port_buffers {}
foreach column {0 1 2 3} {
  set port [$block findBTerm sw${column}_clk]
  set net [$port getNet]
  if { $net ne $root_net(lclk_d4,$column) } {
    fail "sw${column}_clk is not on column $column's lclk_d4"
  }
  $port disconnect
  set net [odb::dbNet_create $block sw${column}_clk_port]
  $port connect $net
  lassign [center_um [[lindex [$port getBPins] 0] getBBox]] x y
  set buffer [odb::dbInst_create $block [$db findMaster $port_clock_buffer] sw${column}_clk_buffer]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr { [ord::microns_to_dbu $x] - [[$buffer getMaster] getWidth] / 2 }] \
    [ord::microns_to_dbu [expr { $y - 2.0 }]]
  $buffer setPlacementStatus PLACED
  dict set port_buffers $column $buffer
  $root_net(lclk_d4,$column) rename lclk_d4_mux$column
  $root_net(lclk_d2,$column) rename lclk_d2_mux$column
}
stage_log "switch clock ports driven by [llength [dict keys $port_buffers]] buffers"

# Take the SRAM clock pins off the lclk_d2 nets until the column trees are built
set sram_pins {}
set sram_column {}
foreach column {0 1 2 3} {
  foreach iterm [input_loads $root_net(lclk_d2,$column)] {
    if { [[[$iterm getInst] getMaster] getName] eq $sram_master } {
      $iterm disconnect
      lappend sram_pins $iterm
      dict set sram_column [[$iterm getInst] getName] $column
    }
  }
}
stage_log "[llength $sram_pins] SRAM clock pins taken off lclk_d2"

# Sort each clock's sinks into partition pins, dividers and column groups.
# The west end falls into column 0, whose divider clocks it. The muxes' test
# inputs are set aside for a delay of their own.
set divider_loads {0 {} 1 {} 2 {} 3 {}}
set test_loads {0 {} 1 {} 2 {} 3 {}}
foreach clock $clocks {
  for { set column 0 } { $column < 4 } { incr column } {
    set column_loads($clock,$column) {}
  }
}
foreach iterm [input_loads $lclk_net] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq $link_master } {
    continue
  }
  if { [regexp {^g_col\[(\d)\]\.u_clkgen/} [plain_name $inst] -> column] } {
    if { [string match AO22* [[$inst getMaster] getName]] } {
      dict lappend test_loads $column $iterm
    } else {
      dict lappend divider_loads $column $iterm
    }
    continue
  }
  set column [column_of [lindex [center_um [$inst getBBox]] 0]]
  lappend column_loads(lclk,$column) $iterm
}
foreach clock {lclk_d2 lclk_d4} {
  foreach column {0 1 2 3} {
    foreach iterm [input_loads $root_net($clock,$column)] {
      if { [[[$iterm getInst] getMaster] getName] eq $link_master } {
        continue
      }
      lappend column_loads($clock,$column) $iterm
    }
  }
}
foreach column {0 1 2 3} {
  if { [llength [dict get $divider_loads $column]] != 2 || [llength [dict get $test_loads $column]] != 2 } {
    fail "column $column divider: [llength [dict get $divider_loads $column]] flops and [llength [dict get $test_loads $column]] mux test inputs on lclk, expected 2 and 2"
  }
}

# Build the lclk trunk. It runs east from the pin buffer to the middle of the
# partition row and splits twice, so that every column tap sits at the same
# depth and wire length from the pin. Each tap drives the partition's lclk
# pin, the column's lclk registers and the column's divider.
set xs $link_x(lclk)
set center_x [expr { ([lindex $xs 1] + [lindex $xs 2]) / 2 }]
set west_x [expr { ([lindex $xs 0] + [lindex $xs 1]) / 2 }]
set east_x [expr { ([lindex $xs 2] + [lindex $xs 3]) / 2 }]
set half_loads(west) {}
set half_loads(east) {}
foreach column {0 1 2 3} link $links x $xs {
  set side [expr { $column < 2 ? "west" : "east" }]
  set tap [add_clock_buffer ctrunk_lclk_tap$column $trunk_buffer $x $trunk_row $lclk_net {}]
  set tap_net [[$tap findITerm Y] getNet]
  set column_tap($column) $tap
  lappend half_loads($side) [$tap findITerm A]

  # partition pins, one driver each, the divided ones behind the mux
  set pin_driver($column) [add_clock_buffer ctrunk_lclk_pin$column $trunk_buffer $x $trunk_row \
    $tap_net [list [$link findITerm lclk]]]
  foreach clock {lclk_d2 lclk_d4} offset {1.0 2.0} {
    set divided_driver($clock,$column) [add_clock_buffer ctrunk_${clock}_pin$column $trunk_buffer \
      [expr { $x + $offset }] $trunk_row $root_net($clock,$column) [list [$link findITerm $clock]]]
  }

  # divider flops straight on the tap, test inputs on their own net
  foreach iterm [dict get $divider_loads $column] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set test_buffer($column) [add_clock_buffer ctrunk_lclk_test$column $clock_buffer \
    [expr { $x + $divider_offset }] $trunk_row $tap_net [dict get $test_loads $column]]

  # column register groups. The tree builder moves a group root to its
  # registers, up to 140 um from the tap. The clock gates get a root of their
  # own, since below a leaf of the group their registers came about 70 ps
  # after the ungated ones (runs/013), and the tree builder does not balance
  # gated branches.
  foreach clock $clocks {
    set source [expr { $clock eq "lclk" ? $tap_net : $root_net($clock,$column) }]
    set gates {}
    set ungated {}
    foreach iterm $column_loads($clock,$column) {
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $iterm
      } else {
        lappend ungated $iterm
      }
    }
    if { [llength $ungated] > 0 } {
      set column_root($clock,$column) [add_clock_buffer ${clock}_col$column $clock_buffer \
        [expr { $x + 3.0 }] $trunk_row $source $ungated]
    }
    if { [llength $gates] > 0 } {
      set column_gates($clock,$column) [add_clock_buffer ${clock}_gates$column $clock_buffer \
        [expr { $x + 4.0 }] $trunk_row $source $gates]
    }
  }
}
set west [add_clock_buffer ctrunk_lclk_west $trunk_buffer $west_x $trunk_row $lclk_net $half_loads(west)]
set east [add_clock_buffer ctrunk_lclk_east $trunk_buffer $east_x $trunk_row $lclk_net $half_loads(east)]
set split [add_clock_buffer ctrunk_lclk_split $trunk_buffer $center_x $trunk_row $lclk_net \
  [list [$west findITerm A] [$east findITerm A]]]

# repeaters from the west end to the split
set start_x [expr { [ord::dbu_to_microns [[$block getCoreArea] xMin]] + $west_unit_offset + 4.0 }]
set segments [expr { int(ceil(($center_x - $start_x) / $trunk_segment)) }]
set load [$split findITerm A]
for { set index [expr { $segments - 1 }] } { $index >= 0 } { incr index -1 } {
  set x [expr { $start_x + $index * ($center_x - $start_x) / $segments }]
  set repeater [add_clock_buffer ctrunk_lclk_$index $trunk_buffer $x $trunk_row $lclk_net [list $load]]
  set load [$repeater findITerm A]
}
stage_log [format "lclk trunk: %d repeaters to the split at x %.1f um, halves at %.1f and %.1f um" \
  $segments $center_x $west_x $east_x]

# Build the column trees, the gated nets below them and the ring clock tree
set tree_nets [list ring_clk]
foreach name [array names column_root] {
  lappend tree_nets [[[$column_root($name) findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $column_buffer -buf_list $column_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_log "column trees built"

# Find the buffers of a tree that drive registers.
proc leaf_buffers { net } {
  set leaves {}
  set has_register 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend leaves {*}[leaf_buffers $output]
      }
    } elseif { [[$inst getMaster] isSequential] } {
      set has_register 1
    }
  }
  if { $has_register } {
    lappend leaves [[$net getFirstOutput] getInst]
  }
  return $leaves
}
# Drive each SRAM's two clock pins from a buffer of its own on the column's
# lclk_d2 root. Hung on a register leaf they came up to 180 ps after the
# registers and needed hold buffers on every input.
set srams [dict create]
foreach iterm $sram_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
set sram_count 0
set sram_buffers {}
dict for {name pins} $srams {
  lassign [center_um [[lindex $pins 0] getBBox]] x y
  set column [dict get $sram_column $name]
  set root_output [[$column_root(lclk_d2,$column) findITerm Y] getNet]
  set buffer [add_clock_buffer lclk_d2_sram$sram_count $clock_buffer $x [expr { $y - 1.0 }] $root_output $pins]
  lappend sram_buffers [list $buffer $column [lindex $pins 0]]
  incr sram_count
}
stage_log "$sram_count SRAMs clocked from their own buffers on the lclk_d2 column roots"

# Forward each switch clock from the lclk_d4 leaf nearest its port, so that
# the port sees the clock of the registers behind it.
dict for {column buffer} $port_buffers {
  lassign [center_um [$buffer getBBox]] x y
  set best ""
  set best_distance 1e9
  foreach leaf [leaf_buffers [[$column_root(lclk_d4,$column) findITerm Y] getNet]] {
    lassign [center_um [$leaf getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    fail "no lclk_d4 leaf buffer in column $column"
  }
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  stage_log [format "sw%d_clk forwarded from %s, %.1f um away" $column [$best getName] $best_distance]
}

# Bring each column's divided clocks to the lag behind lclk at the partition
# pins that the partition's constraints state for the slow corner.
source $::env(PROJECT_ROOT)/flow/constraints/link_clock_arrival.tcl
lassign [dict get $divided_lag func SS] early late
set divider_lag [expr { ($early + $late) / 2.0 }]
set lag_limit [expr { $late - 3.0 }]
foreach column {0 1 2 3} link $links {
  # Delay the lclk pin where a divided clock lags it by more than the late
  # value, at least to the limit: stopping half a step short left column 0's
  # lclk_d2 lag at 119.8 ps against 117 (runs/029).
  set latest [tcl::mathfunc::max [pin_arrival [$link getName]/lclk_d2] [pin_arrival [$link getName]/lclk_d4]]
  delay_to_target ctrunk_lclk_lead$column [$pin_driver($column) findITerm A] \
    [list pin_arrival [$link getName]/lclk] [expr { $latest - $lag_limit }] $trim_buffer $trim_step 1
  set lclk_time [pin_arrival [$link getName]/lclk]
  foreach clock {lclk_d2 lclk_d4} {
    delay_to_target ctrunk_${clock}_lag$column [$divided_driver($clock,$column) findITerm A] \
      [list pin_arrival [$link getName]/$clock] [expr { $lclk_time + $divider_lag }] $trim_buffer $trim_step
  }
}

# Delay the muxes' test inputs until the divided pins lag lclk by the same
# amount in shift, so that the partition's hold repair in func also covers
# shift. Without it the divided leaves would lead lclk by about 65 ps there.
# The target is the func arrival of lclk_d2 at the pin, not lclk's plus the
# nominal lag: where the divided clocks came out later than nominal in func,
# column 0's shift lag fell 21 to 25 ps below its func lag (runs/029).
foreach column {0 1 2 3} link $links {
  set func_arrival($column) [pin_arrival [$link getName]/lclk_d2]
}
set_case_analysis 1 [get_ports test_mode]
foreach column {0 1 2 3} link $links {
  delay_to_target ctrunk_lclk_test_delay$column [$test_buffer($column) findITerm A] \
    [list pin_arrival [$link getName]/lclk_d2] $func_arrival($column) $clock_buffer 22.0
}
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_touch [get_cells ctrunk_*]
foreach column {0 1 2 3} link $links {
  set times {}
  foreach clock $clocks {
    lappend times [format %.1f [pin_arrival [$link getName]/$clock]]
  }
  stage_log "column $column: lclk, lclk_d2, lclk_d4 at the partition pins $times ps"
}

# Clock the top's registers of each column at the partition's leaf latency.
# The lclk registers go to the earliest leaf, since the PHY outputs are timed
# from the register nearest their mean and leave the partitions' lclk flops
# with no hold margin of their own. They sit one port buffer later than that,
# because every PHY output now passes a buffer at the top's port.
foreach clock $clocks {
  set latency [view_latency $clock [expr { $clock eq "lclk" ? "min" : "max" }]]
  if { $clock eq "lclk" } {
    set latency [expr { $latency + $lclk_register_lag }]
  }
  foreach column {0 1 2 3} link $links {
    set pin_time [pin_arrival [$link getName]/$clock]
    foreach branch {col gates} {
      set roots [expr { $branch eq "col" ? "column_root" : "column_gates" }]
      if { ![info exists ${roots}($clock,$column)] } {
        continue
      }
      set root [set ${roots}($clock,$column)]
      set registers [registers_below [[$root findITerm Y] getNet]]
      if { [llength $registers] == 0 } {
        continue
      }
      delay_to_target ${clock}_${branch}${column} [$root findITerm A] [list mean_arrival $registers] \
        [expr { $pin_time + $latency }]
    }
  }
}
stage_log "column trees balanced to the partitions' leaf latency"

# Delay each SRAM's clock to the mean of its column's lclk_d2 registers. Off
# the column root it came 170 ps early, and read data into the lclk_d4 switch
# registers missed hold by 61 ps at SS. A chained buffer adds about 22 ps.
set sram_step 22.0
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [dict get [::clock_arrival::latencies] lclk_d2]
foreach column {0 1 2 3} {
  set wanted [dict create]
  foreach name [registers_below [[$column_root(lclk_d2,$column) findITerm Y] getNet]] {
    dict set wanted $name 1
  }
  set times {}
  dict for {pin corners} $arrivals {
    if { [dict exists $wanted [[sta::sta_to_db_inst [$pin instance]] getName]] } {
      lappend times [expr { [dict get $corners slow] * 1e12 }]
    }
  }
  if { [llength $times] == 0 } {
    fail "no lclk_d2 registers below column $column"
  }
  set register_mean($column) [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
set sram_delays 0
foreach entry $sram_buffers {
  lassign $entry buffer column pin
  set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
  set now [expr { [dict get [::clock_arrival::at_vertex $vertex rise] lclk_d2 slow] * 1e12 }]
  set count [expr { max(0, int(round(($register_mean($column) - $now) / $sram_step))) }]
  set load [$buffer findITerm A]
  lassign [center_um [$buffer getBBox]] x y
  for { set index 0 } { $index < $count } { incr index } {
    set delay [add_clock_buffer [$buffer getName]_delay_$index $clock_buffer $x $y [$load getNet] [list $load]]
    set load [$delay findITerm A]
  }
  incr sram_delays $count
}
stage_log "SRAM clocks delayed by $sram_delays buffers toward their columns' register means"

# Legalize the tree and report it before repair
detailed_placement
estimate_parasitics -placement
report_clock_insertion $report_dir/clock_tree.txt
stage_log "clock insertion at SS:\n[exec cat $report_dir/clock_tree.txt]"

write_db $report_dir/tree.odb

# Time the ports from the built tree, buffer the nets that the functional
# placement held constant, and repair setup at the slow corner
read_flow_constraints
repair_design_with_test_mode $repair_margin
estimate_parasitics -placement
stage_log "design repaired on the flow constraints"
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair hold at SS here, where setup is seen. The skew between the divided
# and lclk trees grows with delay, so some hold misses are worst at SS.
repair_hold
detailed_placement
mirror_cells
global_connect
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
write_top_stage cts
report_stage cts placement
