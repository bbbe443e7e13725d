# lrx_link back-end settings

# clock tree
# The tree is built from SLVT buffers, which take about two thirds of the RVT
# delay at SS. With RVT buffers the tree reached the latest lclk register
# 285 ps after the pin, and lclk missed its insertion target from the top.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx6f_ASAP7_75t_SL
set clock_wire_layer M5
set spine_tap_buffer BUFx6f_ASAP7_75t_R
set spine_branches 4
set cluster_size 20
set cluster_diameter 10
# a clock gate's registers against the ungated lclk registers (ps)
set gate_tolerance 15
# mean rxclk arrival at the capture flops, slow corner (ps)
set capture_target 205

# power recovery before the tree: share of paths with slack, and the setup
# margin kept at the slow corner (ps)
set recover_power_percent 100
set recover_setup_margin 75

# input buffer for ports that stitching reached directly
set port_buffer BUFx2_ASAP7_75t_R

# timing repair (ps), and margins on slew and capacitance (%) against the
# rise from global-route estimates to extracted parasitics
set cap_margin 10
set slew_margin 10
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 30

# fill, as the platform lists it, in every threshold voltage
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# Matching delay on the receive data: coarse and fine delay cells, each with
# its hold gain at the fast corner and its setup cost at the slow corner (ps).
# In SLVT the delay cells' quickest edge at the fast corner against their
# slowest at the slow one gives a ratio of 0.44 with OCV, against 0.45 for an
# LVT BUFx4f chain, for about a seventh of that chain's power.
set match_coarse HB4xp67_ASAP7_75t_SL
set match_coarse_step 33
set match_coarse_setup_step 68
set match_buffer HB1xp67_ASAP7_75t_SL
set match_step 12
set match_setup_step 25
set match_hold_margin 3
# the delay cells in fine cells, for swaps that shorten a chain in the ECO
set match_family {
  HB1xp67_ASAP7_75t_SL 1.0
  HB2xp67_ASAP7_75t_SL 1.5
  HB3xp67_ASAP7_75t_SL 2.0
  HB4xp67_ASAP7_75t_SL 2.6
}
# hold kept at FF when the routed capture bits are centred, and setup kept at
# SS when they are trimmed after the reroute (ps)
set eco_hold_floor 15
set eco_setup_floor 1

# Slew repair on the routed partition: nets of at least eco_slew_fanout pins
# whose slowest pin comes within 10% of the kit's 320 ps limit get the next
# size of their driver (ps)
set eco_slew_fanout 8
set eco_slew_limit 288
set eco_slew_sizes {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
}
