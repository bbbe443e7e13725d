# Spare cells of the top

source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/spare_cells.tcl
read_top_stage scan_place
set block [ord::get_db_block]

# Find the logic strip above the partitions and the west end beside them
set core [$block getCoreArea]
set link_bottom {}
set link_top {}
set link_west {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $link_master } {
    continue
  }
  set box [$inst getBBox]
  set link_bottom [expr { $link_bottom eq "" ? [$box yMin] : min($link_bottom, [$box yMin]) }]
  set link_top [expr { $link_top eq "" ? [$box yMax] : max($link_top, [$box yMax]) }]
  set link_west [expr { $link_west eq "" ? [$box xMin] : min($link_west, [$box xMin]) }]
}
if { $link_top eq "" } {
  fail "no $link_master instances"
}
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set strip [list strip [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [expr { $link_top + $halo_y }]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set west [list west [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $link_bottom] \
  [ord::dbu_to_microns [expr { $link_west - $halo_x }]] [ord::dbu_to_microns $link_top]]
stage_log "spare regions: $strip, $west"

# Place the groups on a grid in each region
lassign $spare_pitch pitch_x pitch_y
set groups [insert_spare_groups [list $strip $west] $pitch_x $pitch_y]

# Legalize, then hold the spares in place
detailed_placement
set spares [hold_spares]
global_connect
check_placement -verbose
check_supplies 1
stage_log "$spares spare and tie cells in [llength $groups] groups"
stage_log [report_spares $groups $build_dir/spares/groups.txt]

write_top_stage spares
