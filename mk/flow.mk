# LAYOUT
FLOW_DIR := $(BUILD)/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
FLOW_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
FLOW_LEVELS := fwe_slice fwe_top
FLOW_CHECKS ?= stop
FLOW_CHECKS_fwe_slice ?= $(FLOW_CHECKS)
FLOW_CHECKS_fwe_top ?= $(FLOW_CHECKS)

FLOW_NETLIST_fwe_slice ?= $(BUILD)/synth/fwe_slice/synth.v
FLOW_NETLIST_fwe_top ?= $(BUILD)/synth/fwe_top/synth.v
FLOW_SDC_fwe_slice ?= constraints/fwe_slice$(GRADE_SUFFIX)_func.sdc
FLOW_SDC_fwe_top ?= constraints/fwe_top$(GRADE_SUFFIX)_func.sdc

# The top places the slice from its abstract, written from this stage of the slice. An earlier stage lets the top
# start sooner, but its clock latency differs from the routed slice's by some tens of picoseconds.
FLOW_ABSTRACT_STAGE ?= 6_final
FLOW_VIEWS_fwe_top = $(FLOW_DIR)/fwe_slice/fwe_slice.lef $(FLOW_DIR)/fwe_slice/fwe_slice_slow.lib \
	$(FLOW_DIR)/fwe_slice/fwe_slice_fast.lib

flow_common = flow/lib/setup.tcl flow/lib/objects.tcl flow/lib/spares.tcl flow/$(1)/setup.tcl $(PNR_HOOKS) \
	$(if $(GRADE),flow/$(1)/$(GRADE).tcl)
flow_inputs_1_floorplan = $(FLOW_NETLIST_$(1)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl
flow_inputs_2_pdn = $(FLOW_DIR)/$(1)/1_floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl
flow_inputs_3_place = $(FLOW_DIR)/$(1)/2_pdn.odb flow/lib/place.tcl flow/scan_stitch.tcl
flow_inputs_4_cts = $(FLOW_DIR)/$(1)/3_place.odb flow/lib/clock.tcl flow/$(1)/clock.tcl
flow_inputs_5_1_groute = $(FLOW_DIR)/$(1)/4_cts.odb flow/lib/groute.tcl flow/$(1)/route.tcl
flow_inputs_5_2_route = $(FLOW_DIR)/$(1)/5_1_groute.odb flow/lib/route.tcl flow/$(1)/route.tcl
flow_inputs_6_final = $(FLOW_DIR)/$(1)/5_2_route.odb flow/lib/final.tcl
# The ECO stage applies FLOW_ECO_PATCH_LEVEL, a file of cells and joins, to the frozen final layout.
FLOW_ECO_PATCH_fwe_slice ?=
FLOW_ECO_PATCH_fwe_top ?=
flow_inputs_7_eco = $(FLOW_DIR)/$(1)/6_final.odb flow/lib/eco.tcl flow/$(1)/eco.tcl $(FLOW_ECO_PATCH_$(1))

flow_inputs = $(call flow_common,$(1)) $(FLOW_SDC_$(1)) $(FLOW_VIEWS_$(1)) $(call flow_inputs_$(2),$(1))

flow_env = FLOW_BLOCK=$(1) FLOW_DIR=$(FLOW_DIR)/$(1) FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC_$(1)) \
	FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_GRADE=$(GRADE) FLOW_THREADS=$(FLOW_THREADS) FLOW_CHECKS=$(FLOW_CHECKS_$(1)) FLOW_ECO_PATCH=$(FLOW_ECO_PATCH_$(1)) FLOW_BLOCK_VIEWS="$(FLOW_VIEWS_$(1))"

# A stage runs again only when the content of its inputs changes: the stamp is rewritten only then.
define flow_stage_rules
.PRECIOUS: $(FLOW_DIR)/$(1)/$(2).inputs $(FLOW_DIR)/$(1)/$(2).odb
$(FLOW_DIR)/$(1)/$(2).inputs: flow-content-check $(filter %.odb %.lef %.lib %.v,$(call flow_inputs,$(1),$(2)))
	@mkdir -p $$(@D)
	@{ sha256sum $(call flow_inputs,$(1),$(2)); echo "$(PNR_VERSION) checks $(FLOW_CHECKS_$(1))"; } > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi

$(FLOW_DIR)/$(1)/$(2).odb: $(FLOW_DIR)/$(1)/$(2).inputs
	$(flow_env) $$(call pnr_stage,flow/lib/$(3).tcl,$(FLOW_DIR)/$(1)/$(2).log)
	@grep -h '^FIGURES' $(FLOW_DIR)/$(1)/$(2).log || true

.PHONY: flow-$(1)-$(3)
flow-$(1)-$(3): $(FLOW_DIR)/$(1)/$(2).odb
HELP_TARGETS += flow-$(1)-$(3)
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,1_floorplan:floorplan 2_pdn:pdn 3_place:place 4_cts:clock \
	5_1_groute:groute 5_2_route:route 6_final:final 7_eco:eco,\
	$(eval $(call flow_stage_rules,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))))

.PHONY: flow-content-check
flow-content-check:

# GDS
# The top takes the slice's own GDS for its four copies. The kit's RAMs have no layout and stay as LEF views.
$(FLOW_DIR)/fwe_slice/6_final.gds: $(FLOW_DIR)/fwe_slice/6_final.odb scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(FLOW_DIR)/fwe_slice/6_final.def $@ --platform $(FLOW_PLATFORM)

$(FLOW_DIR)/fwe_top/6_final.gds: $(FLOW_DIR)/fwe_top/6_final.odb $(FLOW_DIR)/fwe_slice/6_final.gds scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(FLOW_DIR)/fwe_top/6_final.def $@ --platform $(FLOW_PLATFORM) \
		--lef $(FLOW_DIR)/fwe_slice/fwe_slice.lef --cells $(FLOW_DIR)/fwe_slice/6_final.gds

.PHONY: $(addprefix flow-gds-,$(FLOW_LEVELS))
$(addprefix flow-gds-,$(FLOW_LEVELS)): flow-gds-%: $(FLOW_DIR)/%/6_final.gds
HELP_TARGETS += $(addprefix flow-gds-,$(FLOW_LEVELS))

# SLICE VIEWS
# One session a corner, with the port drivers left out of the SDC, so that each view has its own corner's delays
# and the top does not count the drivers twice.
$(FLOW_DIR)/fwe_slice/fwe_slice.lef: $(FLOW_DIR)/fwe_slice/$(FLOW_ABSTRACT_STAGE).odb flow/lib/views.tcl
	$(call flow_env,fwe_slice) FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNERS=slow SDC_NO_PORT_DRIVERS=1 \
		$(call pnr_stage,flow/lib/views.tcl,$(FLOW_DIR)/fwe_slice/views_slow.log)
	$(call flow_env,fwe_slice) FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNERS=typical SDC_NO_PORT_DRIVERS=1 \
		$(call pnr_stage,flow/lib/views.tcl,$(FLOW_DIR)/fwe_slice/views_typical.log)
	$(call flow_env,fwe_slice) FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNERS=fast SDC_NO_PORT_DRIVERS=1 \
		$(call pnr_stage,flow/lib/views.tcl,$(FLOW_DIR)/fwe_slice/views_fast.log)

$(FLOW_DIR)/fwe_slice/fwe_slice_slow.lib $(FLOW_DIR)/fwe_slice/fwe_slice_fast.lib: $(FLOW_DIR)/fwe_slice/fwe_slice.lef

.PHONY: flow-fwe_slice-views
flow-fwe_slice-views: $(FLOW_DIR)/fwe_slice/fwe_slice.lef
HELP_TARGETS += flow-fwe_slice-views


# FLOORPLAN AND SCAN CHECK
flow_check = python3 scripts/check_floorplan.py --level $(1) --def $(2) --stage $(3) --platform $(FLOW_PLATFORM) \
	$(if $(filter fwe_top,$(1)),--lef $(FLOW_DIR)/fwe_slice/fwe_slice.lef)

.PHONY: $(addprefix flow-check-,$(FLOW_LEVELS)) flow-check-fwe_slice-bad
$(addprefix flow-check-,$(FLOW_LEVELS)): flow-check-%: $(FLOW_DIR)/%/3_place.odb
	$(call flow_check,$*,$(FLOW_DIR)/$*/3_place.def,placed)

# The check must fail on a copy of the placed slice with one watch way turned away from the loop.
flow-check-fwe_slice-bad: $(FLOW_DIR)/fwe_slice/3_place.odb
	sed -E 's/^( *- u_watch_way0[./]u_macro fakeregfile_128x64 .*\)) FN ;/\1 N ;/' $(FLOW_DIR)/fwe_slice/3_place.def \
		> $(FLOW_DIR)/fwe_slice/3_place_bad.def
	! cmp -s $(FLOW_DIR)/fwe_slice/3_place.def $(FLOW_DIR)/fwe_slice/3_place_bad.def
	! $(call flow_check,fwe_slice,$(FLOW_DIR)/fwe_slice/3_place_bad.def,placed)

HELP_TARGETS += $(addprefix flow-check-,$(FLOW_LEVELS)) flow-check-fwe_slice-bad

# CI PORTION
.PHONY: flow-ci
flow-ci: flow-check-fwe_slice
HELP_TARGETS += flow-ci

# PICTURES
# build/flow/LEVEL/STAGE.png from the stage's DEF, with the slice's LEF for the top.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_DIR)/$*.def $@ --platform $(FLOW_PLATFORM) \
		$(if $(findstring fwe_top,$*),--lef $(FLOW_DIR)/fwe_slice/fwe_slice.lef)
