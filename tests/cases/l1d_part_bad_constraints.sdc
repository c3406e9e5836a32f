# unmatched: a load on a port that does not exist
set_load 3 [get_ports core_req_nothing]
