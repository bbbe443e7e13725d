# Hand-off views of the top: the LEF abstract, or one Liberty timing model at
# one corner (slow, typical or fast). One session per view, as abstract.tcl
# writes the partition's: with several corners loaded the fast view takes the
# slow delays and hides hold misses.
#
# Environment: HANDOFF_VIEW (lef, slow, typical, fast), HANDOFF_ODB (the final
# database), HANDOFF_SPEF (its parasitics), HANDOFF_OUT (output folder), and
# for the top's macros LINK_LIB_SLOW, LINK_LIB_TYPICAL, LINK_LIB_FAST.

source [file dirname [info script]]/top_common.tcl
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
foreach input [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)] {
  if { ![file exists $input] } {
    fail "handoff views: $input not found"
  }
}

if { $view eq "lef" } {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "handoff: $out_dir/$design.lef"
  exit
}
if { $view ni {slow typical fast} } {
  fail "handoff views: unknown view $view"
}

# the cell views of this corner alone, then the SRAM's and the partition's
if { $view eq "typical" } {
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners typical
  foreach vt $vt_list {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_TT_nldm_*.lib*]] {
      read_liberty -corner typical $file
    }
  }
} else {
  read_libraries [list $view]
}
read_macro_libraries [list $view]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints without set_driving_cell, because write_timing_model
# counts the clock port's driver into every arc.
proc ::sta::set_driving_cell { args } {
  puts "handoff: set_driving_cell left out of the view"
}
proc ::set_driving_cell { args } {
  puts "handoff: set_driving_cell left out of the view"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
puts "handoff: $out_dir/${design}_$view.lib"
