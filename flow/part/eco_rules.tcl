# The partition's own ECO rules (flow/common/eco.tcl), each from a miss of run top_route_14. They are
# kept apart from settings.tcl so that only the ECO stages read them.

# The second round repaired setup to +1.6 ps in its own session, and the routed partition came out at
# -13.2 ps in the flow and -15.1 ps at sign-off (out_ready to u_miss.out_data[60], through a HB4xp67
# hold cell of 78 ps). The rounds therefore repair setup to a margin, and a hold cell on a path that
# misses setup becomes a buffer where 20 ps of hold slack stays behind it. With a margin of 15 ps the
# routed partition still came out at -3.0 ps (out_ready to u_miss.out_data[52]), and with 25 ps at
# -4.2 ps: that path's hold cell sits between two gates, where the hold-cell rule does not look.
set eco_setup_margin 25
set eco_trim_hold_room_ps 20.0

# Three port registers of the core port's response (core_rsp_rdata[72], [76] and [80]) found no leaf
# with room within 20 um and came 75.2 ps after the mean at sign-off.
set eco_port_reach_um 30.0

# On top_route_15 the last round left u_store_buf.merge_word[127] on a leaf net of 34 fF, routed
# round the store buffer's spare group, with an edge of 206 ps at the typical corner (sign-off's limit
# is 60 ps). A register whose edge exceeds 65 ps at the slow corner moves to a leaf below it or has its
# leaf split, in every round.
set eco_clock_sink_slew_ps 65.0
set eco_sink_slew_every_round 1

# On top_route_16 the routed partition missed setup by 10.1 ps at sign-off on ten outbound registers
# (u_miss.out_data), from the link input out_ready through a buffer tree that the rounds' setup repair
# could not rebuffer (RSZ-0075, then RSZ-0074); those registers hang on a leaf about 54 ps before the
# registers' mean. A register that misses the setup margin moves to a later leaf within 40 um, a port
# register within 15 um and at most eco_port_window_ps after the mean, as at the top.
set eco_skew_reach_um 40.0
set eco_port_skew_reach_um 15.0
