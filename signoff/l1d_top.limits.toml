kind = "block"
kit = "asap7"
cells = 27000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk_cfg"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_cluster_gbps"
min = 57.6

[[goal]]
figure = "bench_hit_latency"
max = 4

# Outline at RTL freeze: two partition columns and a 12 um channel (312 um) by two partition
# rows, port margins and the spine: 452 um, or 456 um with the partition 128 um tall.
[[goal]]
figure = "die_area_um2"
min = 140500
max = 142300
