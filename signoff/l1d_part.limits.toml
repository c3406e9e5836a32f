kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x28 = 1.0

# Outline at RTL freeze: 53 % utilization of the first full pass's cells, taps and macros
# (9,813 um2) gives about 150 x 127.6 um; the band holds utilization between about 53 and 54.5 %.
[[goal]]
figure = "die_area_um2"
min = 18500
max = 19200
