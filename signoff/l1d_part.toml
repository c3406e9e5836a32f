include = "signoff/l1d_part.limits.toml"
design = "designs/l1d_part.json"

# The build folder; another pass of the partition is judged with -D build=FOLDER and its own --out.
[vars]
build = "build/l1d_part"

[files]
synth = "$build/synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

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

# The testbench of the top tests the partition where it stands, so the top's register files need their model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
