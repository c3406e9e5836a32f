include = "signoff/l1d_part.limits.toml"
design = "designs/l1d_part_respin.json"

# The base that the respin was made on; another base is named with -D base=FOLDER.
[vars]
base = "build/l1d_part"

[files]
synth = "build/l1d_part_respin/synth.v"
odb = "build/l1d_part_respin/8_final.odb"
def = "build/l1d_part_respin/8_final.def"
gds = "build/l1d_part_respin/8_final.gds"

[frozen]
start = "$base/8_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "V7", "M8", "V8", "M9"]
reason = "metal-only respin: every cell, its place and the clock tree stay as in the base; the DMA's history, the entry wait and their gates use spare cells, the spare flops keep their clock leaf and scan chain, and only signal wires on M1 to M6 change"

[[mode]]
name = "func"
sdc = ["constraints/l1d_part.func.sdc", "constraints/l1d_part.drive.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l1d_part.scan_shift.sdc", "constraints/l1d_part.drive.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# The testbench of the top tests the partition where it stands, so the top's register files need their model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after global placement"

# PORT BUDGETS
# The partition's budgets come from the top's: 390 ps outside the top's core ports plus 40 ps for the
# top's port buffer and wire, and 700 ps for the top's side of each link signal.
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# GOALS
# The respin must keep the cluster's throughput and the hit latency. A DMA access that loses its
# scratchpad way to the core may lose it three cycles running and then goes ahead, and the core then
# stalls for one cycle. The bench measures both at the ports, beside core streams to the DMA's way.
# An access to the row of a core store still in the store buffer waits for that store to drain, and
# its figure, bench_dma_row_wait, is recorded without a bound.
[[goal]]
figure = "bench_cluster_gbps"
min = 57.6

[[goal]]
figure = "bench_hit_latency"
max = 4

[[goal]]
figure = "bench_max_dma_read_wait"
max = 3

[[goal]]
figure = "bench_max_dma_write_wait"
max = 3

[[goal]]
figure = "bench_max_core_stall_run"
max = 1

[[goal]]
figure = "bench_max_core_stall_per_dma"
max = 1
