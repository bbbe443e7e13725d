# lrx_top hold repair after the clock tree, fast corner alone

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
load_corner fast
read_top_stage cts
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -min

# Setup is not seen in this session; the global-route stage checks and repairs
# it again at the slow corner.
repair_hold
detailed_placement
global_connect
check_placement -verbose
check_supplies 1
estimate_parasitics -placement
write_top_stage cts_hold
report_stage cts_hold placement
