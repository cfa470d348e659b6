# Slice RTL: lint, smoke simulation and the loop proof

RTL_BUILD := $(BUILD)/rtl
RTL_WAIVERS := mk/rtl_top_lint.vlt mk/rtl_slice_lint.vlt
RTL_MACROS := $(sort $(wildcard macros/*.v))
RTL_COMMON := rtl/common/fwe_pkg.sv $(filter-out rtl/common/fwe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

HELP_TARGETS += lint test-slice-smoke
.PHONY: lint test-slice-smoke

# The slice alone, then the whole design.
lint:
	verilator --lint-only -Wall $(RTL_WAIVERS) --top-module fwe_slice $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE)
	verilator --lint-only -Wall $(RTL_WAIVERS) --top-module fwe_top $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)

test-slice-smoke:
	mkdir -p $(RTL_BUILD)/smoke
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(RTL_BUILD)/smoke \
	  --top-module slice_smoke_tb $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE) tests/unit/slice_smoke_tb.sv
	$(RTL_BUILD)/smoke/Vslice_smoke_tb | tee $(RTL_BUILD)/smoke/run.log
	grep -q '^PASS slice_smoke_tb' $(RTL_BUILD)/smoke/run.log
