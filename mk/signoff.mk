# SIGN-OFF
# make signoff builds both revisions at both levels to GDS, runs the sign-off command on each level and then the
# project's own checks and the hand-off views, with one line a step. Only SIGNOFF PASS counts as a pass for a
# level's run.
CHECKS_DIR := $(BUILD)/checks
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_LEVELS := fwe_slice fwe_top
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# The top is placed against views of the final slice.
SIGNOFF_ABSTRACT_STAGE ?= 6_final
SIGNOFF_BUILD := synth-fwe_slice flow-fwe_slice-final flow-gds-fwe_slice flow-fwe_slice-views \
	synth-fwe_top flow-fwe_top-final flow-gds-fwe_top

# REVISION B
# Revision B patches revision A's final layouts, so its build follows revision A's, slice first.
# Revision B in metal alone is built and signed off after the placement-frozen revision B.
SIGNOFF_METAL := $(SIGNOFF_LEVELS)
SIGNOFF_ECO_BUILD := $(ECO_SIGNOFF_BUILD) $(if $(SIGNOFF_METAL),$(ECO_METAL_SIGNOFF_BUILD))
SIGNOFF_CONFIGS := $(addsuffix $(GRADE_SUFFIX),$(SIGNOFF_LEVELS)) $(addsuffix $(GRADE_SUFFIX)_eco,$(SIGNOFF_LEVELS)) \
	$(addsuffix $(GRADE_SUFFIX)_eco_metal,$(SIGNOFF_METAL))

# Revision B's top reads its slice's report from the ECO's sign-off folder, which its configuration names.
signoff_out = $(if $(filter %_eco_metal,$(1)),$(ECO_METAL_DIR)/signoff,$(if $(filter %_eco,$(1)),$(ECO_DIR)/signoff,$(SIGNOFF_RUNS)))/$(1)

SIGNOFF_OWN_CHECKS := check-scan-shift-fwe_slice check-scan-shift-fwe_top \
	check-reset-unknown-fwe_slice-rtl check-reset-unknown-fwe_slice-netlist \
	check-reset-unknown-fwe_top-rtl check-reset-unknown-fwe_top-netlist \
	check-flat-timing check-slice-utilization check-slvt-share-fwe_slice check-slvt-share-fwe_top \
	check-floorplan-final-fwe_slice check-floorplan-final-fwe_top check-ir-sum eco-checks check-eco-cells \
	check-flat-timing-eco check-ir-sum-eco clock-report clock-report-flat clock-report-flat-eco op-mask-channel \
	$(if $(SIGNOFF_METAL),eco-metal-checks check-eco-metal-cells check-flat-timing-eco-metal check-ir-sum-eco-metal \
	clock-report-flat-eco-metal)
SIGNOFF_STEPS := $(addprefix signoff-whole-,$(SIGNOFF_CONFIGS)) $(SIGNOFF_OWN_CHECKS) check-views check-bad

.PHONY: signoff
ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),n)
# A dry run prints the plan of the build and then of the steps, in the order that the run takes them.
signoff:
	$(MAKE) --no-print-directory FLOW_ABSTRACT_STAGE=$(SIGNOFF_ABSTRACT_STAGE) $(SIGNOFF_BUILD) $(SIGNOFF_ECO_BUILD)
	$(MAKE) --no-print-directory -k FLOW_ABSTRACT_STAGE=$(SIGNOFF_ABSTRACT_STAGE) $(SIGNOFF_STEPS)
else
# The sign-off configurations name the files under the grade's build folder, so a run from another build folder
# would judge those.
SIGNOFF_BUILD_FOLDER := build$(if $(GRADE),/$(GRADE))
signoff:
	@test "$(abspath $(BUILD))" = "$(abspath $(SIGNOFF_BUILD_FOLDER))" \
		|| { echo "make signoff judges the files under $(SIGNOFF_BUILD_FOLDER)/, which the configurations name: run it with BUILD=$(SIGNOFF_BUILD_FOLDER)"; exit 1; }
	@FLOW_ABSTRACT_STAGE=$(SIGNOFF_ABSTRACT_STAGE) bash scripts/run_steps.sh $(CHECKS_DIR)/signoff-build \
		"$(SIGNOFF_BUILD) $(SIGNOFF_ECO_BUILD)" \
		|| { for step in $(SIGNOFF_STEPS); do echo "FAIL $$step (not run: the build failed)"; done; exit 1; }
	@FLOW_ABSTRACT_STAGE=$(SIGNOFF_ABSTRACT_STAGE) bash scripts/run_steps.sh $(CHECKS_DIR)/signoff-steps \
		"independent: $(SIGNOFF_STEPS)"
endif

HELP_TARGETS += signoff

# WHOLE RUNS
# One level at a time, each into its own folder. Revision A's top finds the slice's report beside its own.
# SIGNOFF_RUN_FLAGS=--release makes each a release run, which allows no open item.
SIGNOFF_RUN_FLAGS ?=
.PHONY: $(addprefix signoff-whole-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-whole-,$(SIGNOFF_CONFIGS)): signoff-whole-%:
	@mkdir -p $(dir $(call signoff_out,$*))
	signoff run signoff/$*.toml $(SIGNOFF_RUN_FLAGS) -j $(THREADS) --out $(call signoff_out,$*) > $(call signoff_out,$*).log 2>&1; \
		grep -E '^(FAIL|ERROR) ' $(call signoff_out,$*).log; tail -n 1 $(call signoff_out,$*).log; \
		tail -n 1 $(call signoff_out,$*).log | grep -q '^SIGNOFF PASS'

HELP_TARGETS += $(addprefix signoff-whole-,$(SIGNOFF_CONFIGS))

# INPUTS OF THE OWN CHECKS
# The simulations and the cell count read each level's final netlist from the layout flow. Flat timing, the drop sum
# and utilization read what the whole runs measured.
CHECK_NETLIST_fwe_slice ?= $(FLOW_DIR)/fwe_slice/6_final.v
CHECK_NETLIST_fwe_top ?= $(FLOW_DIR)/fwe_top/6_final.v
CHECK_DEF_fwe_slice ?= $(FLOW_DIR)/fwe_slice/6_final.def
CHECK_DEF_fwe_top ?= $(FLOW_DIR)/fwe_top/6_final.def
CHECK_RUN_fwe_slice ?= $(SIGNOFF_RUNS)/fwe_slice$(GRADE_SUFFIX)
CHECK_RUN_fwe_top ?= $(SIGNOFF_RUNS)/fwe_top$(GRADE_SUFFIX)

CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_MACRO_MODELS := macros/fakeregfile_128x64.v macros/fakeram_256x128.v macros/fakeram_256x64.v
CHECK_RTL_MODELS := macros/ICGx1_ASAP7_75t_R.v $(CHECK_MACRO_MODELS)
CHECK_BLOCK_fwe_slice :=
CHECK_BLOCK_fwe_top = --block fwe_slice=$(CHECK_NETLIST_fwe_slice)
CHECK_MACROS_fwe_slice := fakeregfile_128x64 fakeram_256x128
CHECK_MACROS_fwe_top := fakeregfile_128x64 fakeram_256x64 fwe_slice

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --models $(FLOW_PLATFORM)/verilog/stdcell --out $@

# SCAN SHIFT
check_scan_shift = python3 scripts/scan_shift.py --level $(1) --netlist $(2) $(3) \
	$(addprefix --models ,$(CHECK_CELLS) $(CHECK_MACRO_MODELS)) --work $(4) --simulate "$(CHECK_SIMULATOR)"

.PHONY: $(addprefix check-scan-shift-,$(SIGNOFF_LEVELS))
$(addprefix check-scan-shift-,$(SIGNOFF_LEVELS)): check-scan-shift-%: $(CHECK_CELLS)
	$(call check_scan_shift,$*,$(CHECK_NETLIST_$*),$(CHECK_BLOCK_$*),$(CHECKS_DIR)/scan_shift/$*)

# RESET FROM UNKNOWN
check_reset = python3 scripts/reset_unknown.py --level $(1) $(2) --work $(3) --simulate "$(CHECK_SIMULATOR)"

.PHONY: $(foreach level,$(SIGNOFF_LEVELS),check-reset-unknown-$(level)-rtl check-reset-unknown-$(level)-netlist)
$(addsuffix -rtl,$(addprefix check-reset-unknown-,$(SIGNOFF_LEVELS))): check-reset-unknown-%-rtl:
	$(call check_reset,$*,--design designs/$*.json $(addprefix --models ,$(CHECK_RTL_MODELS)),$(CHECKS_DIR)/reset_unknown/$*-rtl)

$(addsuffix -netlist,$(addprefix check-reset-unknown-,$(SIGNOFF_LEVELS))): check-reset-unknown-%-netlist: $(CHECK_CELLS)
	$(call check_reset,$*,--netlist $(CHECK_NETLIST_$*) $(CHECK_BLOCK_$*) \
		$(addprefix --models ,$(CHECK_CELLS) $(CHECK_MACRO_MODELS)),$(CHECKS_DIR)/reset_unknown/$*-netlist)

# FLAT TIMING
# The top and every slice copy in one design, each with the parasitics of its own whole run, at both corners of
# both modes.
FLAT_CORNERS := slow:SS fast:FF
FLAT_MODES := func shift
flat_environment = FLAT_LEVEL=fwe_top FLAT_BLOCK=fwe_slice FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_PLATFORM=$(FLOW_PLATFORM) FLAT_REPORT=$(or $(5),$(CHECKS_DIR)/flat_timing)/$(1)_$(2) \
	FLAT_NETLIST=$(CHECK_RUN_fwe_top)/layout/final.v FLAT_SPEF=$(CHECK_RUN_fwe_top)/parasitics/$(3).spef \
	FLAT_BLOCK_NETLIST=$(CHECK_RUN_fwe_slice)/layout/final.v \
	FLAT_BLOCK_SPEF=$(CHECK_RUN_fwe_slice)/parasitics/$(3).spef FLAT_SDC=$(or $(4),constraints/fwe_top$(GRADE_SUFFIX)_$(1).sdc)

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call check_flat_timing,$(CHECKS_DIR)/flat_timing/$(mode)_$(word 1,$(subst :, ,$(corner))).log,\
		$(call flat_environment,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))) \
		|| failed=1;)) \
	exit $$failed

# PATH CLASSES AND CHANNELS
# Figures for the plan, on the flat design in func: the worst setup slack of each class of path at SS, and the channel
# paths of every slice port, from which the slice's port budgets are derived. The channels are measured at SS on the
# longest path through each pin and at FF on the shortest, and channels.txt gives each port's longest and shortest
# among all copies and bits.
.PHONY: path-classes channel-budgets
path-classes:
	@mkdir -p $(CHECKS_DIR)/$@
	( export $(call flat_environment,func,slow,SS,,$(CHECKS_DIR)/$@); \
		$(call pnr_stage,scripts/path_classes.tcl,$(CHECKS_DIR)/$@/func_slow.log) )
	@grep -h '^CLASS' $(CHECKS_DIR)/$@/func_slow.log

CHANNEL_DIR = $(abspath $(CHECKS_DIR))/channel-budgets

channel-budgets:
	@rm -rf $(CHANNEL_DIR) && mkdir -p $(CHANNEL_DIR)
	( export $(call flat_environment,func,slow,SS,,$(CHANNEL_DIR)) CHANNEL_REPORT=$(CHANNEL_DIR)/channels_slow.txt; \
		$(call pnr_stage,scripts/channel_budgets.tcl,$(CHANNEL_DIR)/func_slow.log) )
	( export $(call flat_environment,func,fast,FF,,$(CHANNEL_DIR)) CHANNEL_REPORT=$(CHANNEL_DIR)/channels_fast.txt; \
		$(call pnr_stage,scripts/channel_budgets.tcl,$(CHANNEL_DIR)/func_fast.log) )
	CHANNEL_STEP=summary CHANNEL_SLOW=$(CHANNEL_DIR)/channels_slow.txt CHANNEL_FAST=$(CHANNEL_DIR)/channels_fast.txt \
		CHANNEL_REPORT=$(CHANNEL_DIR)/channels.txt tclsh scripts/channel_budgets.tcl
	@echo "channels of $(CHECK_RUN_fwe_top) with $(CHECK_RUN_fwe_slice), in ps:"
	@cat $(CHANNEL_DIR)/channels.txt

HELP_TARGETS += path-classes channel-budgets

# OP_MASK CHANNEL
# Revision A leaves the slice's op_mask buffers with open outputs, so only revision B's flat design times the top's
# op_mask wires into the slice, and the target reads revision B's whole runs unless CHECK_RUN_* name others. Each
# op_mask pin of each copy: channel, input budget of the slice's functional SDC, room and the worst flat path's slack
# at SS. It fails where a channel leaves less than the 30 ps clock offset inside the budget.
OP_MASK_SDC ?= constraints/fwe_slice$(GRADE_SUFFIX)_func.sdc
op_mask_environment = $(call flat_environment,func,slow,SS,,$(1)) OP_MASK_DIR=$(abspath $(1)) \
	OP_MASK_TOP_RUN=$(CHECK_RUN_fwe_top) OP_MASK_SLICE_RUN=$(CHECK_RUN_fwe_slice) OP_MASK_SDC=$(OP_MASK_SDC)

# op_mask_step LOG,ENVIRONMENT,STEP
define op_mask_step
( export $(2) OP_MASK_STEP=$(3); $(call pnr_stage,scripts/op_mask_channel.tcl,$(1)) ); status=$$?; \
	grep '^OPMASK' $(1) || { echo "OPMASK no result, see $(1)"; status=1; }; test $$status -eq 0
endef

.PHONY: op-mask-channel op-mask-channel-bad
op-mask-channel: CHECK_RUN_fwe_slice = $(call signoff_out,fwe_slice$(GRADE_SUFFIX)_eco)
op-mask-channel: CHECK_RUN_fwe_top = $(call signoff_out,fwe_top$(GRADE_SUFFIX)_eco)
op-mask-channel: CHECKS_DIR = $(ECO_DIR)/checks
op-mask-channel:
	@rm -rf $(CHECKS_DIR)/$@ && mkdir -p $(CHECKS_DIR)/$@
	@$(call op_mask_step,$(CHECKS_DIR)/$@/channel.log,$(call op_mask_environment,$(CHECKS_DIR)/$@),channel)
	@$(call op_mask_step,$(CHECKS_DIR)/$@/report.log,$(call op_mask_environment,$(CHECKS_DIR)/$@),report)
	@cat $(CHECKS_DIR)/$@/report.txt

# Three bad inputs. Revision A's runs time no path through the op_mask pins, in the flat design or in the slice
# alone, so each step must stop on them. The grade top's path delay to the pins ends at no path in the flat design
# (the pins are hierarchical there), so this holds in both grades. Revision B's runs (OP_MASK_BAD_RUN_*) with the
# op_mask budget cut to 100 ps in a copy of the slice's SDC must fail for the room that they leave.
OP_MASK_BAD = $(BAD_DIR)/op_mask_channel
OP_MASK_BAD_RUN_fwe_top ?= $(call signoff_out,fwe_top$(GRADE_SUFFIX)_eco)
OP_MASK_BAD_RUN_fwe_slice ?= $(call signoff_out,fwe_slice$(GRADE_SUFFIX)_eco)

op-mask-channel-bad:
	rm -rf $(OP_MASK_BAD) $(OP_MASK_BAD).out && mkdir -p $(OP_MASK_BAD)/cut
	! { $(call op_mask_step,$(OP_MASK_BAD)/channel.log,\
		$(call op_mask_environment,$(OP_MASK_BAD)),channel); } >> $(OP_MASK_BAD).out
	! { $(call op_mask_step,$(OP_MASK_BAD)/report.log,\
		$(call op_mask_environment,$(OP_MASK_BAD)),report); } >> $(OP_MASK_BAD).out
	perl -pe 's/^(\s*set_port_budget \$$core \{op_mask\[\*\]\} )\d+/$${1}100/' $(OP_MASK_SDC) > $(OP_MASK_BAD)/budget.sdc
	! cmp -s $(OP_MASK_SDC) $(OP_MASK_BAD)/budget.sdc
	! $(MAKE) --no-print-directory op-mask-channel CHECKS_DIR=$(OP_MASK_BAD)/cut OP_MASK_SDC=$(OP_MASK_BAD)/budget.sdc \
		CHECK_RUN_fwe_top=$(OP_MASK_BAD_RUN_fwe_top) CHECK_RUN_fwe_slice=$(OP_MASK_BAD_RUN_fwe_slice) \
		>> $(OP_MASK_BAD).out 2>&1
	cat $(OP_MASK_BAD).out
	grep -q '^OPMASK FAIL: no timed path through u_slice0/op_mask' $(OP_MASK_BAD).out
	grep -q '^OPMASK FAIL: no timed path from the slice.s port op_mask' $(OP_MASK_BAD).out
	grep -q '^OPMASK FAIL: 32 of 32 bits leave less than 30 ps' $(OP_MASK_BAD).out

HELP_TARGETS += op-mask-channel op-mask-channel-bad

# UTILIZATION, CELL FLAVOURS, FLOORPLAN, DROP
.PHONY: check-slice-utilization $(addprefix check-slvt-share-,$(SIGNOFF_LEVELS)) \
	$(addprefix check-floorplan-final-,$(SIGNOFF_LEVELS)) check-ir-sum
check-slice-utilization:
	python3 scripts/slice_utilization.py --report $(CHECK_RUN_fwe_slice)/report.json

$(addprefix check-slvt-share-,$(SIGNOFF_LEVELS)): check-slvt-share-%:
	python3 scripts/slvt_share.py --level $* --netlist $(CHECK_NETLIST_$*) --macros $(CHECK_MACROS_$*)

# The layout's own floorplan check, on the final DEF: channels, pin sides and the north edge's order among others.
$(addprefix check-floorplan-final-,$(SIGNOFF_LEVELS)): check-floorplan-final-%:
	@test -f $(CHECK_DEF_$*) || { echo "FAIL no final DEF $(CHECK_DEF_$*)"; exit 1; }
	$(call flow_check,$*,$(CHECK_DEF_$*),routed)

# The ir check runs at the typical corner, whose library gives the supply.
CHECK_IR_LIBERTY ?= $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

check-ir-sum:
	python3 scripts/ir_sum.py --top $(CHECK_RUN_fwe_top) --block $(CHECK_RUN_fwe_slice) --instances $(SLICE_INSTANCES) \
		--liberty $(CHECK_IR_LIBERTY)

# REVISION B
# Flat timing and the drop sum on revision B's whole runs, in the ECO's own checks folder.
ECO_CHECK_RUNS = CHECKS_DIR=$(ECO_DIR)/checks CHECK_RUN_fwe_slice=$(call signoff_out,fwe_slice$(GRADE_SUFFIX)_eco) \
	CHECK_RUN_fwe_top=$(call signoff_out,fwe_top$(GRADE_SUFFIX)_eco)

.PHONY: check-flat-timing-eco check-ir-sum-eco clock-report-flat-eco
check-flat-timing-eco check-ir-sum-eco: check-%-eco:
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_RUNS)

clock-report-flat-eco:
	$(MAKE) --no-print-directory clock-report-flat $(ECO_CHECK_RUNS) CLOCK_DIR=$(ECO_DIR)/checks/clock

HELP_TARGETS += $(SIGNOFF_OWN_CHECKS)

# BAD INPUTS
# Each own check must fail on its bad input. A target passes only when the check fails for the planted reason.
BAD_DIR := $(CHECKS_DIR)/bad

.PHONY: check-bad check-scan-shift-bad check-reset-unknown-bad check-flat-timing-bad check-slvt-share-bad \
	check-slice-utilization-bad check-ir-sum-bad
check-bad: check-scan-shift-bad check-reset-unknown-bad check-flat-timing-bad check-slvt-share-bad \
	check-slice-utilization-bad check-ir-sum-bad check-eco-cells-bad check-views-bad clock-report-bad op-mask-channel-bad

# One scan flop of the slice takes a constant in place of its chain input.
check-scan-shift-bad: $(CHECK_CELLS)
	mkdir -p $(BAD_DIR)
	perl -0pe "s/\.SI\([^)]*\)/.SI(1'b0)/" $(CHECK_NETLIST_fwe_slice) > $(BAD_DIR)/scan_cut.v
	! cmp -s $(CHECK_NETLIST_fwe_slice) $(BAD_DIR)/scan_cut.v
	! $(call check_scan_shift,fwe_slice,$(BAD_DIR)/scan_cut.v,,$(BAD_DIR)/scan_shift) > $(BAD_DIR)/scan_shift.out
	cat $(BAD_DIR)/scan_shift.out
	grep -q '^FAIL chain' $(BAD_DIR)/scan_shift.out

# The wake lane's valid register loses its reset, in a patched copy of the RTL.
check-reset-unknown-bad:
	rm -rf $(BAD_DIR)/reset_rtl && mkdir -p $(BAD_DIR)/reset_rtl
	cp -r rtl $(BAD_DIR)/reset_rtl/
	patch -s -p1 -d $(BAD_DIR)/reset_rtl < tests/cases/reset_unknown_lost_reset.patch
	! $(call check_reset,fwe_top,--design designs/fwe_top.json --root $(BAD_DIR)/reset_rtl \
		$(addprefix --models ,$(CHECK_RTL_MODELS)),$(BAD_DIR)/reset_unknown) > $(BAD_DIR)/reset_unknown.out
	cat $(BAD_DIR)/reset_unknown.out
	grep -q '^FAIL wk0_valid is unknown' $(BAD_DIR)/reset_unknown.out

# The core clock at half its period, at the slow corner in func.
check-flat-timing-bad:
	mkdir -p $(BAD_DIR)/flat_timing
	perl -pe 's/(create_clock -name clk -period )(\d+)/$$1 . $$2 \/ 2/e' constraints/fwe_top$(GRADE_SUFFIX)_func.sdc \
		> $(BAD_DIR)/flat_timing/fast_clock.sdc
	! cmp -s constraints/fwe_top$(GRADE_SUFFIX)_func.sdc $(BAD_DIR)/flat_timing/fast_clock.sdc
	! $(call check_flat_timing,$(BAD_DIR)/flat_timing/func_slow.log,\
		$(call flat_environment,func,slow,SS,$(BAD_DIR)/flat_timing/fast_clock.sdc,$(BAD_DIR)/flat_timing)) > $(BAD_DIR)/flat_timing.out
	cat $(BAD_DIR)/flat_timing.out
	grep -q '^FLAT func slow FAIL.*(setup' $(BAD_DIR)/flat_timing.out

# Every RVT cell of the slice turned SLVT.
check-slvt-share-bad:
	mkdir -p $(BAD_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST_fwe_slice) > $(BAD_DIR)/slvt.v
	! python3 scripts/slvt_share.py --level fwe_slice --netlist $(BAD_DIR)/slvt.v --macros $(CHECK_MACROS_fwe_slice) \
		> $(BAD_DIR)/slvt_share.out
	cat $(BAD_DIR)/slvt_share.out
	grep -q '^FAIL fwe_slice: SLVT is' $(BAD_DIR)/slvt_share.out

check-slice-utilization-bad:
	mkdir -p $(BAD_DIR)
	! python3 scripts/slice_utilization.py --report tests/cases/slice_utilization_low.json > $(BAD_DIR)/utilization.out
	cat $(BAD_DIR)/utilization.out
	grep -q '^FAIL the routed slice is at' $(BAD_DIR)/utilization.out

check-ir-sum-bad:
	mkdir -p $(BAD_DIR)
	! python3 scripts/ir_sum.py --top tests/cases/ir_sum_over/fwe_top --block tests/cases/ir_sum_over/fwe_slice \
		--instances $(SLICE_INSTANCES) --liberty $(CHECK_IR_LIBERTY) > $(BAD_DIR)/ir_sum.out
	cat $(BAD_DIR)/ir_sum.out
	grep -q '^FAIL VDD at u_slice2' $(BAD_DIR)/ir_sum.out

HELP_TARGETS += check-bad check-scan-shift-bad check-reset-unknown-bad check-flat-timing-bad check-slvt-share-bad \
	check-slice-utilization-bad check-ir-sum-bad
