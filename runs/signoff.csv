name,figure,value
l1d_part,bench_cluster_gbps,57.61
l1d_part,bench_hit_latency,4
l1d_part,bench_narrow_store_interval,1.84
l1d_part,bench_workload_end_ns,5078.8
l1d_part,bench_workload_start_ns,1745.8
l1d_part,cell_area_um2,4047.92
l1d_part,core_area_um2,18595.9
l1d_part,die_area_um2,19200
l1d_part,excepted_endpoints,0
l1d_part,exceptions,2
l1d_part,hold_slack_ns,0.00539
l1d_part,period_ns,1.111
l1d_part,power_mw,73.2682
l1d_part,setup_slack_ns,0.024121
l1d_part,synth_cells,24265
l1d_part,timed_endpoints,19374
l1d_part,wire_length_um,332342
l1d_part_respin,bench_cluster_gbps,57.61
l1d_part_respin,bench_core_stall_per_dma,4
l1d_part_respin,bench_core_stall_run,5
l1d_part_respin,bench_dma_read_wait,3
l1d_part_respin,bench_dma_row_wait,4
l1d_part_respin,bench_dma_write_wait,5
l1d_part_respin,bench_hit_latency,4
l1d_part_respin,bench_narrow_store_interval,1.84
l1d_part_respin,bench_workload_end_ns,5078.8
l1d_part_respin,bench_workload_start_ns,1745.8
l1d_part_respin,cell_area_um2,3822.57
l1d_part_respin,core_area_um2,18276.7
l1d_part_respin,die_area_um2,18900
l1d_part_respin,excepted_endpoints,0
l1d_part_respin,exceptions,2
l1d_part_respin,hold_slack_ns,0.005816
l1d_part_respin,period_ns,1.111
l1d_part_respin,power_mw,73.194
l1d_part_respin,setup_slack_ns,-0.001703
l1d_part_respin,synth_cells,24088
l1d_part_respin,timed_endpoints,19374
l1d_part_respin,wire_length_um,335168
l1d_top,bench_cluster_gbps,57.61
l1d_top,bench_hit_latency,4
l1d_top,bench_narrow_store_interval,1.84
l1d_top,bench_workload_end_ns,5078.8
l1d_top,bench_workload_start_ns,1745.8
l1d_top,cell_area_um2,5753.33
l1d_top,core_area_um2,140830
l1d_top,die_area_um2,141005
l1d_top,excepted_endpoints,0
l1d_top,exceptions,2
l1d_top,hold_slack_ns,0.009864
l1d_top,period_ns,1.111
l1d_top,power_mw,332.358
l1d_top,setup_slack_ns,0.006401
l1d_top,synth_cells,22812
l1d_top,timed_endpoints,29680
l1d_top,wire_length_um,737553
l1d_top_respin,bench_cluster_gbps,57.61
l1d_top_respin,bench_hit_latency,4
l1d_top_respin,bench_narrow_store_interval,1.84
l1d_top_respin,bench_workload_end_ns,5078.8
l1d_top_respin,bench_workload_start_ns,1745.8
l1d_top_respin,cell_area_um2,5753.33
l1d_top_respin,core_area_um2,140830
l1d_top_respin,die_area_um2,141005
l1d_top_respin,excepted_endpoints,0
l1d_top_respin,exceptions,2
l1d_top_respin,hold_slack_ns,0.009864
l1d_top_respin,period_ns,1.111
l1d_top_respin,power_mw,332.368
l1d_top_respin,setup_slack_ns,0.00631
l1d_top_respin,synth_cells,22602
l1d_top_respin,timed_endpoints,29680
l1d_top_respin,wire_length_um,738391
