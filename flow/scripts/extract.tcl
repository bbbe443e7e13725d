# Post-route extraction

# Via resistance of each cut layer (ohms), sign-off's figures for ASAP7. The
# tech LEF states none and the extraction rules hold none. The platform's
# setRC.tcl sets V1 to V8 alike (in kohm) when constraints are read, which is
# now after extraction, and leaves V9 out. With every via at zero the top's
# partition clock pins read 14 to 16 ps early at SS (runs/012).
set extract_cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Resistance of M8 and M9 (kohm/um), the extraction rules' figures, which the
# platform leaves at zero. Only the supply grid uses them.
set extract_layer_res {M8 8.4e-3 M9 8.9e-3}

# Extract the routed block with the platform's rules, write the SPEF and read
# it back at every loaded corner. Give the session's constraints as a script
# in constrain: they are read once the parasitics are in, and the SPEF again
# after them, as sign-off's timing session does. The SDC picks each port's
# reference register by its clock arrival (at_mean_arrival), which without
# parasitics can fall on another register, and a load set after an arrival
# was asked for is not seen until the SPEF is read again.
#
# extract_parasitics only fills the database: the timer keeps whatever
# parasitics it had (none in a fresh session, so every wire counts as zero)
# until a SPEF is read. A read without -corner annotates only the first of
# two loaded corners, so each corner reads the file on its own.
#
# The SPEF keeps the writer's divider. Sign-off writes DIVIDER | for its own
# database, whose export drops the escaped slashes of the clock nets under
# kept modules (clknet_0_u_errcnt\/...); on the flow's database, which keeps
# them, that divider leaves those clock nets without parasitics.
proc extract_routed { spef {constrain {}} } {
  global platform_dir extract_cut_ohms extract_layer_res

  # Rename each net that shares an instance's name, because the SPEF reader
  # takes the net's nodes for pins of that instance and leaves the net bare.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      $net rename [$net getName]_net
    }
  }

  set tech [ord::get_db_tech]
  dict for {layer ohms} $extract_cut_ohms {
    set cut [$tech findLayer $layer]
    if { $cut ne "NULL" } {
      $cut setResistance $ohms
    }
  }
  dict for {layer res} $extract_layer_res {
    set_layer_rc -layer $layer -resistance $res
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
  if { $constrain ne "" } {
    uplevel #0 $constrain
    read_extracted $spef
  }
}

proc read_extracted { spef } {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  puts "extract: [file tail $spef] read at [join [sta::scenes] {, }]"
}
