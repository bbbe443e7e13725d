# Final steps of both levels

# Fill every empty site and join the new cells to the supplies.
proc place_fill { } {
  global vt_list fill_cells
  set fill_masters {}
  foreach vt $vt_list {
    set tag [string map {VT {}} $vt]
    foreach cell $fill_cells {
      lappend fill_masters ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  check_supplies 1
}

# Rename each net that shares an instance's name, and return the count. A
# SPEF reader takes such a net's nodes for pins of the instance, and a
# Verilog netlist can't declare the name twice.
proc rename_instance_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}

# Write the database, DEF and netlist, and return the physical-only masters
# that the netlist leaves out. Extraction comes later, since it drops the
# router's patches.
proc write_final_views { final_dir } {
  write_db $final_dir/6_final.odb
  write_def $final_dir/6_final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]] ||
           [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]] } {
        lappend physical_only [$master getName]
      }
    }
  }
  set physical_only [lsort -unique $physical_only]
  write_verilog -remove_cells $physical_only $final_dir/6_final.v
  return $physical_only
}
