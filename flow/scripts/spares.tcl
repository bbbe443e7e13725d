# Spare cells of the partition

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/spare_cells.tcl
read_stage place
set block [ord::get_db_block]

# Spread the groups over the logic between the capture band and the
# configuration rows, which hold the port flops under their pins
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr { [$core yMin] + $capture_rows * $row_height }]
set top [expr { [$core yMax] - $config_rows * $row_height }]
set region [list {} [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $bottom] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $top]]
lassign $spare_pitch pitch_x pitch_y
set groups [insert_spare_groups [list $region] $pitch_x $pitch_y]

# Legalize, then hold the spares in place
detailed_placement
set spares [hold_spares]
global_connect
check_placement -verbose
check_supplies 1
puts "spares: $spares spare and tie cells in [llength $groups] groups"
puts "spares: [report_spares $groups $build_dir/spares/groups.txt]"

write_stage spares
