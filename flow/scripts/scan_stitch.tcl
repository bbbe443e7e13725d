# Scan chain stitching

source [file dirname [info script]]/common.tcl
if { $design == "lrx_top" } {
  source [file dirname [info script]]/top_common.tcl
}
read_libraries slow
if { $design == "lrx_top" } {
  read_macro_libraries slow
}

# Read the placed block
set from_stage [dict get {lrx_link gplace lrx_top place} $design]
if { [info exists ::env(STITCH_FROM)] } {
  set from_stage $::env(STITCH_FROM)
}
read_stage $from_stage
read_constraints $::env(FUNC_SDC)
puts "scan_stitch: read $from_stage.odb"

set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $build_dir/scan_stitch
file mkdir $stage_dir

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc cell_base { inst } {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}

# Replace a flop's master, keeping its name, nets, place and orientation
proc swap_flop { inst twin_base } {
  global db block
  set twin_name [regsub {^[^_]+} [[$inst getMaster] getName] $twin_base]
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    fail "no cell $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set swapped [odb::dbInst_create $block $twin ${name}_swap]
  odb::dbInst_destroy $inst
  $swapped rename $name
  $swapped setOrient $orient
  $swapped setLocation {*}$location
  $swapped setPlacementStatus $status
  foreach {pin net} $connections {
    set iterm [$swapped findITerm $pin]
    if { $iterm != "NULL" } {
      $iterm connect $net
    }
  }
  return $swapped
}

# Keep the divider and the flops that hold it off every chain, so that a scan
# load can never start the divider. That includes the reset synchronizer
# ahead of the hold: loaded with 101 it gave a one-cycle internal reset at
# the first edge after shift, and one lclk_d4 period of 2 lclk cycles. The
# patterns match names without escapes.
set unscanned [dict get {
  lrx_link {}
  lrx_top {{^g_col\[\d\]\.u_clkgen/div2_q\$} {^g_col\[\d\]\.u_clkgen/div4_q\$} {^u_reset/hold_count\[\d\]\$}
           {^u_reset/hold_q\$} {^u_reset/u_sync/stage_q\[\d\]\$}}
} $design]

# Swap the remaining plain flops for their scan twins, and unscanned scan flops back.
# The partition's flops were swapped before placement, the top's are swapped here.
if { ![info exists scan_swap] } {
  set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
}
set scan_twins [dict create {*}$scan_swap]
set plain_twins [dict create]
dict for {plain scan} $scan_twins {
  dict set plain_twins $scan $plain
}
set enable_net [[$block findBTerm scan_en] getNet]
set swapped_in 0
set swapped_out 0
set unscanned_names {}
set pattern_hits [dict create]
foreach inst [$block getInsts] {
  set base [cell_base $inst]
  if { ![dict exists $scan_twins $base] && ![dict exists $plain_twins $base] } {
    continue
  }
  set off_chain 0
  foreach pattern $unscanned {
    if { [regexp $pattern [plain_name $inst]] } {
      set off_chain 1
      dict incr pattern_hits $pattern
    }
  }
  if { $off_chain } {
    lappend unscanned_names [$inst getName]
    if { [dict exists $plain_twins $base] } {
      swap_flop $inst [dict get $plain_twins $base]
      incr swapped_out
    }
  } elseif { [dict exists $scan_twins $base] } {
    set flop [swap_flop $inst [dict get $scan_twins $base]]
    [$flop findITerm SE] connect $enable_net
    incr swapped_in
  }
}
foreach pattern $unscanned {
  if { ![dict exists $pattern_hits $pattern] } {
    fail "no flop matches the unscanned pattern $pattern"
  }
}
puts "scan_stitch: $swapped_in flops swapped to scan twins, $swapped_out back to plain, [llength $unscanned_names] kept off the chains"

# Check that no other plain flop or latch is left
set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && [$inst getName] ni $unscanned_names } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] } {
  fail "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}

# Legalize once the wider scan flops are in
if { $swapped_in + $swapped_out > 0 } {
  global_connect
  detailed_placement
  check_placement -verbose
}

# Find each scan flop's clock. A flop that sees a generated clock and its
# master belongs to the generated one.
set clock_of [dict create]
set generated {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    lappend generated [get_name $clock]
  }
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $clock_of $name] } {
      set other [dict get $clock_of $name]
      if { ($clock in $generated) == ($other in $generated) } {
        fail "$name is clocked by both $other and $clock"
      }
      if { $other in $generated } {
        continue
      }
    }
    dict set clock_of $name $clock
  }
}
set flops [lmap inst [$block getInsts] {
  expr { [string match SDF* [[$inst getMaster] getName]] ? $inst : [continue] }
}]
foreach flop $flops {
  if { ![dict exists $clock_of [$flop getName]] } {
    fail "scan flop [$flop getName] is on no clock"
  }
  if { [string match SDFL* [[$flop getMaster] getName]] } {
    fail "falling-edge scan flop [$flop getName] would need a lockup latch in its chain"
  }
}

# Check that every scan enable reaches scan_en through buffers only
proc root_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set loose 0
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  if { $net == "NULL" || [[root_net $net] getName] != [$enable_net getName] } {
    incr loose
  }
}
if { $loose } {
  fail "$loose scan enables do not reach scan_en"
}

# Find the flops whose D a flop's output reaches through a few gates. A
# synchronizer's later stages see their reset through one gate on D.
proc next_flops { flop } {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 && [llength $nets] } { incr depth } {
    set outputs {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$iterm isOutputSignal] || [$master isBlock] } {
          continue
        }
        if { [string match SDF* [$master getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $load
          }
        } elseif { ![regexp {^(DFF|DHL|DLL|ICG)} [$master getName]] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] } {
              lappend outputs [$output getNet]
            }
          }
        }
      }
    }
    set nets $outputs
  }
  return [lsort -unique $found]
}

# Keep every synchronizer's stages together, in order, so that a chain can end
# only on a last stage. A chain ending on a first stage fails the crossing check.
set first_stages {{/meta_q(\[\d+\])?\$} 2 {/stage_q\[0\]\$} 3}
set group_of [dict create]
set groups {}
foreach flop $flops {
  foreach {pattern stages} $first_stages {
    if { ![regexp $pattern [plain_name $flop]] } {
      continue
    }
    set members [list $flop]
    for { set stage 1 } { $stage < $stages } { incr stage } {
      set next [next_flops [lindex $members end]]
      if { [llength $next] != 1 } {
        fail "synchronizer stage [[lindex $members end] getName] feeds [llength $next] flops"
      }
      lappend members [lindex $next 0]
    }
    set stage_clocks [lsort -unique [lmap member $members { dict get $clock_of [$member getName] }]]
    if { [llength $stage_clocks] != 1 } {
      fail "synchronizer [$flop getName] spans clocks $stage_clocks"
    }
    foreach member $members {
      dict set group_of [$member getName] [llength $groups]
    }
    lappend groups $members
  }
}
puts "scan_stitch: [llength $groups] synchronizers kept whole on their chains"

# Make placement units per clock: a lone flop or a whole synchronizer
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set units [dict create]
foreach flop $flops {
  set name [$flop getName]
  set clock [dict get $clock_of $name]
  if { [dict exists $group_of $name] } {
    set members [lindex $groups [dict get $group_of $name]]
    if { [lindex $members 0] != $flop } {
      continue
    }
  } else {
    set members [list $flop]
  }
  dict lappend units $clock [list {*}[center [lindex $members 0]] $members]
}

# Find the driver of a net, and the tie cell behind it through buffers
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

proc tie_behind { net } {
  set driver [driver_of $net]
  while { $driver != {} && [string match BUF* [[$driver getMaster] getName]] } {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if { $driver == {} || ![string match TIELO* [[$driver getMaster] getName]] } {
    return {}
  }
  return $driver
}

# Find the level's own chain ports: scan inputs that reach nothing yet and
# scan outputs tied low. At the top the partitions' bits pass straight through.
set ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  if { [llength [[$bterm getNet] getITerms]] } {
    continue
  }
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if { $out_term == "NULL" } {
    fail "no scan_out\[$bit\] beside scan_in\[$bit\]"
  }
  if { [tie_behind [$out_term getNet]] == {} } {
    fail "scan_out\[$bit\] is not tied low, so it is stitched already"
  }
  lappend ports $bit
}
set ports [lsort -integer $ports]
set clocks [lsort [dict keys $units]]
if { [llength $ports] < [llength $clocks] } {
  fail "[llength $ports] free scan ports for [llength $clocks] clocks"
}

# Share the ports among the clocks by flop count. Each port goes to the clock
# whose chains are longest so far, which keeps the longest chain shortest.
set flop_count [dict create]
set chain_count [dict create]
foreach clock $clocks {
  dict set flop_count $clock [tcl::mathop::+ {*}[lmap unit [dict get $units $clock] { llength [lindex $unit 2] }]]
  dict set chain_count $clock 1
}
for { set given [llength $clocks] } { $given < [llength $ports] } { incr given } {
  set longest [lindex $clocks 0]
  foreach clock $clocks {
    set length [expr { double([dict get $flop_count $clock]) / [dict get $chain_count $clock] }]
    if { $length > double([dict get $flop_count $longest]) / [dict get $chain_count $longest] } {
      set longest $clock
    }
  }
  dict incr chain_count $longest
}

# Cut each clock's units into strips of equal flop count, west to east, and
# give them the clock's ports in the same order by pin position
proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set next_port 0
foreach clock $clocks {
  set count [dict get $chain_count $clock]
  set clock_ports [lrange $ports $next_port [expr { $next_port + $count - 1 }]]
  incr next_port $count
  set clock_ports [lsort -command {apply {{a b} {
    set block [ord::get_db_block]
    lassign [pin_center [$block findBTerm "scan_in\[$a\]"]] ax ay
    lassign [pin_center [$block findBTerm "scan_in\[$b\]"]] bx by
    expr { $ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)) }
  }}} $clock_ports]

  set sorted [lsort -integer -index 0 [dict get $units $clock]]
  set total [dict get $flop_count $clock]
  set strips {}
  set strip {}
  set filled 0
  foreach unit $sorted {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if { $filled >= round($total * double([llength $strips] + 1) / $count) && [llength $strips] < $count - 1 } {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  if { [llength $strips] != $count || [llength [lindex $strips end]] == 0 } {
    fail "$clock has too few flops for $count chains"
  }

  foreach strip $strips port $clock_ports {
    # Snake through the strip in bands across its longer side. A band width of
    # sqrt(3 * area / flops) balances the hops inside bands against the turns.
    set xs [lmap unit $strip { lindex $unit 0 }]
    set ys [lmap unit $strip { lindex $unit 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set band [expr { max($row_height, int(sqrt(3.0 * $width * $height / [llength $strip]))) }]
    set across [expr { $width >= $height ? 0 : 1 }]
    set along [expr { 1 - $across }]
    set origin [tcl::mathfunc::min {*}[expr { $across == 0 ? $xs : $ys }]]
    set bands [dict create]
    foreach unit $strip {
      dict lappend bands [expr { ([lindex $unit $across] - $origin) / $band }] $unit
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $bands]] {
      set band_units [lsort -integer -index $along [dict get $bands $index]]
      if { !$forward } {
        set band_units [lreverse $band_units]
      }
      lappend order {*}$band_units
      set forward [expr { !$forward }]
    }

    # Start the chain at the end nearer its scan input
    lassign [pin_center [$block findBTerm "scan_in\[$port\]"]] pin_x pin_y
    set head [lindex $order 0]
    set tail [lindex $order end]
    if { abs([lindex $tail 0] - $pin_x) + abs([lindex $tail 1] - $pin_y) <
         abs([lindex $head 0] - $pin_x) + abs([lindex $head 1] - $pin_y) } {
      set order [lreverse $order]
    }
    set chain_flops {}
    foreach unit $order {
      lappend chain_flops {*}[lindex $unit 2]
    }
    lappend chains [list $port $clock $chain_flops]
  }
}

# Check that no chain ends on a synchronizer stage other than the last
foreach chain $chains {
  set last [lindex $chain 2 end]
  if { [dict exists $group_of [$last getName]] &&
       [lindex $groups [dict get $group_of [$last getName]] end] != $last } {
    fail "chain on scan_out\[[lindex $chain 0]\] ends on synchronizer stage [$last getName]"
  }
}

# Chains longer than about 400 flops mean the level needs more scan ports
set chain_limit 440
foreach chain $chains {
  if { [llength [lindex $chain 2]] > $chain_limit } {
    fail "chain on scan_in\[[lindex $chain 0]\] holds [llength [lindex $chain 2]] flops, over $chain_limit"
  }
}

# Stitch: SI from the scan input or the previous flop's QN, the last QN to the scan output
set created 0
foreach chain $chains {
  lassign $chain port clock chain_flops
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop $chain_flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_${port}_$created"]
      $qn connect $previous
      incr created
    }
  }

  # Drive the output buffer, or the port where there is none, and drop the tie
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set tie [tie_behind [$out_term getNet]]
  set tied [[$tie findITerm L] getNet]
  set driver [driver_of [$out_term getNet]]
  if { $driver == $tie } {
    $out_term disconnect
    $out_term connect $previous
  } else {
    while { [[[$driver findITerm A] getNet] getName] != [$tied getName] } {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  }
  if { [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}
global_connect

# Check that every scan input of a scan flop is now on a chain
set stitched [dict create]
foreach chain $chains {
  foreach flop [lindex $chain 2] {
    dict set stitched [$flop getName] 1
  }
}
set missing [lmap flop $flops { expr { [dict exists $stitched [$flop getName]] ? [continue] : [$flop getName] } }]
if { [llength $missing] || [dict size $stitched] != [llength $flops] } {
  fail "[llength $missing] scan flops left off the chains: [lrange $missing 0 4]"
}

# Report the chains per clock
foreach clock $clocks {
  set lengths [lmap chain $chains { expr { [lindex $chain 1] == $clock ? [llength [lindex $chain 2]] : [continue] } }]
  puts [format "scan_stitch: %-9s %5d flops, %2d chains of %d to %d" $clock \
    [dict get $flop_count $clock] [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

# Write the chain list, one header line per chain and then its flops from scan_in
set listing [open $stage_dir/chains.txt w]
puts $listing "# chain PORT clock CLOCK length FLOPS, then the flops from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain port clock chain_flops
  puts $listing "chain $port clock $clock length [llength $chain_flops]"
  foreach flop $chain_flops {
    puts $listing "  [plain_name $flop]"
  }
}
close $listing

write_verilog $stage_dir/$design.v
write_stage scan_stitch
puts "scan_stitch: [llength $chains] chains written to $stage_dir"
