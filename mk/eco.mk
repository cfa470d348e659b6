# REVISION B
# Revision B is built in a copy of the checkout with the patches of eco/ applied, so that revision A's files stay as
# they are. The copy runs the project's own targets with a build folder of its own.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/build
ECO_COPIED := Makefile mk tools rtl tb tests macros designs constraints scripts signoff
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_MAKE = cd $(ECO_SOURCE) && BUILD=$(ECO_BUILD) THREADS=$(THREADS)

# The copy is made anew each time in a staging folder, so a patch that no longer applies stops the build at once.
# Only files whose content changed are then replaced in the copy, which runs may be reading.
ECO_STAGING := $(ECO_DIR)/staging

.PHONY: eco-source
eco-source:
	@mkdir -p $(ECO_SOURCE) $(ECO_STAGING)
	rsync -a --delete $(ECO_COPIED) $(ECO_STAGING)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_STAGING) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	rsync -a --checksum --delete $(ECO_STAGING)/ $(ECO_SOURCE)/
	@echo "revision B source in $(ECO_SOURCE) ($(words $(ECO_PATCHES)) patches)"

# TESTS
# Both simulators of the bench, the lint, the unit tests and the loop proofs, each on its own.
ECO_TESTS := lint test loop-proof loop-proof-broken loop-trace loop-trace-broken test-slice-smoke test-slice-self-link \
	test-slice-rate test-top-smoke test-top-order test-top-order-unwatched test-top-order-self-link test-top-wake \
	test-top-barrier test-top-csr test-top-csr-reset test-top-macros test-mixed

.PHONY: eco-test
eco-test: eco-source
	$(ECO_MAKE) bash scripts/run_steps.sh $(ECO_BUILD)/test "independent: $(ECO_TESTS)"

# Both loop proofs and the wake trace of both loop forms on revision B, on their own.
.PHONY: eco-loop-proof eco-loop-trace
eco-loop-proof: eco-source
	$(ECO_MAKE) $(MAKE) --no-print-directory loop-proof loop-proof-broken

eco-loop-trace: eco-source
	$(ECO_MAKE) $(MAKE) --no-print-directory loop-trace loop-trace-broken

HELP_TARGETS += eco-source eco-test eco-loop-proof eco-loop-trace

# LOOP TRACE
# The slice with the placed loop against a copy of it that instantiates the reference loop, one op stream into
# both, in both simulators. A run passes only when no cycle differs in its wakes, credits or flags and the two
# trace files are equal line for line. It runs on the RTL of the tree it is started in, so the copy's run is
# revision B's.
LOOP_TRACE_DIR := $(BUILD)/loop_trace
LOOP_TRACE_BENCH := tests/cases/eco_loop_trace_tb.sv
LOOP_TRACE_SEED ?= 1

# loop_trace FOLDER,PLACED_LOOP: each simulator's verdict on one line, "equal", "differ" or "no result".
define loop_trace
	rm -rf $(1) && mkdir -p $(1)
	sed -e 's/^module fwe_slice$$/module fwe_slice_reference/' -e 's/^  fwe_match u_match ($$/  fwe_match_ref u_match (/' \
		rtl/slice/fwe_slice.sv > $(1)/fwe_slice_reference.sv
	@test "$$(grep -c -E '^module fwe_slice_reference$$|^  fwe_match_ref u_match \($$' $(1)/fwe_slice_reference.sv)" = 2 \
		|| { echo "the reference copy of the slice was not made"; exit 1; }
	printf '%s\n' $(RTL_MACROS) $(RTL_COMMON) $(patsubst rtl/slice/fwe_match.sv,$(2),$(RTL_SLICE)) \
		$(1)/fwe_slice_reference.sv $(LOOP_TRACE_BENCH) > $(1)/files.f
	$(SIM_TWO_STATE_BUILD) $(SIM_TWO_STATE_TOP) eco_loop_trace_tb $(SIM_TWO_STATE_FILES) $(1)/files.f \
		$(SIM_TWO_STATE_OUT) $(1)/two_state_build -o bench > $(1)/two_state_build.log 2>&1 \
		|| { tail -n 20 $(1)/two_state_build.log; exit 1; }
	-$(1)/two_state_build/bench $(SIM_TWO_STATE_SEED)$(LOOP_TRACE_SEED) +seed=$(LOOP_TRACE_SEED) \
		+trace=$(1)/two_state > $(1)/two_state.log 2>&1; echo $$? > $(1)/two_state.status
	-$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_FILES) $(1)/files.f $(SIM_FOUR_STATE_TOP) eco_loop_trace_tb \
		$(SIM_FOUR_STATE_SEED) $(LOOP_TRACE_SEED) +seed=$(LOOP_TRACE_SEED) +trace=$(1)/four_state \
		> $(1)/four_state.log 2>&1; echo $$? > $(1)/four_state.status
	@for kind in two_state four_state; do \
		status=$$(cat $(1)/$$kind.status); grep '^TRACE' $(1)/$$kind.log | sed "s/^/$$kind: /"; \
		if [ "$$status" = 0 ] && grep -q '^PASS eco_loop_trace_tb' $(1)/$$kind.log \
			&& cmp -s $(1)/$${kind}_placed.txt $(1)/$${kind}_reference.txt; then verdict=equal; \
		elif [ "$$status" != 0 ] && grep -q 'FAIL eco_loop_trace_tb: [0-9]* cycles differ' $(1)/$$kind.log \
			&& test -s $(1)/$${kind}_placed.txt && ! cmp -s $(1)/$${kind}_placed.txt $(1)/$${kind}_reference.txt; \
			then verdict=differ; \
		else verdict="no result"; grep -m 5 -E 'ERROR|FAIL|%Error' $(1)/$$kind.log; fi; \
		echo "$$kind: $$verdict"; \
	done | tee $(1)/verdict.txt
endef

.PHONY: loop-trace loop-trace-broken
loop-trace:
	$(call loop_trace,$(LOOP_TRACE_DIR)/loop,rtl/slice/fwe_match.sv)
	@test "$$(grep -c ': equal$$' $(LOOP_TRACE_DIR)/loop/verdict.txt)" = 2

# The same run must tell a copy of the placed loop that takes the loop register's forward for every set.
loop-trace-broken:
	rm -rf $(LOOP_TRACE_DIR)/broken_source && mkdir -p $(LOOP_TRACE_DIR)/broken_source
	cp --parents rtl/slice/fwe_match.sv $(LOOP_TRACE_DIR)/broken_source
	patch -s -p1 -d $(LOOP_TRACE_DIR)/broken_source < tests/cases/loop_proof_broken.patch
	$(call loop_trace,$(LOOP_TRACE_DIR)/broken,$(LOOP_TRACE_DIR)/broken_source/rtl/slice/fwe_match.sv)
	@test "$$(grep -c ': differ$$' $(LOOP_TRACE_DIR)/broken/verdict.txt)" = 2

HELP_TARGETS += loop-trace loop-trace-broken

# SYNTHESIS
# Revision B is synthesized by revision A's script, with its operators built as a run of revision A's RTL built them
# (the choices file), so that the patch finds most of revision A's nets in revision B. The run of revision A gives
# the netlist that make gives for revision A.
ECO_LEVELS := fwe_slice fwe_top
ECO_SYNTH := $(abspath $(ECO_DIR))/synth
ECO_NETLIST = $(ECO_SYNTH)/$(1)/revision_b/synth.v

.PRECIOUS: $(ECO_SYNTH)/%/inputs.sha256
$(ECO_SYNTH)/%/inputs.sha256: eco-source
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_inputs,$*) tools/eco_synth.tcl tools/eco.mk; \
		cd $(ECO_SOURCE) && sha256sum $(call synth_inputs,$*); echo "$(SYNTH_VERSION)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SYNTH)/%/revision_b/synth.v: $(ECO_SYNTH)/%/inputs.sha256
	$(call eco_synth_netlist,revision_a,$*,$(ECO_SYNTH)/$*/revision_a,$(call synth_sdc,$*),$(synth_sources_$*),$(ECO_SYNTH)/$*/choices.txt,.)
	$(call eco_synth_netlist,revision_b,$*,$(ECO_SYNTH)/$*/revision_b,$(call synth_sdc,$*),$(synth_sources_$*),$(ECO_SYNTH)/$*/choices.txt,$(ECO_SOURCE))

.PHONY: eco-synth $(addprefix eco-synth-,$(ECO_LEVELS)) eco-cells
eco-synth: $(addprefix eco-synth-,$(ECO_LEVELS))

$(addprefix eco-synth-,$(ECO_LEVELS)): eco-synth-%: eco-source
	@$(MAKE) --no-print-directory $(call ECO_NETLIST,$*)

# Cells and registers of each level's netlist in both revisions, as synthesis counts them.
eco-cells:
	@for level in $(ECO_LEVELS); do \
		for revision in a b; do \
			printf '%-10s %s: %s\n' $$level $$revision \
				"$$(grep -o '[0-9]* cells, [0-9]* of them registers' $(ECO_SYNTH)/$$level/revision_$$revision/synth.log)"; \
		done; \
	done

# PATCH
# The patch takes revision B's functions into revision A's final netlist: new registers, cones copied where A has no
# net of B's function, and loads moved onto them. It fails while the solver finds any endpoint that differs.
ECO_FLOW := $(ECO_DIR)/flow
ECO_FROZEN := $(BUILD)/flow
eco_liberty = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
	$(foreach macro,$(equiv_macro_libs_$(1)),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib) $(ECO_BLOCK_LIBERTY_$(1))
ECO_BLOCK_LIBERTY_fwe_top = $(ECO_FROZEN)/fwe_slice/fwe_slice_slow.lib

# Revision A's files are read by content only, so that nothing here asks make to rebuild revision A's layout.
.PHONY: eco-content-check
eco-content-check:

.PRECIOUS: $(ECO_FLOW)/%/patch.inputs $(ECO_FLOW)/%/7_eco.inputs
$(ECO_FLOW)/%/patch.inputs: eco-content-check
	@mkdir -p $(@D)
	@test -f $(ECO_FROZEN)/$*/6_final.v || { echo "no final netlist of revision A in $(ECO_FROZEN)/$*"; exit 1; }
	@sha256sum eco/eco_patch.py $(ECO_FROZEN)/$*/6_final.v $(call ECO_NETLIST,$*) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_FLOW)/%/patch.tcl: $(ECO_FLOW)/%/patch.inputs
	@mkdir -p $(@D)
	python3 eco/eco_patch.py --module $* --old $(ECO_FROZEN)/$*/6_final.v --new $(call ECO_NETLIST,$*) \
		--liberty $(call eco_liberty,$*) --hold scan_en=0 --ignore scan_out --skip 'spare_*' --examples $(@D)/examples.json \
		--frozen $(@D)/frozen.toml --patch $@.next --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 \
		|| { tail -n 20 $(@D)/patch.log; exit 1; }
	mv $@.next $@
	@head -n 3 $(@D)/patch.rpt; tail -n 1 $(@D)/patch.rpt

.PHONY: $(addprefix eco-patch-,$(ECO_LEVELS))
$(addprefix eco-patch-,$(ECO_LEVELS)): eco-patch-%: eco-synth-%
	@$(MAKE) --no-print-directory $(ECO_FLOW)/$*/patch.tcl

# The patch must fail when revision B has lost a register of revision A, here one renamed in a copy of the top.
.PHONY: eco-patch-bad
eco-patch-bad: eco-synth-fwe_top
	@mkdir -p $(ECO_FLOW)/bad
	sed 's/u_csr\.accept\$$_SDFFE_PP1P_ /u_csr.accept_renamed /' $(call ECO_NETLIST,fwe_top) > $(ECO_FLOW)/bad/synth.v
	! cmp -s $(call ECO_NETLIST,fwe_top) $(ECO_FLOW)/bad/synth.v
	! python3 eco/eco_patch.py --module fwe_top --old $(ECO_FROZEN)/fwe_top/6_final.v --new $(ECO_FLOW)/bad/synth.v \
		--liberty $(call eco_liberty,fwe_top) --hold scan_en=0 --ignore scan_out --skip 'spare_*' --rounds 1 \
		--patch $(ECO_FLOW)/bad/patch.tcl --report $(ECO_FLOW)/bad/patch.rpt > $(ECO_FLOW)/bad/patch.log 2>&1
	grep '^gone: data u_csr.accept' $(ECO_FLOW)/bad/patch.rpt

HELP_TARGETS += eco-patch-bad

# LAYOUT
# The ECO stage runs on revision A's final database in a folder of its own, which links that database.
$(ECO_FLOW)/%/7_eco.inputs: eco-content-check $(ECO_FLOW)/%/patch.tcl
	@sha256sum $(ECO_FLOW)/$*/patch.tcl $(ECO_FROZEN)/$*/6_final.odb flow/lib/eco.tcl flow/lib/eco_edits.tcl flow/$*/eco.tcl \
		flow/lib/setup.tcl flow/lib/objects.tcl flow/$*/setup.tcl $(if $(GRADE),flow/$*/$(GRADE).tcl) $(PNR_HOOKS) \
		$(FLOW_SDC_$*) $(ECO_VIEWS_$*) \
		> $@.next
	@echo "$(PNR_VERSION) checks $(FLOW_CHECKS_$*)" >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_FLOW)/%/7_eco.odb: $(ECO_FLOW)/%/7_eco.inputs
	ln -sf $(abspath $(ECO_FROZEN)/$*/6_final.odb) $(ECO_FLOW)/$*/6_final.odb
	$(call flow_env,$*) FLOW_DIR=$(ECO_FLOW)/$* FLOW_ECO_PATCH=$(ECO_FLOW)/$*/patch.tcl \
		FLOW_BLOCK_VIEWS="$(ECO_VIEWS_$*)" $(call pnr_stage,flow/lib/eco.tcl,$(ECO_FLOW)/$*/7_eco.log)
	@grep -h '^eco:\|^FIGURES' $(ECO_FLOW)/$*/7_eco.log

.PHONY: $(addprefix eco-layout-,$(ECO_LEVELS))
$(addprefix eco-layout-,$(ECO_LEVELS)): eco-layout-%: eco-patch-%
	@$(MAKE) --no-print-directory $(ECO_FLOW)/$*/7_eco.odb

# The top's ECO times its slices by views of revision B's slice, one corner a session as for revision A.
ECO_VIEWS_fwe_top = $(ECO_FLOW)/fwe_slice/fwe_slice.lef $(ECO_FLOW)/fwe_slice/fwe_slice_slow.lib \
	$(ECO_FLOW)/fwe_slice/fwe_slice_fast.lib
$(ECO_FLOW)/fwe_top/7_eco.inputs: $(ECO_FLOW)/fwe_slice/fwe_slice.lef

$(ECO_FLOW)/fwe_slice/fwe_slice.lef: $(ECO_FLOW)/fwe_slice/7_eco.odb flow/lib/views.tcl
	for corner in slow typical fast; do \
		$(call flow_env,fwe_slice) FLOW_DIR=$(ECO_FLOW)/fwe_slice FLOW_STAGE=7_eco FLOW_CORNERS=$$corner \
		SDC_NO_PORT_DRIVERS=1 $(call pnr_stage,flow/lib/views.tcl,$(ECO_FLOW)/fwe_slice/views_$$corner.log) || exit 1; \
	done

.PHONY: eco-views
eco-views: eco-layout-fwe_slice
	@$(MAKE) --no-print-directory $(ECO_FLOW)/fwe_slice/fwe_slice.lef

HELP_TARGETS += eco-synth eco-cells $(addprefix eco-patch-,$(ECO_LEVELS)) $(addprefix eco-layout-,$(ECO_LEVELS)) \
	eco-views

# GDS
# As for revision A: the top takes revision B's slice GDS for its four copies.
$(ECO_FLOW)/fwe_slice/7_eco.gds: $(ECO_FLOW)/fwe_slice/7_eco.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_FLOW)/fwe_slice/7_eco.def $@ --platform $(FLOW_PLATFORM)

$(ECO_FLOW)/fwe_top/7_eco.gds: $(ECO_FLOW)/fwe_top/7_eco.odb $(ECO_FLOW)/fwe_slice/7_eco.gds scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_FLOW)/fwe_top/7_eco.def $@ --platform $(FLOW_PLATFORM) \
		--lef $(ECO_FLOW)/fwe_slice/fwe_slice.lef --cells $(ECO_FLOW)/fwe_slice/7_eco.gds

.PHONY: $(addprefix eco-gds-,$(ECO_LEVELS))
$(addprefix eco-gds-,$(ECO_LEVELS)): eco-gds-%: eco-layout-%
	@$(MAKE) --no-print-directory $(ECO_FLOW)/$*/7_eco.gds

# Everything that the sign-off configurations of revision B read, slice first.
ECO_SIGNOFF_BUILD := eco-gds-fwe_slice eco-views eco-gds-fwe_top

HELP_TARGETS += $(addprefix eco-gds-,$(ECO_LEVELS))

# SIGN-OFF
# The logic group on its own, and whole runs one level at a time, slice first.
.PHONY: $(addprefix eco-signoff-logic-,$(ECO_LEVELS)) $(addprefix eco-signoff-,$(ECO_LEVELS))
$(addprefix eco-signoff-logic-,$(ECO_LEVELS)): eco-signoff-logic-%:
	signoff run signoff/$*$(GRADE_SUFFIX)_eco.toml --only logic -j $(THREADS) --out $(ECO_DIR)/signoff-logic/$*

# A run passes on SIGNOFF PASS alone. The top's configuration reads the slice's run from this folder, so the slice
# runs first. A run of record takes ECO_SIGNOFF_RECORD=--record, which writes its figures to runs/signoff.csv.
ECO_SIGNOFF_RECORD ?=
$(addprefix eco-signoff-,$(ECO_LEVELS)): eco-signoff-%:
	@mkdir -p $(ECO_DIR)/signoff
	signoff run signoff/$*$(GRADE_SUFFIX)_eco.toml $(ECO_SIGNOFF_RECORD) -j $(THREADS) \
		--out $(ECO_DIR)/signoff/$*$(GRADE_SUFFIX)_eco > $(ECO_DIR)/signoff/$*$(GRADE_SUFFIX)_eco.log 2>&1; \
		grep -E '^(FAIL|ERROR) ' $(ECO_DIR)/signoff/$*$(GRADE_SUFFIX)_eco.log; tail -n 1 $(ECO_DIR)/signoff/$*$(GRADE_SUFFIX)_eco.log; \
		tail -n 1 $(ECO_DIR)/signoff/$*$(GRADE_SUFFIX)_eco.log | grep -q '^SIGNOFF PASS'

HELP_TARGETS += $(addprefix eco-signoff-logic-,$(ECO_LEVELS)) $(addprefix eco-signoff-,$(ECO_LEVELS))

# EQUIVALENCE
# The final netlist of the ECO stage against revision B's RTL, with revision B's synthesis stages as hints. Fillers
# and taps, which have no pins, are left out of the copy that is proved.
.PHONY: $(addprefix eco-equiv-,$(ECO_LEVELS))
$(addprefix eco-equiv-,$(ECO_LEVELS)): eco-equiv-%: eco-synth-%
	@mkdir -p $(ECO_DIR)/equiv
	grep -v -E '^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(ECO_FLOW)/$*/7_eco.v > $(ECO_DIR)/equiv/$*.v
	$(call netlist_equiv,$*,$(ECO_DIR)/equiv/$*.v,$(ECO_DIR)/equiv/$*,$(addprefix $(ECO_SOURCE)/,$(synth_sources_$*)),$(ECO_SYNTH)/$*/revision_b/stages)

HELP_TARGETS += $(addprefix eco-equiv-,$(ECO_LEVELS))

# OWN CHECKS
# The project's scan shift and reset checks on revision B's final netlists.
ECO_CHECKS := check-scan-shift-fwe_slice check-scan-shift-fwe_top check-reset-unknown-fwe_slice-netlist \
	check-reset-unknown-fwe_top-netlist

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory $(ECO_CHECKS) CHECKS_DIR=$(ECO_DIR)/checks \
		CHECK_NETLIST_fwe_slice=$(ECO_FLOW)/fwe_slice/7_eco.v CHECK_NETLIST_fwe_top=$(ECO_FLOW)/fwe_top/7_eco.v

HELP_TARGETS += eco-checks

# CELLS ADDED AND MOVED
# Revision A's final DEF against revision B's, at both levels. A spare that keeps its place is counted as rewired
# and not as added or moved, as the sign-off command's frozen placement counts it.
ECO_CELLS_DIR := $(ECO_DIR)/checks/eco_cells
eco_cells = python3 scripts/eco_cells.py --level $(1) --start $(ECO_FROZEN)/$(1)/6_final.def \
	--final $(ECO_FLOW)/$(1)/7_eco.def

.PHONY: check-eco-cells check-eco-cells-bad
check-eco-cells:
	@mkdir -p $(ECO_CELLS_DIR); failed=0; \
	for level in $(ECO_LEVELS); do \
		$(call eco_cells,$$level) --list > $(ECO_CELLS_DIR)/$$level.txt; status=$$?; \
		grep '^ECO CELLS' $(ECO_CELLS_DIR)/$$level.txt; [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

# The count must pass a case with a rewired spare, an added and a resized cell, and fail a case over its limit,
# a component that it cannot read, a cut-off nets section and a missing file.
ECO_CELLS_CASES := tests/cases/eco_cells
eco_cells_case = python3 scripts/eco_cells.py --level fwe_slice --limit 2 --start $(ECO_CELLS_CASES)/start.def \
	--final $(ECO_CELLS_CASES)/$(1).def > $(ECO_CELLS_DIR)/bad_$(1).out

check-eco-cells-bad:
	@mkdir -p $(ECO_CELLS_DIR)
	$(call eco_cells_case,rewired)
	grep -q '^ECO CELLS fwe_slice: 1 added, 0 moved, 1 resized, 0 removed, 1 of 2 spares rewired in place' \
		$(ECO_CELLS_DIR)/bad_rewired.out
	! $(call eco_cells_case,moved)
	grep -q '^ECO CELLS fwe_slice FAIL: 3 cells added or moved, above the limit of 2' $(ECO_CELLS_DIR)/bad_moved.out
	! $(call eco_cells_case,unreadable)
	grep -q '^ECO CELLS fwe_slice no result: .*component not understood' $(ECO_CELLS_DIR)/bad_unreadable.out
	! $(call eco_cells_case,truncated)
	grep -q '^ECO CELLS fwe_slice no result: .*NETS section not ended' $(ECO_CELLS_DIR)/bad_truncated.out
	! $(call eco_cells_case,missing)
	grep -q '^ECO CELLS fwe_slice no result: .*missing.def: No such file' $(ECO_CELLS_DIR)/bad_missing.out
	@cat $(ECO_CELLS_DIR)/bad_*.out

HELP_TARGETS += check-eco-cells check-eco-cells-bad
