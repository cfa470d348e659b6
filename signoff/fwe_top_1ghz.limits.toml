kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["sn_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["wk0_*", "wk1_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_min_store_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_slice_wakes_per_cycle"
min = 0.5

[[goal]]
figure = "bench_max_first_wake_latency_cycles"
max = 12

# The 850 MHz top's outline, so that the 1 GHz grade drops into the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 153500
