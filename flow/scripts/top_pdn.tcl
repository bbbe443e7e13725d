# lrx_top power grid

source [file dirname [info script]]/top_common.tcl
read_libraries slow
read_top_stage pins

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the standard cell grid up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
# Lay one M8 strap along the band of PHY port buffers under the partitions.
# Its M7 stubs reach no other M8 strap there, so without it the band's rails
# were fed only from the channels, and the east end dropped 230 mV (runs/013).
add_pdn_stripe -grid core -layer M8 -width $band_m8_width -spacing $band_m8_spacing -pitch $band_m8_pitch -offset $band_m8_offset
# Lay a VDD M6 strap along the band too. The core's VDD M6 straps fall in the
# partitions' grid halo, so the band's M5 VDD stubs reached no M7 and the east
# end still dropped 226 mV (runs/014). VSS has a core M6 strap in the band.
add_pdn_stripe -grid core -layer M6 -nets VDD -width $band_m6_width -pitch $band_m8_pitch -offset $band_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 get an explicit cut pitch,
# since the default arrays break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core grid stops at each macro's grid halo. With the halo as deep as the
# row cut, the M5 straps began exactly on the rail of the first row above each
# partition, so that rail got no via over 120 um and dropped 52 mV. Half a row
# less lets the straps cover it.
set grid_halo [list $macro_halo_x [expr { $macro_halo_y - $row_height / 2 }] \
  $macro_halo_x [expr { $macro_halo_y - $row_height / 2 }]]

# join the partitions' M6 straps with M7 straps
define_pdn_grid -name link -macro -cells $link_master -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid link -layer M7 -width $link_m7_width -pitch $link_m7_pitch -offset $link_m7_offset
add_pdn_connect -grid link -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid link -layers {M7 M8}

# Cross the SRAMs' M4 rails with M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
stage_log "power grid built"

write_top_stage pdn
