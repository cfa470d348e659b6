include = "signoff/fwe_top_1ghz.limits.toml"
design = "designs/fwe_top_1ghz.json"

[vars]
slice = "build/1ghz/flow/fwe_slice"
layout = "build/1ghz/flow/fwe_top/6_final"

[files]
synth = "build/1ghz/synth/fwe_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwe_top_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwe_top_1ghz_shift.sdc"]

# SCAN PORT BUDGETS
# The limits give scan ports a budget in shift only. In func they keep 30% of their clock's period, as in the SDC, so
# the chain ends are timed there too.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fwe_slice"
lef = "$slice/fwe_slice.lef"
gds = "$slice/6_final.gds"
report = "build/1ghz/signoff/fwe_slice_1ghz/report.json"
lib = { slow = "$slice/fwe_slice_slow.lib", typical = "$slice/fwe_slice_typical.lib", fast = "$slice/fwe_slice_fast.lib" }

# FLAG STORE BENCH
# Two flag store cases from the ports, kept out of the locked testbench.
[[extra_bench]]
top = "top_flag_store_tb"
files = ["tests/unit/top_flag_store_tb.sv"]
plusargs = [""]

# IGNORED ADDRESS BITS
[[allow]]
what = "unread_input"
names = ["sn_addr[0]", "sn_addr[1]", "sn_addr[2]", "wr_addr[0]", "wr_addr[1]", "wr_addr[2]"]
reason = "flags are 8-byte words, so address bits [2:0] of a store or a registration are ignored"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores bits [1:0]"

# POWER
# Each fwe_slice is loaded with the power that the grade's slice measures on the testbench's workload at 1.0 ns
# (74.20 mW by the power check on the grade's slice layout, the same in its whole run), so the top's drop counts the
# slices' current through its straps. Only the slice's logic scales with the clock, since the RAMs are counted at a
# fixed 36 mW a slice.
[power]
macro_mw.fwe_slice = 74.2

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and its chains stitched by location, with scan_out gated by scan_en; the RTL ties the top's chain outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into the domains that it resets by a two-flop synchronizer"

# In shift the synchronizers' second stages take their chain input, so the resets reach first stages alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, each into the first stage of its synchronizers, whose second stages shift in this mode"

[[crossing]]
scheme = "reset"
from = ["handshake_rst_n_q", "u_handshake_reset_sync.stage2_q"]
reason = "the register port's combined reset, registered in csr_clk and taken into clk by a two-flop synchronizer so that the core half of the handshake leaves reset after the port half, and the core half's reset state taken back into csr_clk the same way"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_port.request*", "u_csr.acknowledge_q*"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each synchronized by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_port.held_*", "u_csr.response_q*"]
reason = "request fields loaded only when the port half takes a request, never at a reset, and held until the clk half has acknowledged it or been reset, and the response held until the next request, each read only behind the synchronized level of the other side"
