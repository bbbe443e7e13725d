# lrx_top final views after the metal ECO

source [file dirname [info script]]/top_common.tcl
source [file dirname $::env(DESIGN_SETTINGS)]/backend.tcl
source [file dirname [info script]]/top_backend.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/finish.tcl
load_corner slow
read_db $build_dir/metal/metal.odb
stage_log "read metal.odb"
set final_dir $build_dir/final
file mkdir $final_dir

# The start was filled and renamed and had its access points dropped, and
# the ECO added no cell, so the views are written straight away.
set physical_only [write_final_views $final_dir]
stage_log "wrote 6_final.odb, DEF and netlist"

# Extract as sign-off does, and time on the SPEF read back
extract_routed $final_dir/6_final.spef read_flow_constraints
write_sdc -no_timestamp $final_dir/6_final.sdc
report_stage final extracted
