# MUTANT 108 UNDER EQCHECK
# The walk queue against a copy whose word valid bits lose their reset, compared at the queue's own ports in
# eqcheck's reset mode. eqcheck 0.14.0 reads neither packages nor Yosys's word-level print, so both sides are
# flattened to Yosys's gate print first. It finds run_word_valid different after a reset (exit 1, verdict
# NOT-EQUIVALENT), which is right at those ports: the difference lies in entries that are not valid, which only the
# walker could read, and eqcheck has no way to state that. The proof at the walker is make mutant-proof.
MUTANT_EQUIV_DIR = $(realpath $(BUILD))/mutant_equiv_108
MUTANT_EQUIV_RTL := rtl/common/fwe_pkg.sv rtl/slice/fwe_entry_pkg.sv rtl/common/fwe_clock_gate.sv \
	macros/ICGx1_ASAP7_75t_R.v

# mutant_print SOURCE,TOP,OUT
mutant_print = yosys -q -p "read_slang $(MUTANT_EQUIV_RTL) $(1) --top $(2); prep -flatten -top $(2); memory_map; \
	opt_clean; techmap; opt -fast; setundef -zero; opt -fast; write_verilog -noattr -noexpr $(3)"

HELP_TARGETS += mutant-equiv-108
.PHONY: mutant-equiv-108
mutant-equiv-108:
	@mkdir -p $(BUILD) && rm -rf $(MUTANT_EQUIV_DIR) && mkdir -p $(MUTANT_EQUIV_DIR)/in
	sed -e '/^      for (int q = 0; q < WALK_DEPTH; q++)$$/{N;/word_valid_q\[q\] <= 8.d0;/d}' \
		-e 's/^module fwe_walk_queue\b/module fwe_walk_queue_mutant/' rtl/slice/fwe_walk_queue.sv \
		> $(MUTANT_EQUIV_DIR)/fwe_walk_queue_mutant.sv
	! cmp -s rtl/slice/fwe_walk_queue.sv $(MUTANT_EQUIV_DIR)/fwe_walk_queue_mutant.sv
	$(call mutant_print,rtl/slice/fwe_walk_queue.sv,fwe_walk_queue,$(MUTANT_EQUIV_DIR)/in/golden.v)
	$(call mutant_print,$(MUTANT_EQUIV_DIR)/fwe_walk_queue_mutant.sv,fwe_walk_queue_mutant,$(MUTANT_EQUIV_DIR)/in/mutant.v)
	printf '%s\n' "input_paths:" "  - ['in/golden.v']" "  - ['in/mutant.v']" "verilog_design1_top: 'fwe_walk_queue'" \
		"verilog_design2_top: 'fwe_walk_queue_mutant'" "mode: reset" "clock: ['clk']" "reset: {rst_n: 0}" \
		"reset_cycles: 1" "constants: {scan_en: 0}" "fine_cells: both" "budget_wall_s: 600" "threads: 1" \
		"report_json: report.json" "log_file: eqcheck.log" > $(MUTANT_EQUIV_DIR)/job.yaml
	cd $(MUTANT_EQUIV_DIR) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict|Found difference for PO' eqcheck.out; test $$status -eq 1; }
