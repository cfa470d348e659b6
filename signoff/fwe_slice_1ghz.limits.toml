kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# The 850 MHz slice's outline, so that the 1 GHz grade drops into the same top floorplan.
[[goal]]
figure = "die_area_um2"
max = 22700
