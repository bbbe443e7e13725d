# Common stage setup

source $::env(DESIGN_SETTINGS)
set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# Copy a sequential view without the enable condition on the clock gates'
# falling CLK to GCLK arc, and return the copy. With scan_en held at 1 the
# timer disables the gates' only rising arc, and leaves every register
# behind a gate untimed in shift. Sign-off reads the gates the same way.
proc mend_clock_gates { file } {
  global build_dir
  set out_dir $build_dir/liberty
  set mended $out_dir/[file tail $file]
  file mkdir $out_dir
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if { $count == 0 } {
    fail "no clock gate condition found in [file tail $file]"
  }
  set temporary $mended.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $mended
  return $mended
}

# Read cell views, one Liberty set for each corner named.
proc read_libraries { corners } {
  global platform_dir vt_list
  source $platform_dir/liberty_suppressions.tcl
  # The kit's fast SIMPLE views carry arcs that the slow ones lack, on every XOR and XNOR.
  suppress_message STA 1111
  set process {slow SS fast FF}
  set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_list {
      dict for {group date} $release {
        set file $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $process $corner]_nldm_$date.lib
        if { $group == "SEQ" } {
          set file [mend_clock_gates $file]
        } else {
          append file .gz
        }
        read_liberty -corner $corner $file
      }
    }
  }
}

proc read_cell_lefs { } {
  global platform_dir vt_list
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
}

proc read_stage { stage } {
  global build_dir
  read_db $build_dir/$stage/$stage.odb
}

proc write_stage { stage } {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$stage.odb
}

# Read an SDC and stop on any name in it that matches nothing.
proc read_constraints { sdc } {
  global platform_dir
  if { ![file exists $sdc] } {
    fail "constraints $sdc not found"
  }
  utl::redirectStringBegin
  set status [catch { read_sdc $sdc } message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if { $status } {
    fail "reading $sdc: $message"
  }
  set misses [lsearch -all -inline -regexp [split $output \n] {not found|no valid objects|matches nothing}]
  if { [llength $misses] > 0 } {
    fail "[file tail $sdc] names objects that do not exist ([llength $misses] warnings)"
  }
  source $platform_dir/setRC.tcl
}

# Mirror cells in name order where that shortens their nets, since
# optimize_mirroring visits nets of equal length in an order that follows
# memory addresses and so flips different cells from one run to the next.
# Nets of more pins than max_pins (clocks, resets) are left out.
proc mirror_cells { {max_pins 100} } {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set candidates {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || ![[$inst getMaster] isCore] } {
      continue
    }
    lappend candidates [list [$inst getName] $inst]
  }
  set mirrored 0
  foreach entry [lsort -index 0 $candidates] {
    set inst [lindex $entry 1]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
           || [llength [$net getITerms]] > $max_pins } {
        continue
      }
      lappend nets $net
    }
    if { [llength $nets] == 0 } {
      continue
    }
    set before 0
    foreach net $nets {
      set box [$net getTermBBox]
      incr before [expr { [$box dx] + [$box dy] }]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    foreach net $nets {
      set box [$net getTermBBox]
      incr after [expr { [$box dx] + [$box dy] }]
    }
    if { $after < $before } {
      incr mirrored
    } else {
      $inst setLocationOrient $orient
    }
  }
  puts "mirror_cells: $mirrored of [llength $candidates] cells mirrored"
}
