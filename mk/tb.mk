# Testbench: every run of the sign-off bench in the two-state and the four-state simulator

TB_BUILD := $(BUILD)/tb
TB_DESIGN := designs/fwe_top.json
TB_PERIOD_NS ?= $(if $(GRADE),1.0,1.176)
TB_START_SEED ?= 1
TB_RTL := rtl/common/fwe_pkg.sv $(filter-out rtl/common/fwe_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv)))
TB_MACROS := $(sort $(wildcard macros/*.v))
TB_BENCH := tb/fwe_tb_pkg.sv tb/fwe_model_pkg.sv tb/fwe_tb.sv
TB_SOURCES := $(TB_RTL) $(TB_MACROS) $(TB_BENCH)
# Included by fwe_tb.sv, so stamped but not compiled on its own.
TB_INCLUDED := tb/fwe_tb_reset.sv

# The runs are the bench's plusargs entries in the sign-off configuration.
# TB_ONLY keeps the runs whose name matches one of its patterns, and TB_EXTRA
# adds plusargs to every run.
TB_ONLY ?= *
TB_EXTRA ?=
tb_runs = python3 -c 'import fnmatch, json, sys; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	name = lambda args: args.lstrip("+").replace(" +", ","); \
	print("\n".join(a for a in runs if any(fnmatch.fnmatchcase(name(a), p) for p in sys.argv[2].split())))' \
	$(TB_DESIGN) '$(TB_ONLY)'

# KNOWN MISSES
# A run listed in the open items under NAME:bench:run/RUN (shell patterns, and
# NAME:bench alone for every run) is a known miss. tb_listed prints the row's
# reason, or nothing for a run that is not listed.
TB_PENDING ?= signoff/pending
tb_listed = python3 -c 'import fnmatch, sys; \
	rows = [line.split(None, 1) + [""] for line in open(sys.argv[1]) if line.strip()]; \
	keys = [(row[0].split(":", 2) + ["", ""])[:3] + [row[1].strip()] for row in rows]; \
	hits = [r or "no reason given" for n, c, i, r in keys if c == "bench" \
		and (fnmatch.fnmatchcase("fwe_top", n) or fnmatch.fnmatchcase("fwe_slice", n)) \
		and (i == "" or fnmatch.fnmatchcase("run/" + sys.argv[2], i))]; \
	print(hits[0] if hits else "", end="")' $(TB_PENDING)

# Each bench output field is corrupted once; every such run must fail, and
# where a pattern follows the run, with an error that matches it. A plusarg
# may follow the pattern. wk_row and wk_walks swap two wakes on a lane, and
# wk_probe hides the first probe wake on lane 0 in the mixed run.
TB_SELFCHECK := wk_waiter:random wk_reason:random wk_seq:random wk_hold:random fs_addr:barrier \
	fs_data:barrier fs_mask:barrier scan_out:registers sn_ready:reset_core reset_valid:reset_core \
	csr_rdata:registers csr_ack:registers wk_row:directed:lower.slice.first \
	wk_walks:directed:order.across.walks wk_probe:mixed:stopped:corrupt_at=1

HELP_TARGETS += test test-two-state test-four-state tb-selfcheck tb-pending-check
.PHONY: test test-two-state test-four-state tb-selfcheck tb-pending-check tb-sources-always

# Both simulators run even when the first has a failing run.
test:
	@status=0; $(MAKE) --no-print-directory test-two-state || status=1; \
	$(MAKE) --no-print-directory test-four-state || status=1; exit $$status

# CONTENT STAMP
$(TB_BUILD)/sources.sha256: tb-sources-always
	@mkdir -p $(@D)
	@sha256sum $(TB_SOURCES) $(TB_INCLUDED) $(TB_DESIGN) tools/sim.mk > $@.new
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

# tb_run_all KIND,COMMAND,RUNS
# Every run that the RUNS command prints is made. The target fails on a failing
# run that is not listed as a known miss, and on a listed run that passes,
# whose row must then go.
define tb_run_all
mkdir -p $(TB_BUILD)/$(1); failed=0; total_start=$$(date +%s.%N); \
while IFS= read -r args; do \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(TB_BUILD)/$(1)/$$name.log; \
	start=$$(date +%s.%N); $(2) $$args $(TB_EXTRA) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); result=$$($(call tb_check,$$log,$$status)); \
	listed=$$($(tb_listed) "$$name") || { echo "cannot read $(TB_PENDING)"; listed=""; result=FAIL; failed=1; }; \
	verdict=$$result; \
	if [ -n "$$listed" ] && [ "$$result" = FAIL ]; then verdict="known miss"; \
	elif [ -n "$$listed" ]; then verdict="pass, but listed as a miss in $(TB_PENDING)"; failed=1; \
	elif [ "$$result" = FAIL ]; then failed=1; fi; \
	printf '%-28s %-5s %6.1f s\n' "$$name" "$$verdict" "$$seconds"; \
	[ -z "$$listed" ] || echo "    listed: $$listed"; \
	grep -E '^FIGURE|^CASE .* FAIL' $$log | sed 's/^/    /'; \
	[ "$$result" = pass ] || grep -m 5 -E '^ERROR|%Error' $$log | sed 's/^/    /'; \
done < <($(3)); \
printf '%s runs took %.1f s\n' $(1) "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
exit $$failed
endef

TB_TWO_STATE_RUN = $(TB_BINARY) $(SIM_TWO_STATE_SEED)$(TB_START_SEED)
TB_FOUR_STATE_RUN = $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_FILES) $(TB_BUILD)/files.f $(SIM_FOUR_STATE_TOP) fwe_tb \
	$(SIM_FOUR_STATE_SEED) $(TB_START_SEED)

test-two-state: $(TB_BINARY)
	@$(call tb_run_all,two_state,$(TB_TWO_STATE_RUN),$(tb_runs))

test-four-state: $(TB_BUILD)/files.f
	@$(call tb_run_all,four_state,$(TB_FOUR_STATE_RUN),$(tb_runs))

# MIXED RUN
# Stores to unwatched and watched lines with partial and whole masks,
# registrations and arrivals on hot sets of every slice, with a probe of each
# slice after every phase. It is not a run of the sign-off configuration, so
# it has targets of its own: test-mixed at the CI seeds, and test-random-long
# at LONG_SEEDS seeds from LONG_FIRST_SEED, in both simulators.
MIXED_SEEDS ?= 1 3 6 10
tb_mixed_runs = printf '+test=mixed +seed=%s\n' $(MIXED_SEEDS)

HELP_TARGETS += test-mixed test-random-long
.PHONY: test-mixed test-mixed-two-state test-mixed-four-state test-random-long

test-mixed:
	@status=0; $(MAKE) --no-print-directory test-mixed-two-state || status=1; \
	$(MAKE) --no-print-directory test-mixed-four-state || status=1; exit $$status

test-mixed-two-state: $(TB_BINARY)
	@$(call tb_run_all,two_state,$(TB_TWO_STATE_RUN),$(tb_mixed_runs))

test-mixed-four-state: $(TB_BUILD)/files.f
	@$(call tb_run_all,four_state,$(TB_FOUR_STATE_RUN),$(tb_mixed_runs))

# Each long run takes its bench seed as the simulator's seed too, so the
# two-state start values change with it. Runs go side by side, THREADS at a
# time, and the summary lists the failing seeds of each simulator.
LONG_TESTS ?= mixed
LONG_SEEDS ?= 200
LONG_FIRST_SEED ?= 1
LONG_BUILD := $(TB_BUILD)/long
LONG_RUNS = $(foreach test,$(LONG_TESTS),$(foreach seed,$(shell seq $(LONG_FIRST_SEED) \
	$$(($(LONG_FIRST_SEED) + $(LONG_SEEDS) - 1))),$(test)_$(seed)))
LONG_RESULTS = $(foreach kind,two_state four_state,$(addprefix $(LONG_BUILD)/$(kind)/,$(addsuffix .result,$(LONG_RUNS))))

$(LONG_BUILD)/two_state/%.result: $(TB_BINARY)
	@mkdir -p $(@D); run=$*; log=$(@:.result=.log); \
	$(TB_BINARY) $(SIM_TWO_STATE_SEED)$${run##*_} +test=$${run%_*} +seed=$${run##*_} +period_ns=$(TB_PERIOD_NS) \
		> $$log 2>&1; status=$$?; echo "$${run%_*} $${run##*_} $$($(call tb_check,$$log,$$status))" > $@

$(LONG_BUILD)/four_state/%.result: $(TB_BUILD)/files.f
	@mkdir -p $(@D); run=$*; log=$(@:.result=.log); \
	$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_FILES) $(TB_BUILD)/files.f $(SIM_FOUR_STATE_TOP) fwe_tb \
		$(SIM_FOUR_STATE_SEED) $${run##*_} +test=$${run%_*} +seed=$${run##*_} +period_ns=$(TB_PERIOD_NS) \
		> $$log 2>&1; status=$$?; echo "$${run%_*} $${run##*_} $$($(call tb_check,$$log,$$status))" > $@

test-random-long: $(TB_BINARY) $(TB_BUILD)/files.f
	@rm -rf $(LONG_BUILD); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(THREADS) $(LONG_RESULTS) > /dev/null; failed=0; \
	for kind in two_state four_state; do \
		results=$$(cat $(LONG_BUILD)/$$kind/*.result 2> /dev/null); \
		runs=$$(grep -c . <<< "$$results"); passed=$$(grep -c ' pass$$' <<< "$$results"); \
		cycles=$$(cat $(LONG_BUILD)/$$kind/*.log | awk '/^mixed: .* cycles$$/ { total += $$(NF - 1) } \
			/^mixed: stopped after phase/ { total += $$NF } END { print total + 0 }'); \
		printf '%s: %d runs, %d passed, %d mixed-run cycles\n' $$kind $$runs $$passed $$cycles; \
		grep -v ' pass$$' <<< "$$results" | sort -k1,1 -k2,2n | sed 's/^/    failed: /'; \
		[ $$runs -eq $(words $(LONG_RUNS)) ] && [ $$passed -eq $$runs ] || failed=1; \
	done; \
	printf 'long runs took %d s\n' $$(($$(date +%s) - start)); exit $$failed

tb-selfcheck: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/selfcheck; failed=0; \
	for item in $(TB_SELFCHECK); do \
		IFS=: read -r field run pattern extra <<< "$$item"; log=$(TB_BUILD)/selfcheck/$$field.log; \
		$(TB_BINARY) +test=$$run +corrupt=$$field $${extra:++$$extra} +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
		if grep -q 'corrupting' $$log && [ "$$($(call tb_check,$$log,$$status))" = FAIL ] \
			&& { [ -z "$$pattern" ] || grep -q -E "^ERROR.*$$pattern" $$log; }; then \
			echo "$$field: caught"; else echo "$$field: NOT caught"; failed=1; fi; \
	done; exit $$failed

# The known-miss rule on one run: listed and failing (a corrupted field) must
# pass, listed and passing must fail.
TB_PENDING_CASE := tests/cases/tb_pending_barrier
tb-pending-check: $(TB_BINARY)
	@failed=0; \
	out=$$($(MAKE) --no-print-directory test-two-state TB_PENDING=$(TB_PENDING_CASE) TB_ONLY=test=barrier \
		TB_EXTRA=+corrupt=fs_data 2>&1); status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ] && grep -q 'known miss' <<< "$$out"; then echo "listed failing run: known miss"; \
	else echo "listed failing run: NOT taken as a known miss"; failed=1; fi; \
	out=$$($(MAKE) --no-print-directory test-two-state TB_PENDING=$(TB_PENDING_CASE) TB_ONLY=test=barrier 2>&1); \
	status=$$?; echo "$$out"; \
	if [ $$status -ne 0 ] && grep -q 'listed as a miss' <<< "$$out"; then echo "listed passing run: failed"; \
	else echo "listed passing run: NOT failed"; failed=1; fi; \
	exit $$failed
