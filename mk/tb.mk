# Testbench: every run of the sign-off bench in the two-state and the four-state simulator

TB_BUILD := $(BUILD)/tb
TB_DESIGN := designs/fwe_top.json
TB_PERIOD_NS ?= 1.176
TB_START_SEED ?= 1
TB_RTL := rtl/common/fwe_pkg.sv $(filter-out rtl/common/fwe_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv)))
TB_MACROS := $(sort $(wildcard macros/*.v))
TB_BENCH := tb/fwe_tb_pkg.sv tb/fwe_model_pkg.sv tb/fwe_tb.sv
TB_SOURCES := $(TB_RTL) $(TB_MACROS) $(TB_BENCH)

# The runs are the bench's plusargs entries in the sign-off configuration.
tb_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(TB_DESIGN)

# Each bench output field is corrupted once; every such run must fail.
TB_SELFCHECK := wk_waiter:random wk_reason:random wk_seq:random wk_hold:random fs_addr:barrier \
	fs_data:barrier fs_mask:barrier scan_out:registers sn_ready:reset_core reset_valid:reset_core \
	csr_rdata:registers csr_ack:registers

HELP_TARGETS += test test-two-state test-four-state tb-selfcheck
.PHONY: test test-two-state test-four-state tb-selfcheck tb-sources-always

# Both simulators run even when the first has a failing run.
test:
	@status=0; $(MAKE) --no-print-directory test-two-state || status=1; \
	$(MAKE) --no-print-directory test-four-state || status=1; exit $$status

# CONTENT STAMP
$(TB_BUILD)/sources.sha256: tb-sources-always
	@mkdir -p $(@D)
	@sha256sum $(TB_SOURCES) $(TB_DESIGN) tools/sim.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TB_BUILD)/files.f: $(TB_BUILD)/sources.sha256
	printf '%s\n' $(TB_SOURCES) > $@

TB_BINARY := $(TB_BUILD)/two_state_build/fwe_tb

$(TB_BINARY): $(TB_BUILD)/files.f
	rm -rf $(@D)
	$(SIM_TWO_STATE_BUILD) $(SIM_TWO_STATE_TOP) fwe_tb $(SIM_TWO_STATE_FILES) $< $(SIM_TWO_STATE_OUT) $(@D) \
		-o fwe_tb > $(TB_BUILD)/two_state_build.log 2>&1 || { tail -n 30 $(TB_BUILD)/two_state_build.log; exit 1; }

# tb_check LOG,STATUS
# A run passes when it exits 0, its last bench line is BENCH PASS, and it
# printed no error.
define tb_check
if [ $(2) -eq 0 ] && [ "$$(grep '^BENCH ' $(1) | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q -E '^ERROR|%Error|Assertion failed' $(1); then echo pass; else echo FAIL; fi
endef

# tb_run_all KIND,COMMAND
define tb_run_all
mkdir -p $(TB_BUILD)/$(1); failed=0; total_start=$$(date +%s.%N); \
while IFS= read -r args; do \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(TB_BUILD)/$(1)/$$name.log; \
	start=$$(date +%s.%N); $(2) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); result=$$($(call tb_check,$$log,$$status)); \
	printf '%-28s %-5s %6.1f s\n' "$$name" "$$result" "$$seconds"; \
	grep -E '^FIGURE|^CASE .* FAIL' $$log | sed 's/^/    /'; \
	[ "$$result" = pass ] || { failed=1; grep -m 5 -E '^ERROR|%Error' $$log | sed 's/^/    /'; }; \
done < <($(tb_runs)); \
printf '%s runs took %.1f s\n' $(1) "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
exit $$failed
endef

test-two-state: $(TB_BINARY)
	@$(call tb_run_all,two_state,$(TB_BINARY) $(SIM_TWO_STATE_SEED)$(TB_START_SEED))

test-four-state: $(TB_BUILD)/files.f
	@$(call tb_run_all,four_state,$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_FILES) $(TB_BUILD)/files.f \
		$(SIM_FOUR_STATE_TOP) fwe_tb $(SIM_FOUR_STATE_SEED) $(TB_START_SEED))

tb-selfcheck: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/selfcheck; failed=0; \
	for item in $(TB_SELFCHECK); do \
		field=$${item%%:*}; run=$${item##*:}; log=$(TB_BUILD)/selfcheck/$$field.log; \
		$(TB_BINARY) +test=$$run +corrupt=$$field +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if grep -q 'corrupting' $$log && [ "$$($(call tb_check,$$log,$$status))" = FAIL ]; then \
			echo "$$field: caught"; else echo "$$field: NOT caught"; failed=1; fi; \
	done; exit $$failed
