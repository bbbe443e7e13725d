# lrx_top floorplan

source [file dirname [info script]]/top_common.tcl

# read the netlist and constraints
read_libraries slow
read_macro_libraries slow
read_cell_lefs
read_macro_lefs
read_verilog $::env(NETLIST)
link_design $design
stage_log "netlist linked, [llength [get_cells *]] instances at the top"
read_constraints $::env(FUNC_SDC)
check_constraints

# size the core from the partition outline
set link [[ord::get_db] findMaster $link_master]
set link_width [ord::dbu_to_microns [$link getWidth]]
set link_height [ord::dbu_to_microns [$link getHeight]]
set link_pitch [snap_up [expr {$link_width + $link_channel}] $macro_grid]
set core_width [snap_up [expr {$west_column + 3 * $link_pitch + $link_width}] $site_width]
set core_height [snap_up [expr {$phy_band + $link_height + $strip_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $south_margin + $north_margin}]
stage_log [format "partition %.3f x %.3f um, pitch %.3f um" $link_width $link_height $link_pitch]
stage_log [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $south_margin \
                [expr {$core_margin + $core_width}] [expr {$south_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_top_stage floorplan
