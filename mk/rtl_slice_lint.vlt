`verilator_config

// The byte mask is carried for revision B and has no load in revision A.
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'op_mask'*"

// Slice scan chains are stitched in layout, so scan_in has no RTL load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_slice.sv" -match "*'scan_in'*"

// Status bits 6 to 2 are reserved, their clear pulses are not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/fwe_wake_output.sv" -match "*'st_clear'[6:2]*"

// Linting the slice alone leaves the top's constants of the shared package unused.
lint_off -rule UNUSEDPARAM -file "*rtl/common/fwe_pkg.sv"
