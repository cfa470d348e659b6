# Top RTL: lint and own smoke simulations in Verilator

TOP_BUILD := $(BUILD)/rtl_top
TOP_COMMON := rtl/common/fwe_pkg.sv $(filter-out rtl/common/fwe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOP_UNITS := $(sort $(wildcard rtl/top/*.sv))
TOP_MACROS := $(sort $(wildcard macros/*.v))
TOP_SLICE_ALL := $(sort $(wildcard rtl/slice/*.sv))
TOP_SLICE := $(filter %_pkg.sv,$(TOP_SLICE_ALL)) $(filter-out %_pkg.sv,$(TOP_SLICE_ALL))
TOP_VERILATOR := verilator -Wall $(sort $(wildcard mk/*.vlt))

HELP_TARGETS += lint-top test-top-macros test-top-smoke
.PHONY: lint-top test-top-macros test-top-smoke

lint-top:
	$(TOP_VERILATOR) --lint-only --top-module fwe_top $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE)

test-top-macros:
	mkdir -p $(TOP_BUILD)/macros
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/macros --top-module top_macros_tb \
	  $(TOP_MACROS) $(TOP_COMMON) tests/unit/top_macros_tb.sv
	$(TOP_BUILD)/macros/Vtop_macros_tb | tee $(TOP_BUILD)/macros/run.log
	grep -q '^PASS top_macros_tb' $(TOP_BUILD)/macros/run.log

test-top-smoke:
	mkdir -p $(TOP_BUILD)/smoke
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/smoke --top-module top_smoke_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_smoke_tb.sv
	$(TOP_BUILD)/smoke/Vtop_smoke_tb | tee $(TOP_BUILD)/smoke/run.log
	grep -q '^PASS top_smoke_tb' $(TOP_BUILD)/smoke/run.log

HELP_TARGETS += test-top-order
.PHONY: test-top-order

test-top-order:
	mkdir -p $(TOP_BUILD)/order
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/order --top-module top_order_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_order_tb.sv
	$(TOP_BUILD)/order/Vtop_order_tb | tee $(TOP_BUILD)/order/run.log
	grep -q '^PASS top_order_tb' $(TOP_BUILD)/order/run.log

# Partial stores sent to lines that are never watched, as revision B treats them. At this seed the traffic stopped
# three slices before the slice held a registration while a record was being returned.
HELP_TARGETS += test-top-order-unwatched
.PHONY: test-top-order-unwatched
test-top-order-unwatched: test-top-order
	$(TOP_BUILD)/order/Vtop_order_tb +unwatched_partial +verilator+seed+3 | tee $(TOP_BUILD)/order/run_unwatched.log
	grep -q '^PASS top_order_tb' $(TOP_BUILD)/order/run_unwatched.log

# Directed case of the same fault: one slice with every record in use, a store that frees a line and two
# registrations behind it, as the order test's +self_link traffic.
HELP_TARGETS += test-top-order-self-link
.PHONY: test-top-order-self-link
test-top-order-self-link: test-top-order
	$(TOP_BUILD)/order/Vtop_order_tb +self_link | tee $(TOP_BUILD)/order/run_self_link.log
	grep -q '^PASS top_order_tb' $(TOP_BUILD)/order/run_self_link.log

HELP_TARGETS += test-top-wake
.PHONY: test-top-wake

test-top-wake:
	mkdir -p $(TOP_BUILD)/wake
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/wake --top-module top_wake_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) tests/unit/top_wake_tb.sv
	$(TOP_BUILD)/wake/Vtop_wake_tb | tee $(TOP_BUILD)/wake/run.log
	grep -q '^PASS top_wake_tb' $(TOP_BUILD)/wake/run.log

HELP_TARGETS += test-top-csr-reset
.PHONY: test-top-csr-reset

# The reset test runs at the func periods and at the shift periods, where both clocks are 10 ns.
TOP_CSR_RESET_func :=
TOP_CSR_RESET_shift := -GCLK_HALF=5000 -GCSR_HALF=5000 -GOFFSETS=32 -GACK_LIMIT=40
TOP_CSR_RESET_RUNS := test-top-csr-reset-func test-top-csr-reset-shift
.PHONY: $(TOP_CSR_RESET_RUNS)

test-top-csr-reset: $(TOP_CSR_RESET_RUNS)

$(TOP_CSR_RESET_RUNS): test-top-csr-reset-%:
	mkdir -p $(TOP_BUILD)/csr_reset_$*
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/csr_reset_$* --top-module top_csr_reset_tb \
	  $(TOP_CSR_RESET_$*) $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_csr_reset_tb.sv
	$(TOP_BUILD)/csr_reset_$*/Vtop_csr_reset_tb | tee $(TOP_BUILD)/csr_reset_$*/run.log
	grep -q '^PASS top_csr_reset_tb' $(TOP_BUILD)/csr_reset_$*/run.log

HELP_TARGETS += test-top-barrier
.PHONY: test-top-barrier

test-top-barrier:
	mkdir -p $(TOP_BUILD)/barrier
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/barrier --top-module top_barrier_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_barrier_tb.sv
	$(TOP_BUILD)/barrier/Vtop_barrier_tb | tee $(TOP_BUILD)/barrier/run.log
	grep -q '^PASS top_barrier_tb' $(TOP_BUILD)/barrier/run.log

HELP_TARGETS += test-top-csr
.PHONY: test-top-csr

test-top-csr:
	mkdir -p $(TOP_BUILD)/csr
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/csr --top-module top_csr_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_csr_tb.sv
	$(TOP_BUILD)/csr/Vtop_csr_tb | tee $(TOP_BUILD)/csr/run.log
	grep -q '^PASS top_csr_tb' $(TOP_BUILD)/csr/run.log

HELP_TARGETS += test-top-flag-wait test-top-flag-store test-top-flag-store-broken test-top-csr-cut
.PHONY: test-top-flag-wait test-top-flag-store test-top-flag-store-broken test-top-csr-cut

test-top-flag-wait:
	mkdir -p $(TOP_BUILD)/flag_wait
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/flag_wait --top-module top_flag_wait_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_flag_wait_tb.sv
	$(TOP_BUILD)/flag_wait/Vtop_flag_wait_tb | tee $(TOP_BUILD)/flag_wait/run.log
	grep -q '^PASS top_flag_wait_tb' $(TOP_BUILD)/flag_wait/run.log

# Worst cases of the flag store's match bound, and on revision B's sources of the partial store's sticky bound. The
# bench fills a slice's ingress behind a held registration and releases it at swept phases around the transfer.
HELP_TARGETS += test-top-flag-bound test-top-flag-bound-eco test-top-flag-bound-broken test-top-flag-bound-eco-broken
.PHONY: test-top-flag-bound test-top-flag-bound-eco test-top-flag-bound-broken test-top-flag-bound-eco-broken

TOP_FLAG_BOUND := $(TOP_BUILD)/flag_bound
TOP_FLAG_BOUND_ECO := $(TOP_BUILD)/flag_bound_eco

test-top-flag-bound:
	mkdir -p $(TOP_FLAG_BOUND)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_FLAG_BOUND) --top-module top_flag_bound_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_flag_bound_tb.sv
	$(TOP_FLAG_BOUND)/Vtop_flag_bound_tb | tee $(TOP_FLAG_BOUND)/run.log
	grep -q '^PASS top_flag_bound_tb' $(TOP_FLAG_BOUND)/run.log

# The same file lists taken from revision B's copy of the sources.
test-top-flag-bound-eco: eco-source
	mkdir -p $(TOP_FLAG_BOUND_ECO)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_FLAG_BOUND_ECO) --top-module top_flag_bound_tb \
	  $(addprefix $(ECO_SOURCE)/,$(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE)) tests/unit/top_flag_bound_tb.sv
	$(TOP_FLAG_BOUND_ECO)/Vtop_flag_bound_tb +part=both | tee $(TOP_FLAG_BOUND_ECO)/run.log
	grep -q '^PASS top_flag_bound_tb' $(TOP_FLAG_BOUND_ECO)/run.log

# Each bound lowered below the largest latency that the short sweep measures (28 and 33 cycles), so the bench must
# fail on it.
test-top-flag-bound-broken: test-top-flag-bound
	$(TOP_FLAG_BOUND)/Vtop_flag_bound_tb +short +bound_a=20 > $(TOP_FLAG_BOUND)/run_broken.log 2>&1 || true
	cat $(TOP_FLAG_BOUND)/run_broken.log
	grep -q '^FAIL flag store matched [0-9]* cycles after its transfer on fs_, over the bound of 20 ' $(TOP_FLAG_BOUND)/run_broken.log
	! grep -q '^PASS top_flag_bound_tb' $(TOP_FLAG_BOUND)/run_broken.log

test-top-flag-bound-eco-broken: test-top-flag-bound-eco
	$(TOP_FLAG_BOUND_ECO)/Vtop_flag_bound_tb +part=partial +short +bound_b=30 > $(TOP_FLAG_BOUND_ECO)/run_broken.log 2>&1 || true
	cat $(TOP_FLAG_BOUND_ECO)/run_broken.log
	grep -q '^FAIL SLICE_STICKY\[[0-3]\] bit 7 set [0-9]* cycles after .*, over the bound of 30 ' $(TOP_FLAG_BOUND_ECO)/run_broken.log
	! grep -q '^PASS top_flag_bound_tb' $(TOP_FLAG_BOUND_ECO)/run_broken.log

# The simulator adds its own lines, each starting with "- ", after the bench's last line.
test-top-flag-store:
	mkdir -p $(TOP_BUILD)/flag_store
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/flag_store --top-module top_flag_store_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_flag_store_tb.sv
	$(TOP_BUILD)/flag_store/Vtop_flag_store_tb +period_ns=1.176 | tee $(TOP_BUILD)/flag_store/run.log
	test "$$(grep -v '^- ' $(TOP_BUILD)/flag_store/run.log | tail -n 1)" = "BENCH PASS"

# The same bench on a flag queue whose entry 6 reads bit 0 of its older count as 1 in the test before the
# decrement, so a registration that leaves while that entry waits for none wraps the count to 3. The bench must fail.
TOP_FLAG_STORE_BROKEN := $(TOP_BUILD)/flag_store_broken

test-top-flag-store-broken:
	mkdir -p $(TOP_FLAG_STORE_BROKEN)
	sed -e "s/wr_pop && older_q\[i\] != 2'd0/wr_pop \&\& (i == 6 ? {older_q[i][1], 1'b1} : older_q[i]) != 2'd0/" \
	  rtl/top/fwe_flag_queue.sv > $(TOP_FLAG_STORE_BROKEN)/fwe_flag_queue.sv
	if cmp -s rtl/top/fwe_flag_queue.sv $(TOP_FLAG_STORE_BROKEN)/fwe_flag_queue.sv; then \
	  echo "mutation matched nothing in rtl/top/fwe_flag_queue.sv"; exit 1; fi
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_FLAG_STORE_BROKEN) --top-module top_flag_store_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(filter-out rtl/top/fwe_flag_queue.sv,$(TOP_UNITS)) \
	  $(TOP_FLAG_STORE_BROKEN)/fwe_flag_queue.sv $(TOP_SLICE) tests/unit/top_flag_store_tb.sv
	$(TOP_FLAG_STORE_BROKEN)/Vtop_flag_store_tb +period_ns=1.176 > $(TOP_FLAG_STORE_BROKEN)/run.log 2>&1 || true
	cat $(TOP_FLAG_STORE_BROKEN)/run.log
	grep -q '^BENCH FAIL' $(TOP_FLAG_STORE_BROKEN)/run.log
	test "$$(grep -v '^- ' $(TOP_FLAG_STORE_BROKEN)/run.log | tail -n 1)" != "BENCH PASS"

test-top-csr-cut:
	mkdir -p $(TOP_BUILD)/csr_cut
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(TOP_BUILD)/csr_cut --top-module top_csr_cut_tb \
	  $(TOP_MACROS) $(TOP_COMMON) $(TOP_UNITS) $(TOP_SLICE) tests/unit/top_csr_cut_tb.sv
	$(TOP_BUILD)/csr_cut/Vtop_csr_cut_tb | tee $(TOP_BUILD)/csr_cut/run.log
	grep -q '^PASS top_csr_cut_tb' $(TOP_BUILD)/csr_cut/run.log
