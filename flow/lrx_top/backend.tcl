# lrx_top back-end settings

# routing layers
set signal_layers M2-M7
set clock_layers  M4-M7

# clock tree
set clock_buffer     BUFx12f_ASAP7_75t_R
set trunk_buffer     BUFx16f_ASAP7_75t_SL
# The column trees reach up to 4,000 registers across a 125 um column and
# were about 230 ps deep in RVT, 100 ps behind the partitions' divided
# leaves, which are built short to meet lclk's. SLVT takes about 65% of that.
set column_buffer    BUFx12f_ASAP7_75t_SL
# small steps that bring the divided clocks' lag into its window (ps at SS)
set trim_buffer      BUFx2_ASAP7_75t_SL
set trim_step        16.0
# the top's lclk registers after the partitions' earliest lclk leaf: a PHY
# output's port buffer and the lclk pin trims on global routes, at SS (ps)
set lclk_register_lag 35.0
set port_clock_buffer BUFx4f_ASAP7_75t_R
set clock_wire_layer M5
# longest trunk segment between repeaters (um)
set trunk_segment    95.0
# trunk row above the partitions' north edge (um)
set trunk_offset     1.62
# divider cells east of each column tap (um)
set divider_offset   6.0
set cluster_size     20
set cluster_diameter 20

# timing repair (ps)
set hold_margin      15
set hold_buffer_percent 20
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# hold ECO on the routed top: margin and setup kept (ps), the delay cell and
# its delay at each corner (ps)
set eco_hold_margin  5.0
set eco_setup_margin 10.0
set eco_hold_cell    BUFx2_ASAP7_75t_R
set eco_hold_step    {slow 18.0 fast 9.0}
set eco_clock_step   20.0
# buffer for nets over the slew limit, and its delay at SS (ps)
set eco_slew_cell    BUFx4f_ASAP7_75t_R
set eco_slew_step    20.0
# Relieve pins from 304 ps on, 5% under the cells' 320 ps limit, because the
# second round's routes pushed two pins just over it (runs/014).
set eco_slew_limit   304.0

# global routing
set routing_adjustment 0.3

# fill, as the platform lists it, in every threshold voltage
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
