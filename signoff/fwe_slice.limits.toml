kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

# Outline that 54% utilization gives the slice (about 149 um square), with room for spare cells.
[[goal]]
figure = "die_area_um2"
max = 22700
