# LOAD-STORE PORT
set core_inputs [get_ports {core_req_valid core_req_we core_req_addr[*] core_req_wstrb[*] core_req_wdata[*]}]
set core_outputs [get_ports {core_req_ready core_rsp_valid core_rsp_rdata[*] core_rsp_err}]

# PARTITION LINK
set link_inputs [get_ports {
    miss_ready
    in_valid in_data[*] in_dma in_last in_err
    out_ready
    dmareq_valid dmareq_we dmareq_addr[*] dmareq_strb[*]
    spm_base[*]
    repart_valid repart_way[*] repart_spm
    inject_parity
    reserve_ready
}]
set link_outputs [get_ports {
    miss_valid miss_addr[*] miss_sent
    in_ready
    out_valid out_data[*] out_addr[*] out_dma out_flush out_last out_err
    dmareq_ready
    way_spm[*]
    repart_ready repart_busy
    parity_err parity_set[*] parity_way[*]
    reserve_valid reserve_flush
}]

# RESET AND SCAN
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
