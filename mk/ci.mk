# CONTINUOUS INTEGRATION
# Four lanes side by side: the function checks (each on its own), the slice through placement, its mutants and
# revision B's function checks, the top's synthesis and its mutants, and the 1 GHz grade's early sign-off.
# Revision B's checks share one copy of its sources, so they run in one lane.
# The two layout lanes stop at their first failure, and run_steps.sh counts what followed it as failed.
CI_LANE_FUNCTION := independent: signoff-entry-fwe_slice signoff-entry-fwe_top test loop-proof loop-trace \
	loop-trace-broken test-slice-smoke test-slice-self-link test-slice-rate test-top-smoke test-top-order \
	test-top-order-unwatched test-top-order-self-link test-top-wake test-top-barrier test-top-csr test-top-csr-reset \
	test-top-macros test-top-flag-wait test-top-flag-store test-top-flag-store-broken test-top-flag-bound-broken \
	test-top-csr-cut test-mixed test-eco-metal-forms test-eco-metal-forms-broken
CI_LANE_SLICE := flow-fwe_slice-place equiv-placed-fwe_slice signoff-early-fwe_slice flow-check-fwe_slice \
	signoff-mutants-fwe_slice eco-test test-top-flag-bound-eco-broken
CI_LANE_TOP := synth-fwe_top signoff-early-fwe_top signoff-mutants-fwe_top
CI_LANE_GRADE := ci-grade-early-fwe_slice ci-grade-early-fwe_top

.PHONY: ci
ci:
	bash scripts/run_steps.sh $(BUILD)/ci "$(CI_LANE_FUNCTION)" "$(CI_LANE_SLICE)" "$(CI_LANE_TOP)" "$(CI_LANE_GRADE)"

# 1 GHZ GRADE
# The grade's synthesis and early sign-off of each level, in the grade's own build folder.
.PHONY: ci-grade-early-fwe_slice ci-grade-early-fwe_top
ci-grade-early-fwe_slice ci-grade-early-fwe_top: ci-grade-early-%:
	$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(BUILD)/1ghz signoff-early-$*

HELP_TARGETS += ci

# MUTANTS
# Every bench run passes, so the mutant check runs at both levels on every landing.
.PHONY: signoff-mutants-fwe_slice signoff-mutants-fwe_top
signoff-mutants-fwe_slice signoff-mutants-fwe_top: signoff-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff-mutants/$*
HELP_TARGETS += signoff-mutants-fwe_slice signoff-mutants-fwe_top
