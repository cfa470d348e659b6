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

# The smoke test runs at the planned ingress depth and at both ends of the accepted range.
SMOKE_DEPTHS := 8 4 16
SMOKE_LOGS := $(addprefix $(RTL_BUILD)/smoke/depth,$(addsuffix .log,$(SMOKE_DEPTHS)))

test-slice-smoke: $(SMOKE_LOGS)
	@for depth in $(SMOKE_DEPTHS); do grep -q '^PASS slice_smoke_tb' $(RTL_BUILD)/smoke/depth$$depth.log \
	  || { echo "slice smoke test failed at depth $$depth"; exit 1; }; done

.PHONY: $(SMOKE_LOGS)
$(SMOKE_LOGS): $(RTL_BUILD)/smoke/depth%.log:
	mkdir -p $(RTL_BUILD)/smoke/depth$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(RTL_BUILD)/smoke/depth$* \
	  --top-module slice_smoke_tb -GINGRESS_DEPTH=$* $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE) tests/unit/slice_smoke_tb.sv
	$(RTL_BUILD)/smoke/depth$*/Vslice_smoke_tb | tee $@

# A registration matched while the walker returns a record to a slice with every record in use.
HELP_TARGETS += test-slice-self-link
.PHONY: test-slice-self-link

test-slice-self-link:
	mkdir -p $(RTL_BUILD)/self_link
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(RTL_BUILD)/self_link \
	  --top-module slice_self_link_tb $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE) tests/unit/slice_self_link_tb.sv
	$(RTL_BUILD)/self_link/Vslice_self_link_tb | tee $(RTL_BUILD)/self_link/run.log
	grep -q '^PASS slice_self_link_tb' $(RTL_BUILD)/self_link/run.log

# Registration issue rate with records to spare, with four free records and with none.
HELP_TARGETS += test-slice-rate
.PHONY: test-slice-rate

test-slice-rate:
	mkdir -p $(RTL_BUILD)/rate
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(RTL_BUILD)/rate \
	  --top-module slice_rate_tb $(RTL_MACROS) $(RTL_COMMON) $(RTL_SLICE) tests/unit/slice_rate_tb.sv
	$(RTL_BUILD)/rate/Vslice_rate_tb | tee $(RTL_BUILD)/rate/run.log
	grep -q '^PASS slice_rate_tb' $(RTL_BUILD)/rate/run.log

# LOOP PROOF
# The placed loop is proved equal to the reference loop with the registers paired one to one, by cut points at
# the registers (Verilog Combinational Equivalence Checking Based on SMT Constraint Solver, chapter 4). Both
# forms are synthesized with their registers kept by name. The first job proves the placed netlist against the
# reference as read, the second the same netlist against the placed form as read, so the two forms are equal.
LOOP_BUILD := $(RTL_BUILD)/loop
LOOP_PACKAGES := rtl/common/fwe_pkg.sv rtl/slice/fwe_entry_pkg.sv
LOOP_INPUTS := $(LOOP_PACKAGES) rtl/slice/fwe_match_ref.sv rtl/slice/fwe_match.sv \
	tests/cases/loop_proof_broken.patch mk/rtl.mk $(LOOP_TOOL_FILES)

HELP_TARGETS += loop-proof loop-proof-broken
.PHONY: loop-proof loop-proof-broken loop-content-check

loop-proof: $(LOOP_BUILD)/proof.ok

loop-content-check:

# Rebuilt only when the content of an input changes; the stamp is rewritten only then.
$(LOOP_BUILD)/inputs.sha256: loop-content-check
	@mkdir -p $(@D)
	@{ sha256sum $(LOOP_INPUTS); echo "$(LOOP_TOOL_VERSIONS)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(LOOP_BUILD)/proof.ok: $(LOOP_BUILD)/inputs.sha256
	rm -f $@
	$(call loop_netlist,fwe_match_ref,$(LOOP_BUILD)/reference,$(LOOP_PACKAGES) rtl/slice/fwe_match_ref.sv)
	$(call loop_netlist,fwe_match,$(LOOP_BUILD)/placed,$(LOOP_PACKAGES) rtl/slice/fwe_match.sv)
	$(call loop_job,$(LOOP_BUILD)/placed_vs_reference,fwe_match_ref,$(LOOP_BUILD)/reference/words.v,fwe_match,$(LOOP_BUILD)/placed/netlist.v,$(LOOP_BUILD)/placed/stages)
	$(call loop_prove,$(LOOP_BUILD)/placed_vs_reference)
	$(call loop_job,$(LOOP_BUILD)/placed_vs_own,fwe_match,$(LOOP_BUILD)/placed/words.v,fwe_match,$(LOOP_BUILD)/placed/netlist.v,$(LOOP_BUILD)/placed/stages)
	$(call loop_prove,$(LOOP_BUILD)/placed_vs_own)
	touch $@

# The proof must find the fault that the patch puts into a copy of the placed loop (a forwarded loop register
# taken for every set).
loop-proof-broken: $(LOOP_BUILD)/proof.ok
	rm -rf $(LOOP_BUILD)/broken_source && mkdir -p $(LOOP_BUILD)/broken_source
	cp --parents rtl/slice/fwe_match.sv $(LOOP_BUILD)/broken_source
	patch -s -p1 -d $(LOOP_BUILD)/broken_source < tests/cases/loop_proof_broken.patch
	$(call loop_netlist,fwe_match,$(LOOP_BUILD)/broken,$(LOOP_PACKAGES) $(LOOP_BUILD)/broken_source/rtl/slice/fwe_match.sv)
	$(call loop_job,$(LOOP_BUILD)/broken_vs_reference,fwe_match_ref,$(LOOP_BUILD)/reference/words.v,fwe_match,$(LOOP_BUILD)/broken/netlist.v,$(LOOP_BUILD)/broken/stages)
	$(call loop_refute,$(LOOP_BUILD)/broken_vs_reference)
