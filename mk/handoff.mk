# HAND-OFF VIEWS
# Each revision's views are written from its final databases into build/handoff/REVISION. Revision A is the layout
# flow's final stage, revision B the ECO stage on top of it, revision M the metal-only ECO stage. Each Liberty view comes from a session with one corner
# and one mode loaded.
HANDOFF_DIR := $(BUILD)/handoff
# Revision M is revision B in metal alone.
HANDOFF_REVISIONS := A B M
HANDOFF_LEVELS := fwe_slice fwe_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_FLOW_A := $(FLOW_DIR)
HANDOFF_STAGE_A := 6_final
HANDOFF_FLOW_B := $(ECO_FLOW)
HANDOFF_STAGE_B := 7_eco
HANDOFF_FLOW_M := $(ECO_METAL_FLOW)
HANDOFF_STAGE_M := 7_metal
HANDOFF_BLOCKS_fwe_slice :=
HANDOFF_BLOCKS_fwe_top := fwe_slice

handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(level).lef $(level).v \
	$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner).lib)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) fwe_top.gds

# INPUTS BY CONTENT
# The databases are read by content only, so that make handoff never asks for a layout to be rebuilt: it hands off
# what the build folder holds, and make signoff builds that first.
.PHONY: handoff-content-check
handoff-content-check:

handoff_inputs = $(HANDOFF_FLOW_$(1))/$(2)/$(HANDOFF_STAGE_$(1)).odb flow/lib/handoff.tcl flow/lib/setup.tcl \
	flow/lib/objects.tcl flow/$(2)/setup.tcl $(if $(GRADE),flow/$(2)/$(GRADE).tcl) $(PNR_HOOKS) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(2)$(GRADE_SUFFIX)_$(mode).sdc) \
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_parasitics,$(1),$(2),$$(corner)))

# SIGN-OFF PARASITICS
# The SPEF handed off is the extraction of the level's whole sign-off run of the same revision, so the chip times
# the wires that sign-off timed. The router's own extraction reads about 13% more wire capacitance a net.
HANDOFF_RUN_SUFFIX_A :=
HANDOFF_RUN_SUFFIX_B := _eco
HANDOFF_RUN_SUFFIX_M := _eco_metal
handoff_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# handoff_parasitics REVISION,LEVEL,CORNER
handoff_parasitics = $(call signoff_out,$(2)$(GRADE_SUFFIX)$(HANDOFF_RUN_SUFFIX_$(1)))/parasitics/$(call handoff_process,$(3)).spef

# handoff_session REVISION,LEVEL,MODE,CORNER,VIEWS
handoff_session = $(call flow_env,$(2)) FLOW_DIR=$(HANDOFF_FLOW_$(1))/$(2) FLOW_STAGE=$(HANDOFF_STAGE_$(1)) \
	FLOW_CORNERS="$(4)" FLOW_BLOCK_VIEWS= HANDOFF_MODE=$(3) HANDOFF_VIEWS="$(5)" HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(2))" HANDOFF_PARASITICS=$$(abspath $$(call handoff_parasitics,$(1),$(2),$(4))) \
	$(call pnr_stage,flow/lib/handoff.tcl,$(HANDOFF_DIR)/$(1)/logs/$(2)_$(3)_$(firstword $(4))_$(firstword $(5)).log)

define handoff_level_rules
.PRECIOUS: $(HANDOFF_DIR)/$(1)/$(2).inputs
$(HANDOFF_DIR)/$(1)/$(2).inputs: handoff-content-check
	@mkdir -p $$(@D)/logs
	@test -f $(HANDOFF_FLOW_$(1))/$(2)/$(HANDOFF_STAGE_$(1)).odb \
		|| { echo "no database $(HANDOFF_FLOW_$(1))/$(2)/$(HANDOFF_STAGE_$(1)).odb for revision $(1)"; exit 1; }
	@for spef in $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_parasitics,$(1),$(2),$$(corner))); do \
		test -f $$$$spef || { echo "no sign-off parasitics $$$$spef for revision $(1): run its whole run first"; exit 1; }; done
	@{ sha256sum $(call handoff_inputs,$(1),$(2)); echo "$(PNR_VERSION)"; } > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

# The functional session of a corner extracts the parasitics, which the shift session then reads.
$(HANDOFF_DIR)/$(1)/$(2)_func_%.lib $(HANDOFF_DIR)/$(1)/$(2)_%.spef: $(HANDOFF_DIR)/$(1)/$(2).inputs \
		$(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_DIR)/$(1)/$(block)_func_%.lib)
	$(call handoff_session,$(1),$(2),func,$$*,lib spef)

$(HANDOFF_DIR)/$(1)/$(2)_shift_%.lib: $(HANDOFF_DIR)/$(1)/$(2)_%.spef \
		$(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_DIR)/$(1)/$(block)_shift_%.lib)
	$(call handoff_session,$(1),$(2),shift,$$*,lib)

# Constraints, the abstract and the netlist from sessions with the whole SDC of each mode and every corner loaded
# with its extracted wires, so that the port budgets' reference register is chosen near the mean clock arrival at
# each corner, as sign-off chooses it at each.
$(HANDOFF_DIR)/$(1)/$(2)_func.sdc $(HANDOFF_DIR)/$(1)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2).v &: \
		$(HANDOFF_DIR)/$(1)/$(2).inputs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef \
		$(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_DIR)/$(1)/$(block)_func_$(corner).lib))
	$(call handoff_session,$(1),$(2),func,$(HANDOFF_CORNERS),sdc lef verilog)

$(HANDOFF_DIR)/$(1)/$(2)_shift.sdc: $(HANDOFF_DIR)/$(1)/$(2).inputs \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef \
		$(foreach block,$(HANDOFF_BLOCKS_$(2)),$(HANDOFF_DIR)/$(1)/$(block)_shift_$(corner).lib))
	$(call handoff_session,$(1),$(2),shift,$(HANDOFF_CORNERS),sdc)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level_rules,$(revision),$(level)))))

# GDS AND TARGETS
# The GDS is the top merged with the slices' own GDS in its four copies, as the layout flow streams it.
HANDOFF_GDS_A := $(FLOW_DIR)/fwe_top/6_final.gds
HANDOFF_GDS_B := $(ECO_FLOW)/fwe_top/7_eco.gds
HANDOFF_GDS_M := $(ECO_METAL_FLOW)/fwe_top/7_metal.gds

define handoff_revision_rules
$(HANDOFF_DIR)/$(1)/fwe_top.gds: handoff-content-check
	@mkdir -p $$(@D)
	@test -f $(HANDOFF_GDS_$(1)) || { echo "no GDS $(HANDOFF_GDS_$(1)) for revision $(1)"; exit 1; }
	@cmp -s $(HANDOFF_GDS_$(1)) $$@ || cp $(HANDOFF_GDS_$(1)) $$@

.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_views))
	@echo "revision $(1): $(words $(handoff_views)) hand-off views in $(HANDOFF_DIR)/$(1)"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rules,$(revision))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

HELP_TARGETS += handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# VIEW CHECKS
# The LEF and netlist of each level are read back and linked by the router. The top's netlist is then timed at every
# mode and corner on the slice's Liberty, its own SPEF and its SDC, and must match the top's sign-off run within the
# record's tolerance. The SDC must stand alone, and the GDS must hold the slices' own layouts.
HANDOFF_SIGNOFF_A = $(SIGNOFF_RUNS)/fwe_top$(GRADE_SUFFIX)/report.json
HANDOFF_SIGNOFF_B = $(ECO_DIR)/signoff/fwe_top$(GRADE_SUFFIX)_eco/report.json
HANDOFF_SIGNOFF_M = $(ECO_METAL_DIR)/signoff/fwe_top$(GRADE_SUFFIX)_eco_metal/report.json
HANDOFF_LAYOUT_A = $(FLOW_DIR)/fwe_top/6_final.def
HANDOFF_LAYOUT_B = $(ECO_FLOW)/fwe_top/7_eco.def
HANDOFF_LAYOUT_M = $(ECO_METAL_FLOW)/fwe_top/7_metal.def
HANDOFF_COPIES_fwe_slice :=
HANDOFF_COPIES_fwe_top := fwe_slice 4

# views_session LOG,ENVIRONMENT
views_session = ( export $(2); ( $(call pnr_stage,scripts/check_views.tcl,$(1)) ); status=$$?; \
	grep -h '^VIEWS' $(1) || { echo "VIEWS no result, see $(1)"; status=1; }; exit $$status )

views_readback = VIEWS_CHECK=readback VIEWS_LEVEL=$(2) VIEWS_PLATFORM=$(FLOW_PLATFORM) \
	VIEWS_BLOCKS="$(HANDOFF_BLOCKS_$(2))" VIEWS_BLOCK_LEFS="$(foreach block,$(HANDOFF_BLOCKS_$(2)),$(1)/$(block).lef)" \
	VIEWS_BLOCK_COPIES="$(HANDOFF_COPIES_$(2))" VIEWS_LEF=$(1)/$(2).lef VIEWS_NETLIST=$(1)/$(2).v

views_timing = VIEWS_CHECK=timing VIEWS_LEVEL=fwe_top VIEWS_PLATFORM=$(FLOW_PLATFORM) VIEWS_BLOCKS=fwe_slice \
	VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_NETLIST=$(1)/fwe_top.v VIEWS_SPEF=$(1)/fwe_top_$(3).spef \
	VIEWS_SDC=$(1)/fwe_top_$(2).sdc VIEWS_BLOCK_LIBS=$(1)/fwe_slice_$(2)_$(3).lib

# check_views REVISION,VIEWS,WORK
check_views = ( rm -rf $(3) && mkdir -p $(3); failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call views_session,$(3)/readback_$(level).log,$(call views_readback,$(2),$(level))) \
		|| failed=1;) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call views_session,$(3)/timing_$(mode)_$(corner).log,$(call views_timing,$(2),$(mode),$(corner))) || failed=1;)) \
	$(PYTHON_EXE) scripts/check_views.py --timing $(3)/timing_*.log --signoff $(HANDOFF_SIGNOFF_$(1)) \
		--layout $(HANDOFF_LAYOUT_$(1)) --sdc $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
		$(2)/$(level)_$(mode).sdc)) --gds $(2)/fwe_top.gds --top-lef $(2)/fwe_top.lef --block-lef $(2)/fwe_slice.lef \
		|| failed=1; \
	exit $$failed )

.PHONY: check-views $(addprefix check-views-,$(HANDOFF_REVISIONS))
check-views: $(addprefix check-views-,$(HANDOFF_REVISIONS))

$(addprefix check-views-,$(HANDOFF_REVISIONS)): check-views-%: handoff-%
	@$(call check_views,$*,$(HANDOFF_DIR)/$*,$(HANDOFF_DIR)/$*/check)

# BAD VIEWS
# Each case is revision A's views with one of them spoilt, and must fail for its planted reason: the top's LEF
# without the pin of scan_en, a netlist cell on a master that no view defines, the slice's slow Liberty in place of
# its fast one, the top's slow SPEF cut off after 2,000 nets, the committed SDC that sources a helper file, and a
# GDS whose slice holds no cells.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_CASES := lef netlist liberty spef sdc gds

# bad_views CASE: the case's folder, linked to revision A's views
bad_views = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) && \
	for view in $(handoff_views); do ln -s $(abspath $(HANDOFF_DIR)/A)/$$view $(HANDOFF_BAD)/$(1)/$$view; done

# bad_check CASE,PATTERN: the check must fail and print the pattern
bad_check = ! $(call check_views,A,$(HANDOFF_BAD)/$(1),$(HANDOFF_BAD)/$(1)/check) > $(HANDOFF_BAD)/$(1).out 2>&1 \
	&& grep -E '$(2)' $(HANDOFF_BAD)/$(1).out

.PHONY: check-views-bad
check-views-bad: handoff-A
	$(call bad_views,lef)
	perl -0pe 's/\n  PIN scan_en\n.*?\n  END scan_en//s' $(HANDOFF_DIR)/A/fwe_top.lef > $(HANDOFF_BAD)/lef/fwe_top.lef.next
	mv -f $(HANDOFF_BAD)/lef/fwe_top.lef.next $(HANDOFF_BAD)/lef/fwe_top.lef
	$(call bad_check,lef,^VIEWS fwe_top readback FAIL: .* 1 ports without a pin \(scan_en\))

	$(call bad_views,netlist)
	perl -pe 's/^ BUFx2_ASAP7_75t_R / BUFx2_ASAP7_75t_Q / and $$done++ if !$$done' $(HANDOFF_DIR)/A/fwe_top.v \
		> $(HANDOFF_BAD)/netlist/fwe_top.v.next
	mv -f $(HANDOFF_BAD)/netlist/fwe_top.v.next $(HANDOFF_BAD)/netlist/fwe_top.v
	$(call bad_check,netlist,^VIEWS fwe_top readback FAIL: .*(BUFx2_ASAP7_75t_Q|does not link))

	$(call bad_views,liberty)
	ln -sf $(abspath $(HANDOFF_DIR)/A)/fwe_slice_func_slow.lib $(HANDOFF_BAD)/liberty/fwe_slice_func_fast.lib
	$(call bad_check,liberty,^FAIL timing func fast: .* ps apart)

	$(call bad_views,spef)
	perl -ne '$$nets++ if /^\*D_NET/; print if $$nets <= 2000; $$nets = 2001 if $$nets == 2000 && /^\*END/' \
		$(HANDOFF_DIR)/A/fwe_top_slow.spef > $(HANDOFF_BAD)/spef/fwe_top_slow.spef.next
	mv -f $(HANDOFF_BAD)/spef/fwe_top_slow.spef.next $(HANDOFF_BAD)/spef/fwe_top_slow.spef
	$(call bad_check,spef,^VIEWS fwe_top timing FAIL: [0-9]+ drivers with loads have no parasitics)

	$(call bad_views,sdc)
	ln -sf $(abspath constraints/fwe_top_func.sdc) $(HANDOFF_BAD)/sdc/fwe_top_func.sdc
	$(call bad_check,sdc,^FAIL sdc .*fwe_top_func.sdc: .*.source. is no SDC command)

	$(call bad_views,gds)
	rm $(HANDOFF_BAD)/gds/fwe_top.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.cell('fwe_slice').clear_insts(); \
		[layout.delete_cell_rec(cell.cell_index()) for cell in list(layout.top_cells()) if cell.name != 'fwe_top']; \
		layout.write(sys.argv[2])" $(HANDOFF_DIR)/A/fwe_top.gds $(HANDOFF_BAD)/gds/fwe_top.gds
	$(call bad_check,gds,^FAIL gds slices: 4 copies of fwe_slice, each with 0 placed cells)

HELP_TARGETS += check-views $(addprefix check-views-,$(HANDOFF_REVISIONS)) check-views-bad
