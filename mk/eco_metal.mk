# REVISION B IN METAL ALONE
# The same patch as revision B, built on revision A's final layouts from spares, the cells that the patch leaves
# without loads and wiring on M1 to M4. No cell is added, moved, resized or swapped.
ECO_METAL_DIR := $(BUILD)/eco_metal
ECO_METAL_FLOW := $(ECO_METAL_DIR)/flow
ECO_METAL_LIBERTY = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA,\
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

# The grade's choices are in flow/LEVEL/1ghz_eco_metal.args.
eco_metal_args = flow/$(1)/$(if $(GRADE),$(GRADE)_)eco_metal.args

# The targets that walk every level take ECO_METAL_LEVELS, so that one level can be built and checked before the other
# (ECO_METAL_LEVELS=fwe_slice).
ECO_METAL_LEVELS ?= $(ECO_LEVELS)

# MAPPING
# The patch's gates as NAND2, NOR2, INV, AOI22, OAI22 and BUFx2 functions, each on a spare or a cell of revision A
# that the patch leaves without loads. The level's choices are in flow/LEVEL/eco_metal.args.
.PRECIOUS: $(ECO_METAL_FLOW)/%/map.inputs
$(ECO_METAL_FLOW)/%/map.inputs: eco-content-check $(ECO_FLOW)/%/patch.tcl
	@mkdir -p $(@D)
	@sha256sum eco/metal_map.py eco/eco_patch.py $(ECO_FLOW)/$*/patch.tcl $(ECO_FROZEN)/$*/6_final.def \
		$(call eco_metal_args,$*) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_METAL_FLOW)/%/metal_patch.tcl: $(ECO_METAL_FLOW)/%/map.inputs
	python3 eco/metal_map.py --patch $(ECO_FLOW)/$*/patch.tcl --def $(ECO_FROZEN)/$*/6_final.def \
		--liberty $(ECO_METAL_LIBERTY) $(ECO_BLOCK_LIBERTY_$*) --report $(@D)/map.rpt --out $@.next \
		@$(call eco_metal_args,$*) > $(@D)/map.log 2>&1 || { cat $(@D)/map.log; exit 1; }
	mv $@.next $@
	@grep -E '^(need|set|root .*wire|kept)' $(@D)/map.rpt

.PHONY: $(addprefix eco-metal-map-,$(ECO_LEVELS))
$(addprefix eco-metal-map-,$(ECO_LEVELS)): eco-metal-map-%: eco-patch-%
	@$(MAKE) --no-print-directory $(ECO_METAL_FLOW)/$*/metal_patch.tcl

HELP_TARGETS += $(addprefix eco-metal-map-,$(ECO_LEVELS))

# The forms that the mapping takes (each spare as each function it stands in for, every pin on a tie held low) and
# the mapping of a few expressions, checked by truth table on the cells' own Liberty functions; the broken run
# swaps one form and must fail.
.PHONY: test-eco-metal-forms test-eco-metal-forms-broken
test-eco-metal-forms:
	python3 tests/unit/eco_metal_forms.py --liberty $(ECO_METAL_LIBERTY)

test-eco-metal-forms-broken:
	@mkdir -p $(BUILD)
	! python3 tests/unit/eco_metal_forms.py --broken --liberty $(ECO_METAL_LIBERTY) > $(BUILD)/eco_metal_forms_broken.out
	grep -q '^FAIL OAI22 as NAND2 gives the wrong value' $(BUILD)/eco_metal_forms_broken.out

HELP_TARGETS += test-eco-metal-forms test-eco-metal-forms-broken

# RESOURCES
# Each level's mapping report (the patch's gates, the nearest free spare of each function, needs against what each
# set holds) and the router's figures of the stage, the slack from op_mask among them.
.PHONY: eco-metal-resources
eco-metal-resources: $(addprefix eco-metal-layout-,$(ECO_METAL_LEVELS))
	@{ for level in $(ECO_METAL_LEVELS); do \
		echo "LEVEL $${level}$(GRADE_SUFFIX)"; cat $(ECO_METAL_FLOW)/$$level/map.rpt; \
		grep -h '^eco:\|^FIGURES' $(ECO_METAL_FLOW)/$$level/7_metal_patch.log $(ECO_METAL_FLOW)/$$level/7_metal.log; \
	done; } > $(ECO_METAL_DIR)/resources.txt
	@cat $(ECO_METAL_DIR)/resources.txt

HELP_TARGETS += eco-metal-resources

# LAYOUT
# Three sessions: the patch on revision A's database, a scratch routing of the changed nets below the held layers
# with every other net fixed, and the final database from the patched DEF with that wiring spliced in.
.PRECIOUS: $(ECO_METAL_FLOW)/%/7_metal.inputs
$(ECO_METAL_FLOW)/%/7_metal.inputs: eco-content-check $(ECO_METAL_FLOW)/%/metal_patch.tcl
	@sha256sum $(ECO_METAL_FLOW)/$*/metal_patch.tcl $(ECO_FROZEN)/$*/6_final.odb flow/lib/eco_metal.tcl \
		flow/lib/eco_metal_route.tcl flow/lib/eco_metal_final.tcl flow/lib/eco_edits.tcl scripts/def_splice.py \
		flow/$*/eco.tcl flow/lib/setup.tcl flow/lib/objects.tcl flow/$*/setup.tcl $(if $(GRADE),flow/$*/$(GRADE).tcl) \
		$(PNR_HOOKS) $(FLOW_SDC_$*) $(ECO_METAL_VIEWS_$*) > $@.next
	@echo "$(PNR_VERSION) checks $(FLOW_CHECKS_$*)" >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# eco_metal_session LEVEL,SCRIPT,LOG
eco_metal_session = $(call flow_env,$(1)) FLOW_DIR=$(ECO_METAL_FLOW)/$(1) \
	FLOW_ECO_PATCH=$(ECO_METAL_FLOW)/$(1)/metal_patch.tcl FLOW_BLOCK_VIEWS="$(ECO_METAL_VIEWS_$(1))" \
	$(call pnr_stage,$(2),$(ECO_METAL_FLOW)/$(1)/$(3))

$(ECO_METAL_FLOW)/%/7_metal.odb: $(ECO_METAL_FLOW)/%/7_metal.inputs
	ln -sf $(abspath $(ECO_FROZEN)/$*/6_final.odb) $(ECO_METAL_FLOW)/$*/6_final.odb
	$(call eco_metal_session,$*,flow/lib/eco_metal.tcl,7_metal_patch.log)
	@grep -h '^eco:' $(ECO_METAL_FLOW)/$*/7_metal_patch.log
	$(call eco_metal_session,$*,flow/lib/eco_metal_route.tcl,7_metal_route.log)
	@grep -h '^eco:' $(ECO_METAL_FLOW)/$*/7_metal_route.log
	python3 scripts/def_splice.py --patched $(@D)/7_metal_patched.def --scratch $(@D)/7_metal_scratch.def \
		--plan $(@D)/7_metal.nets --out $(@D)/7_metal_spliced.def
	$(call eco_metal_session,$*,flow/lib/eco_metal_final.tcl,7_metal.log)
	@grep -h '^eco:\|^FIGURES' $(ECO_METAL_FLOW)/$*/7_metal.log

.PHONY: $(addprefix eco-metal-layout-,$(ECO_LEVELS))
$(addprefix eco-metal-layout-,$(ECO_LEVELS)): eco-metal-layout-%: eco-metal-map-%
	@$(MAKE) --no-print-directory $(ECO_METAL_FLOW)/$*/7_metal.odb

# The top's change times its slices by views of the metal-only slice, one corner a session.
ECO_METAL_VIEWS_fwe_top = $(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef $(ECO_METAL_FLOW)/fwe_slice/fwe_slice_slow.lib \
	$(ECO_METAL_FLOW)/fwe_slice/fwe_slice_fast.lib
$(ECO_METAL_FLOW)/fwe_top/7_metal.inputs: $(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef

$(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef: $(ECO_METAL_FLOW)/fwe_slice/7_metal.odb flow/lib/views.tcl
	for corner in slow typical fast; do \
		$(call flow_env,fwe_slice) FLOW_DIR=$(ECO_METAL_FLOW)/fwe_slice FLOW_STAGE=7_metal FLOW_CORNERS=$$corner \
		SDC_NO_PORT_DRIVERS=1 $(call pnr_stage,flow/lib/views.tcl,$(ECO_METAL_FLOW)/fwe_slice/views_$$corner.log) || exit 1; \
	done

.PHONY: eco-metal-views
eco-metal-views: eco-metal-layout-fwe_slice
	@$(MAKE) --no-print-directory $(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef

HELP_TARGETS += $(addprefix eco-metal-layout-,$(ECO_LEVELS)) eco-metal-views

# GDS
$(ECO_METAL_FLOW)/fwe_slice/7_metal.gds: $(ECO_METAL_FLOW)/fwe_slice/7_metal.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_METAL_FLOW)/fwe_slice/7_metal.def $@ --platform $(FLOW_PLATFORM)

$(ECO_METAL_FLOW)/fwe_top/7_metal.gds: $(ECO_METAL_FLOW)/fwe_top/7_metal.odb $(ECO_METAL_FLOW)/fwe_slice/7_metal.gds \
		scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_METAL_FLOW)/fwe_top/7_metal.def $@ --platform $(FLOW_PLATFORM) \
		--lef $(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef --cells $(ECO_METAL_FLOW)/fwe_slice/7_metal.gds

.PHONY: $(addprefix eco-metal-gds-,$(ECO_LEVELS))
$(addprefix eco-metal-gds-,$(ECO_LEVELS)): eco-metal-gds-%: eco-metal-layout-%
	@$(MAKE) --no-print-directory $(ECO_METAL_FLOW)/$*/7_metal.gds

ECO_METAL_SIGNOFF_BUILD := eco-metal-gds-fwe_slice eco-metal-views eco-metal-gds-fwe_top

HELP_TARGETS += $(addprefix eco-metal-gds-,$(ECO_LEVELS))

# EQUIVALENCE
# The metal-only netlist against revision B's RTL, as for revision B.
.PHONY: $(addprefix eco-metal-equiv-,$(ECO_LEVELS))
$(addprefix eco-metal-equiv-,$(ECO_LEVELS)): eco-metal-equiv-%: eco-synth-%
	@mkdir -p $(ECO_METAL_DIR)/equiv
	grep -v -E '^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(ECO_METAL_FLOW)/$*/7_metal.v \
		> $(ECO_METAL_DIR)/equiv/$*.v
	$(call netlist_equiv,$*,$(ECO_METAL_DIR)/equiv/$*.v,$(ECO_METAL_DIR)/equiv/$*,$(addprefix $(ECO_SOURCE)/,$(synth_sources_$*)),$(ECO_SYNTH)/$*/revision_b/stages)

# The grade's netlists hold SLVT cells, so the proof reads their Liberty too.
ifneq ($(GRADE),)
$(addprefix eco-metal-equiv-,$(ECO_LEVELS)): equiv_cell_libs = $(foreach vt,LVT RVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))
endif

HELP_TARGETS += $(addprefix eco-metal-equiv-,$(ECO_LEVELS))

# SIGN-OFF
# Whole runs, slice first, since the top reads the slice's run.
.PHONY: $(addprefix eco-metal-signoff-,$(ECO_LEVELS))
$(addprefix eco-metal-signoff-,$(ECO_LEVELS)): eco-metal-signoff-%:
	@mkdir -p $(ECO_METAL_DIR)/signoff
	signoff run signoff/$*$(GRADE_SUFFIX)_eco_metal.toml $(ECO_SIGNOFF_RECORD) -j $(THREADS) \
		--out $(ECO_METAL_DIR)/signoff/$*$(GRADE_SUFFIX)_eco_metal > $(ECO_METAL_DIR)/signoff/$*$(GRADE_SUFFIX)_eco_metal.log 2>&1; \
		grep -E '^(FAIL|ERROR) ' $(ECO_METAL_DIR)/signoff/$*$(GRADE_SUFFIX)_eco_metal.log; \
		tail -n 1 $(ECO_METAL_DIR)/signoff/$*$(GRADE_SUFFIX)_eco_metal.log; \
		tail -n 1 $(ECO_METAL_DIR)/signoff/$*$(GRADE_SUFFIX)_eco_metal.log | grep -q '^SIGNOFF PASS'

HELP_TARGETS += $(addprefix eco-metal-signoff-,$(ECO_LEVELS))

# OWN CHECKS
# Scan shift and reset on the final netlists, flat timing, the drop sum and the clock reports on the whole runs,
# and the cells count with a limit of 0.
ECO_METAL_CHECK_RUNS = CHECKS_DIR=$(ECO_METAL_DIR)/checks \
	CHECK_RUN_fwe_slice=$(call signoff_out,fwe_slice$(GRADE_SUFFIX)_eco_metal) \
	CHECK_RUN_fwe_top=$(call signoff_out,fwe_top$(GRADE_SUFFIX)_eco_metal)

.PHONY: eco-metal-checks check-flat-timing-eco-metal check-ir-sum-eco-metal clock-report-flat-eco-metal \
	check-eco-metal-cells
eco-metal-checks:
	$(MAKE) --no-print-directory $(filter $(foreach level,$(ECO_METAL_LEVELS),%-$(level) %-$(level)-netlist),$(ECO_CHECKS)) \
		CHECKS_DIR=$(ECO_METAL_DIR)/checks \
		CHECK_NETLIST_fwe_slice=$(ECO_METAL_FLOW)/fwe_slice/7_metal.v CHECK_NETLIST_fwe_top=$(ECO_METAL_FLOW)/fwe_top/7_metal.v

check-flat-timing-eco-metal check-ir-sum-eco-metal: check-%-eco-metal:
	$(MAKE) --no-print-directory check-$* $(ECO_METAL_CHECK_RUNS)

clock-report-flat-eco-metal:
	$(MAKE) --no-print-directory clock-report-flat $(ECO_METAL_CHECK_RUNS) CLOCK_DIR=$(ECO_METAL_DIR)/checks/clock

check-eco-metal-cells:
	@mkdir -p $(ECO_METAL_DIR)/checks/eco_cells; failed=0; \
	for level in $(ECO_METAL_LEVELS); do \
		python3 scripts/eco_cells.py --level $$level --limit 0 --start $(ECO_FROZEN)/$$level/6_final.def \
			--final $(ECO_METAL_FLOW)/$$level/7_metal.def --list > $(ECO_METAL_DIR)/checks/eco_cells/$$level.txt; \
		status=$$?; grep '^ECO CELLS' $(ECO_METAL_DIR)/checks/eco_cells/$$level.txt; [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed

HELP_TARGETS += eco-metal-checks check-flat-timing-eco-metal check-ir-sum-eco-metal clock-report-flat-eco-metal \
	check-eco-metal-cells

# DRC WINDOWS OF THE CHANGE
# Boxes of the changed nets' wiring from the scratch routing, where a branched net holds its new wiring alone, for
# make drc-coverage BOXES=runs/drc_windows/boxes/LEVEL_eco_metal_nets.txt (LEVEL_1ghz_eco_metal_nets.txt for the grade).
.PHONY: eco-metal-drc-boxes
eco-metal-drc-boxes:
	for level in $(ECO_METAL_LEVELS); do \
		$(PYTHON_EXE) scripts/drc_windows.py boxes --def $(ECO_METAL_FLOW)/$$level/7_metal_scratch.def \
			--nets $$(awk '{print $$2}' $(ECO_METAL_FLOW)/$$level/7_metal.nets) \
			> $(DRC_LISTS)/boxes/$${level}$(GRADE_SUFFIX)_eco_metal_nets.txt || exit 1; \
	done

HELP_TARGETS += eco-metal-drc-boxes

# PICTURES
# Each level's changed nets and the cells that they use, over its layout dimmed, drawn from the layouts as built
# (eco-metal-layout-LEVEL and eco-metal-views build them). A branched net shows only the wires that revision A's
# final layout lacks.
eco_metal_picture = $(PYTHON_EXE) scripts/layout_picture.py $(ECO_METAL_FLOW)/$(1)/7_metal.def \
	runs/img/$(1)$(GRADE_SUFFIX)_eco_metal.png --platform $(FLOW_PLATFORM) --nets $(ECO_METAL_FLOW)/$(1)/7_metal.nets \
	--before $(ECO_FROZEN)/$(1)/6_final.def --cells-report $(ECO_METAL_FLOW)/$(1)/map.rpt $(2)

.PHONY: eco-metal-pictures
eco-metal-pictures:
	$(if $(filter fwe_slice,$(ECO_METAL_LEVELS)),$(call eco_metal_picture,fwe_slice,--width 800))
	$(if $(filter fwe_top,$(ECO_METAL_LEVELS)),$(call eco_metal_picture,fwe_top,--width 900 --lef $(ECO_METAL_FLOW)/fwe_slice/fwe_slice.lef))

HELP_TARGETS += eco-metal-pictures
