# lrx_link back-end settings

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set spine_tap_buffer BUFx6f_ASAP7_75t_R
set spine_branches 4
set cluster_size 20
set cluster_diameter 10
# mean rxclk arrival at the capture flops, slow corner (ps)
set capture_target 205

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

# matching delay on the receive data, with its delay at the fast and slow
# corners (ps). LVT keeps the ratio of fast to slow delay near the capture
# spine's (0.58 against 0.61). In RVT it was 0.42 with OCV, and the window
# between setup at SS and hold at FF shrank to 0 to 47 ps a bit.
set match_buffer BUFx4f_ASAP7_75t_L
set match_step 12
set match_setup_step 25
set match_hold_margin 3
# hold kept at FF when the routed capture bits are centred (ps)
set eco_hold_floor 15
