`verilator_config

// The top's own scan chains are stitched in layout, so scan_in[19:16] has no RTL load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fwe_top.sv" -match "*'scan_in'[19:16]*"

// Register addresses are word addresses, byte lanes [1:0] are ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fwe_csr_port.sv" -match "*'csr_addr'[1:0]*"

// A queue row holds two 27-bit wakes, the rest of the 64-bit word is written 0 and never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fwe_wake_lane.sv" -match "*'queue_read_data'[63:54]*"

// The line and barrier hashes ignore the address bits below their granule.
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/fwe_pkg.sv" -match "*'addr'*"

// The condition test takes ANY as its default branch, so the constant has no reader in RTL.
lint_off -rule UNUSEDPARAM -file "*rtl/common/fwe_pkg.sv" -match "*'COND_ANY'*"
