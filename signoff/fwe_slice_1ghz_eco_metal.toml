include = ["signoff/fwe_slice_1ghz.limits.toml"]
design = "designs/fwe_slice_1ghz_eco.json"

[vars]
layout = "build/1ghz/eco_metal/flow/fwe_slice/7_metal"

[files]
synth = "build/1ghz/eco/synth/fwe_slice/revision_b/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# REVISION B IN METAL ALONE
[frozen]
start = "build/1ghz/flow/fwe_slice/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]
reason = "revision B made after revision A's base layers went to masks: every cell keeps its place, master and flavour, taps, fillers, spares and ties included, and the change is spares, the cells that revision B leaves without loads and loads rewired on M1 to M4 and V1 to V3 alone, so V4 to M6 keep revision A's wires and the change needs no mask from V4 up. The cells that the patch leaves without loads stay in place and are listed in its report"

[[mode]]
name = "func"
sdc = ["constraints/fwe_slice_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwe_slice_1ghz_shift.sdc"]

# PORT BUDGETS
# The sign-off budgets of the grade's SDC: each port's longest channel on the grade's own top plus the 30 ps clock
# offset where that exceeds the budget that it had, op_mask's 500 ps, and each port's shortest channel at FF less the
# offset. The layouts were closed with the SDC's flow budgets.
# ops
[[timing.port]]
name = ["op_valid"]
modes = ["func"]
input_ns = [0.020, 0.440]

[[timing.port]]
name = ["op_kind*"]
modes = ["func"]
input_ns = [0.020, 0.420]

[[timing.port]]
name = ["op_set*"]
modes = ["func"]
input_ns = [0.020, 0.530]

[[timing.port]]
name = ["op_tag*"]
modes = ["func"]
input_ns = [0.010, 0.600]

[[timing.port]]
name = ["op_offset*"]
modes = ["func"]
input_ns = [0.020, 0.570]

[[timing.port]]
name = ["op_data*"]
modes = ["func"]
input_ns = [0.010, 0.680]

[[timing.port]]
name = ["op_mask*"]
modes = ["func"]
input_ns = [0.010, 0.500]

[[timing.port]]
name = ["op_cond*"]
modes = ["func"]
input_ns = [0.010, 0.280]

[[timing.port]]
name = ["op_waiter*"]
modes = ["func"]
input_ns = [0.010, 0.280]

[[timing.port]]
name = ["op_credit"]
modes = ["func"]
output_ns = [0.000, 0.690]

# wakes
[[timing.port]]
name = ["wk_valid"]
modes = ["func"]
output_ns = [-0.020, 0.380]

[[timing.port]]
name = ["wk_waiter*"]
modes = ["func"]
output_ns = [-0.040, 0.440]

[[timing.port]]
name = ["wk_reason*"]
modes = ["func"]
output_ns = [-0.040, 0.400]

[[timing.port]]
name = ["wk_seq*"]
modes = ["func"]
output_ns = [-0.040, 0.420]

[[timing.port]]
name = ["wk_credit"]
modes = ["func"]
input_ns = [0.020, 0.460]

# status and reset
[[timing.port]]
name = ["st_flags*"]
modes = ["func"]
output_ns = [-0.030, 0.610]

[[timing.port]]
name = ["st_clear*"]
modes = ["func"]
input_ns = [0.010, 0.620]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.210]

# scan
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.000, 0.300]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.000, 0.520]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.000, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The barrier banks sit at the top, around the slice that the top's testbench tests in place.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location, with scan_out gated by scan_en; the RTL ties scan_out low"

# RESERVED STATUS BITS
[[allow]]
what = "constant_output"
names = ["st_flags[2]", "st_flags[3]", "st_flags[4]", "st_flags[5]", "st_flags[6]"]
reason = "reserved sticky status bits, tied low"

[[allow]]
what = "unread_input"
names = ["st_clear[2]", "st_clear[3]", "st_clear[4]", "st_clear[5]", "st_clear[6]"]
reason = "clear strobes of the reserved status bits, unread"
