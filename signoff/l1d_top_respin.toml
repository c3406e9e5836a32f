include = "signoff/l1d_top.limits.toml"
design = "designs/l1d_top_respin.json"
related_clocks = [["clk", "clk_cfg"]]

# The respin's partition goes out with the top's, and -D part=l1d_part times the top's change alone.
[vars]
part = "l1d_part_respin"

[files]
synth = "build/l1d_top_respin/synth.v"
odb = "build/l1d_top_respin/8_final.odb"
def = "build/l1d_top_respin/8_final.def"
gds = "build/l1d_top_respin/8_final.gds"

[frozen]
start = "build/l1d_top/8_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "metal-only respin: every cell, its place and the clock tree stay as in the base, and the change uses spare gates and signal wires on M1 to M7 alone"

[[mode]]
name = "func"
sdc = ["constraints/l1d_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l1d_top.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "l1d_part"
lef = "build/l1d_top/abstract/l1d_part.lef"
gds = "build/$part/8_final.gds"
lib = { slow = "build/l1d_top/abstract/l1d_part_slow.lib", fast = "build/l1d_top/abstract/l1d_part_fast.lib", typical = "build/l1d_top/abstract/l1d_part_typical.lib" }
report = "build/signoff/$part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after global placement"

[[allow]]
what = "constant_output"
names = ["l2_arlen*", "l2_arsize*", "l2_arburst*", "l2_awlen*", "l2_awsize*", "l2_awburst*", "l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_araddr[5]", "l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]", "l2_awaddr[4]", "l2_awaddr[5]", "dma_bresp[0]", "dma_rresp[0]", "cfg_bresp[0]", "cfg_rresp[0]"]
reason = "AXI4 fields that the interface fixes: two-beat INCR bursts of 32 bytes on whole lines, and responses that are only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["dma_wlast", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "l2_rresp[0]", "l2_bresp[0]"]
reason = "the DMA slave counts beats from the burst length, registers are word aligned, and SLVERR and DECERR are both treated as errors"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]"]
reason = "no register takes bits 13:9 of an AXI4-Lite write: the control fields end at bit 8 and SPM_BASE_LO holds bits 31:14"

# PORT BUDGETS BEYOND THE LOCKED ONES
# The resets come from the SoC's reset controller on their own clocks, with half a period outside.
# Scan ports are static in func, and in scan_shift every port has half the shift period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_cfg_n"
modes = ["func"]
input_ns = [0.0, 1.111]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The cluster throughput and the hit latency are held by the locked limits. The respin's own figure
# is the most that a miss with a dirty victim takes at the core port beyond the same miss with the
# victim buffer empty, while a walk holds the buffer and L2 holds every write response. Its entry
# waits for no write response, and the top grants one entry a cycle round-robin, so at most the
# three other partitions' requests go ahead of it.
[[goal]]
figure = "bench_max_demand_miss_wait"
max = 3
