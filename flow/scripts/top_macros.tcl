# lrx_top macro placement

source [file dirname [info script]]/top_common.tcl
read_top_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set link [[ord::get_db] findMaster $link_master]
set link_width [ord::dbu_to_microns [$link getWidth]]
set link_height [ord::dbu_to_microns [$link getHeight]]
set link_pitch [snap_up [expr {$link_width + $link_channel}] $macro_grid]
set link_y [expr {$core_y0 + $phy_band}]
set link_top [expr {$link_y + $link_height}]

# place the partitions in a row on the south edge above the PHY port band,
# u_link0 at the west
for {set n 0} {$n < 4} {incr n} {
  set x [expr {$core_x0 + $west_column + $n * $link_pitch}]
  place_macro -macro_name u_link$n -location [list $x $link_y] -orientation R0 -exact
  set link_x($n) $x
  stage_log [format "u_link%d at (%.3f, %.3f)" $n $x $link_y]
}

# keep cells out of the channels between partitions
for {set n 0} {$n < 3} {incr n} {
  set x0 [expr {$link_x($n) + $link_width}]
  set x1 $link_x([expr {$n + 1}])
  create_blockage -region [list $x0 $link_y $x1 $link_top]
  stage_log [format "channel %d: %.3f um, blocked" $n [expr {$x1 - $x0}]]
}

# place each link's four SRAMs in a row above it, pins facing south
# R90 and R270 swap the SRAM's width and height.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
if {$sram_orient in {R90 R270 MXR90 MYR90}} {
  lassign [list $sram_height $sram_width] sram_width sram_height
}
set sram_row_width [expr {3 * $sram_pitch + $sram_width}]
set sram_inset [expr {floor(($link_width - $sram_row_width) / 2 / 0.048) * 0.048 + $sram_x_offset}]
set sram_y [snap_up [expr {$link_top + $sram_row_offset}] 0.048]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $sram_name_regexp $name -> n bank]} {
    fail "SRAM $name does not match the bank pattern"
  }
  set slot [lsearch $sram_order $bank]
  set x [expr {$link_x($n) + $sram_inset + $slot * $sram_pitch}]
  $inst setOrient $sram_orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $sram_y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  fail "placed $placed SRAMs, expected 16"
}
stage_log [format "SRAM rows at y %.3f to %.3f, %.3f um wide, %.3f um in from the partition edge" \
  $sram_y [expr {$sram_y + $sram_height}] $sram_row_width $sram_inset]

# block gaps in the SRAM row that are too short for tapped rows
set gap_y0 [expr {$sram_y - $macro_halo_y}]
set gap_y1 [expr {$sram_y + $sram_height + $macro_halo_y}]
set gap_x0 $core_x0
for {set n 0} {$n <= 4} {incr n} {
  set gap_x1 [expr {$n < 4 ? $link_x($n) + $sram_inset : $core_x1}]
  if {$gap_x1 - $gap_x0 < $row_min_width} {
    create_blockage -region [list $gap_x0 $gap_y0 $gap_x1 $gap_y1]
    stage_log [format "SRAM row gap at x %.3f blocked" $gap_x0]
  }
  if {$n < 4} {
    set gap_x0 [expr {$link_x($n) + $sram_inset + $sram_row_width}]
  }
}

# cut rows under macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

check_top_macros
write_top_stage macros
