# The top's own ECO rules (flow/common/eco.tcl), each from a miss of run top_route_9b. They are kept
# apart from settings.tcl so that only the ECO stages read them.

# Slew buffers go only where a cell can stand within 20 um of their point on the line, not at the
# notch's edges, where they bunched and left one BUFx4 to drive the span across the notch.
set eco_chain_displacement_um 20.0
# Hold buffers come out of a path that misses setup while 20 ps of hold slack stays behind each.
set eco_trim_hold_room_ps 20.0
# A register that misses setup moves to a later leaf within 40 um (at 25 um on top_route_10's first
# pass, u_cfg.wb_log[1] and nine more had none).
set eco_skew_reach_um 40.0
# A port register moves to a later leaf only within 15 um. On top_route_12 the L2 master's write
# address registers moved 25 to 37 um to leaves within the port window as the round timed them, and
# with the new clock wire they came 70.3 ps after the mean at sign-off (limit 55.55 ps).
set eco_port_skew_reach_um 15.0
# A port register moves to another leaf only as far as hold allows: an early one by the hold slack at
# its inputs, a late one by that of the paths that it launches.
set eco_port_hold_guard 1
# A register whose clock edge exceeds 65 ps at the slow corner (78.3 ps there was 69.8 ps at the
# typical corner, against sign-off's 60 ps) moves to a leaf below it or has its leaf split.
set eco_clock_sink_slew_ps 65.0
# The partitions' clock delay (eco_block_launch_repair_ps) and the clock-gate enable buffers
# (eco_gate_enable_slew_ps) stay off. In top_route_13 they took the core ports' valid inputs out of
# the worst paths (-30.5 ps at sign-off of top_route_12), but the rounds that followed from the
# changed timing left the top's sign-off worse: setup -8.2 ps at
# another clock gate's enable, hold -58.9 ps at FF into u_l2_master.write_addr[25], port skew 128.8
# ps, clock edges up to 458 ps at the victim buffer's entry gates, and two shorts. The top of
# top_route_12 stands.
# A late port register with no leaf with room within the reach takes a clock buffer of its own beside
# it, fed from the net ahead of its leaf, in the rounds that another follows: on top_route_17
# u_l2_master.probe_addr[12] came 56.9 ps after the mean at sign-off, with no leaf with room within
# 20 um in any round.
set eco_port_own_buffer 1
