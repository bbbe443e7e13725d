# lrx_top stage settings

# libraries
set vt_list        {RVT LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set site_name      asap7sc7p5t
set sram_master    fakeregfile_64x64
set link_master    lrx_link
set link_lef       $::env(LINK_LEF)
set tap_master     TAPCELL_ASAP7_75t_R

# floorplan grid
set site_width   0.054
set row_height   0.270
# Partition and SRAM origins sit on multiples of 0.432 um, the common multiple
# of the site width and the M5 pitch, so that every partition pin lies on a
# top-level M5 track and the PHY ports can be placed straight below it.
set macro_grid   0.432

# floorplan sizes
set core_margin   2.16
# Rows under the partitions hold the PHY ports' buffers. The south margin is
# cut to 0.54 um and the north one to 1.08 um to pay for the band, so the die
# keeps its frozen outline. The band's lowest 4 rows lie outside the
# partitions' 1.62 um row halo.
set south_margin  0.54
set north_margin  1.08
set phy_band      2.70
set west_column   16.416
set link_channel  10.368
set strip_height  40.5

# macro placement
# Pins face west on M4 along each SRAM's edge. Turned R90 they lay 96 nm
# apart on a horizontal layer, and detailed routing left about 3,150 spacing
# markers on M4, one at every pin.
set sram_orient      R0
set sram_pitch       28.608
# puts the pin centres on M4 and M5 tracks
set sram_x_offset    0.0
set sram_row_offset  8.64
set macro_halo_x     1.08
set macro_halo_y     1.62
set row_min_width    14.0
# Order the banks 0, 2, 1, 3 from west to east, because banks 0 and 2 hold
# data lanes 0 to 7, whose partition pins lie in the west half.
set sram_order       {0 2 1 3}
# link and bank index from the SRAM instance name
set sram_name_regexp {g_col\D*(\d)\D*u_rxbuf\D*g_ram\D*(\d)}

# units kept at the west end
set west_units {u_reset}
set west_unit_offset 4.0

# pins
set pin_layer_ns M5
set pin_layer_we M4
set pin_length   0.192
set pin_width_ns 0.024
set pin_width_we 0.024

# power grid
set rail_width   0.018
set m5_width     0.12
set m5_pitch     5.4
set m5_offset    0.30
set m6_width     0.288
set m6_pitch     5.4
set m6_offset    0.513
set m7_width     0.544
set m7_pitch     10.0
set m7_offset    5.0
set m8_width     1.6
set m8_pitch     10.0
set m8_offset    4.0
set m9_width     1.6
set m9_pitch     40.0
set m9_offset    10.0
# one M8 strap in the PHY port band, its pitch over the core's height
set band_m8_width  0.4
set band_m8_spacing 0.12
set band_m8_pitch  200.0
set band_m8_offset 0.3
# one VDD M6 strap in the band, above the core's VSS M6 strap there
set band_m6_width  0.288
set band_m6_offset 0.95
set sram_m5_width  0.12
set sram_m5_pitch  2.7
set sram_m5_offset 1.35
# Sign-off draws each partition's whole current from one node on its M6
# straps. At a 10 um M7 pitch and 20 um M8 pitch that node dropped 2.6%.
set link_m7_width  0.544
set link_m7_pitch  5.0
set link_m7_offset 1.25

# placement
set place_density 0.55
set port_buffer_cell BUFx4f_ASAP7_75t_R
# Slew and capacitance are repaired with this margin (%) at placement and
# after the tree, since global routes lengthen the wires and no repair
# follows them.
set repair_margin    20
set setup_margin  0.0

# spare cells: the mix of one group, type {master count}, and the grid pitch (um)
set spare_mix {
  inv   {INVx2_ASAP7_75t_L 2}
  buf   {BUFx2_ASAP7_75t_L 1}
  nand2 {NAND2x1_ASAP7_75t_L 2}
  nor2  {NOR2x1_ASAP7_75t_L 1}
  aoi21 {AOI21x1_ASAP7_75t_L 1}
  oai21 {OAI21x1_ASAP7_75t_L 1}
  xor2  {XOR2x2_ASAP7_75t_L 1}
  xnor2 {XNOR2x2_ASAP7_75t_L 1}
  mux2  {AO22x1_ASAP7_75t_L 1}
  dff   {SDFHx1_ASAP7_75t_L 1}
}
set spare_tie   TIELOx1_ASAP7_75t_L
set spare_pitch {34.0 20.0}
