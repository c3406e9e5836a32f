# The partition's rules for the ECO rounds after the first: those of flow/part/eco_rules.tcl, and a
# wider reach for port registers that miss setup, and moves of late port registers behind clock gates.
# The first round keeps its own file, so that its result stands when only these rules change.
source flow/part/eco_rules.tcl

# On the partition of run top_route_17 the second round moved most of the outbound registers behind
# out_ready to leaves 4 to 11 um away, three to a leaf, and left u_miss.out_data[42], [45], [54] and
# [79] with no later leaf that had room within 15 um; the final stage had them 5.8 to 7.7 ps short of
# setup. A port register may move to a later leaf within 25 um in these rounds.
set eco_port_skew_reach_um 25.0

# On top_route_17 the late port registers at sign-off were the core port's entries on leaves split
# below leaves of their clock gates, whose other leaves came near the mean: in these rounds a late port
# register behind a gate may move to another leaf of the gate's subtree.
set eco_gate_leaf_moves 1

# On the partition of top_route_19 the late core_rsp_rdata registers hung on leaves that the tree's
# balancing had put on another leaf net, with no leaf that had room within reach: their leaf buffers,
# and the leaf buffer ahead of them, are sized up in these rounds.
set eco_port_leaf_sizing 1
