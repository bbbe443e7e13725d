# Clock arrivals at the partition pins

# The top's column divider and its mux make lclk_d2 and lclk_d4 reach the
# partition pins later than lclk, by these early and late lags in ps. The
# trunk ahead of the divider is common to all three pins, so lclk takes no
# source latency and the lags carry only the OCV of the unshared branches.
# In shift the muxes' test inputs take lclk through a delay that matches the
# divider, so the lag is the same in both modes.
#
# The window is 32 ps wide at SS. The routed top of runs/013 delivered 86.6
# to 106.6 ps at SS and 48.6 to 57.9 ps at FF over its eight divided pins:
# the two divided clocks differ by up to 15 ps and the trims come in steps
# of about 16 ps, so a window of 16 ps (the first one, 97 to 113) cannot hold
# all eight. The divider's SLVT path scales from SS to FF by about 0.55, and
# by about 0.72 to TT.
set divided_lag {
    func  {SS {85 117} TT {60 84} FF {46 66}}
    shift {SS {85 117} TT {60 84} FF {46 66}}
}

# Apply the lags of one mode as source latency on the divided clocks. Sign-off
# times one corner a session and takes that corner's values. A flow session
# with the slow and fast corners loaded takes the slow values for setup and
# the fast ones for hold. Timing views leave them out (link_view set), since
# the top's tree delivers the real arrivals at the pins.
proc set_divided_arrival { mode } {
    global divided_lag
    if { [info exists ::link_view] && $::link_view } {
        return
    }
    set lags [dict get $divided_lag $mode]
    if { [info exists ::env(SIGNOFF_CORNER)] && [dict exists $lags $::env(SIGNOFF_CORNER)] } {
        set corners [list -max $::env(SIGNOFF_CORNER) -min $::env(SIGNOFF_CORNER)]
    } else {
        set corners {-max SS -min FF}
    }
    foreach clock {lclk_d2 lclk_d4} {
        foreach {side corner} $corners {
            lassign [dict get $lags $corner] early late
            set_clock_latency -source $side -early $early [get_clocks $clock]
            set_clock_latency -source $side -late $late [get_clocks $clock]
        }
    }
}
