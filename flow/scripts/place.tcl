# Placement repair and legalization

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
read_libraries {slow fast}
read_stage scan_stitch

set sdc [expr { [file exists $::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $::env(FUNC_SDC) }]
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
puts "place: before repair_timing"
report_worst_slack -max
report_tns
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
mirror_cells
global_connect

# Check the legal placement and the supplies
check_placement -verbose
check_macros
check_supplies 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage place
