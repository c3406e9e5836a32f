# LOAD-STORE PORTS
set core_inputs [get_ports -filter "direction == input" {core*_req_*}]
set core_outputs [get_ports -filter "direction == output" {core*_req_* core*_rsp_*}]

# L2 MASTER
set l2_inputs [get_ports -filter "direction == input" {l2_*}]
set l2_outputs [get_ports -filter "direction == output" {l2_*}]

# DMA SLAVE
set dma_inputs [get_ports -filter "direction == input" {dma_*}]
set dma_outputs [get_ports -filter "direction == output" {dma_*}]

# AXI4-LITE
set cfg_inputs [get_ports -filter "direction == input" {cfg_*}]
set cfg_outputs [get_ports -filter "direction == output" {cfg_*}]

# SCAN PORTS
# Chain 11 holds the clk_cfg registers, and every other chain is clocked by clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set cfg_scan_inputs [get_ports {scan_in[11]}]
set cfg_scan_outputs [get_ports {scan_out[11]}]
