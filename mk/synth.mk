# SYNTHESIS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR := $(BUILD)/synth
SYNTH_LEVELS := fwe_slice fwe_top

design_files = $(shell jq -r '.files[]' designs/$(1).json)

# The top reads of the slice only its packages and module file, for its ports.
synth_sources_fwe_slice = $(call design_files,fwe_slice)
synth_slice_inside = $(filter-out rtl/slice/fwe_slice.sv rtl/slice/%_pkg.sv,$(wildcard rtl/slice/*.sv))
synth_sources_fwe_top = $(filter-out $(synth_slice_inside),$(call design_files,fwe_top))
synth_sdc = constraints/$(1)$(GRADE_SUFFIX)_func.sdc
synth_inputs = $(synth_sources_$(1)) $(call synth_sdc,$(1)) tools/synth.tcl tools/synth.mk

# A level is built again only when the content of its inputs changes. The stamp is rewritten only then.
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256
$(SYNTH_DIR)/%/inputs.sha256: synth-content-check
	@mkdir -p $(@D)
	@{ sha256sum $(call synth_inputs,$*); echo "$(SYNTH_VERSION) $(SYNTH_PARAMETERS)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	$(call synth_netlist,$*,$(SYNTH_DIR)/$*,$(call synth_sdc,$*),$(synth_sources_$*))

.PHONY: synth-content-check synth $(addprefix synth-,$(SYNTH_LEVELS))
synth-content-check:

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

HELP_TARGETS += synth $(addprefix synth-,$(SYNTH_LEVELS))

# EQUIVALENCE
# equiv-synth-LEVEL proves the synthesized netlist, equiv-placed-LEVEL the placed one from the layout flow.
FLOW_PLACED_DEF_fwe_slice ?= $(BUILD)/flow/fwe_slice/3_place.def
FLOW_PLACED_NETLIST_fwe_slice ?= $(BUILD)/flow/fwe_slice/3_place.v
FLOW_PLACED_NETLIST_fwe_top ?= $(BUILD)/flow/fwe_top/3_place.v

.PHONY: $(addprefix equiv-synth-,$(SYNTH_LEVELS)) $(addprefix equiv-placed-,$(SYNTH_LEVELS))
$(addprefix equiv-synth-,$(SYNTH_LEVELS)): equiv-synth-%: $(SYNTH_DIR)/%/synth.v
	$(call netlist_equiv,$*,$<,$(SYNTH_DIR)/equiv-synth-$*,$(synth_sources_$*),$(SYNTH_DIR)/$*/stages)

$(addprefix equiv-placed-,$(SYNTH_LEVELS)): equiv-placed-%: $(SYNTH_DIR)/%/synth.v
	@test -f $(FLOW_PLACED_NETLIST_$*) || { echo "no placed netlist $(FLOW_PLACED_NETLIST_$*)"; exit 1; }
	$(call netlist_equiv,$*,$(FLOW_PLACED_NETLIST_$*),$(SYNTH_DIR)/equiv-placed-$*,$(synth_sources_$*),$(SYNTH_DIR)/$*/stages)

# The proof must find one AND gate of the slice's netlist turned into an OR gate.
.PHONY: equiv-synth-fwe_slice-bad
equiv-synth-fwe_slice-bad: $(SYNTH_DIR)/fwe_slice/synth.v
	mkdir -p $(SYNTH_DIR)/fwe_slice-bad
	sed '0,/^  AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' $< > $(SYNTH_DIR)/fwe_slice-bad/synth.v
	! cmp -s $< $(SYNTH_DIR)/fwe_slice-bad/synth.v
	$(call netlist_equiv,fwe_slice,$(SYNTH_DIR)/fwe_slice-bad/synth.v,$(SYNTH_DIR)/equiv-synth-fwe_slice-bad,$(synth_sources_fwe_slice),$(SYNTH_DIR)/fwe_slice/stages,expect_difference)

HELP_TARGETS += $(addprefix equiv-synth-,$(SYNTH_LEVELS)) $(addprefix equiv-placed-,$(SYNTH_LEVELS)) equiv-synth-fwe_slice-bad

# SIGN-OFF ENTRY CHECKS
# The slice is judged early on its placed DEF once the layout flow has one, else on its netlist. The top is judged on
# its netlist.
early_input_fwe_slice = $(firstword $(wildcard $(FLOW_PLACED_DEF_fwe_slice)) $(SYNTH_DIR)/fwe_slice/synth.v)
early_input_fwe_top = $(SYNTH_DIR)/fwe_top/synth.v

.PHONY: signoff-entry signoff-early $(addprefix signoff-entry-,$(SYNTH_LEVELS)) $(addprefix signoff-early-,$(SYNTH_LEVELS))
signoff-entry: $(addprefix signoff-entry-,$(SYNTH_LEVELS))
signoff-early: $(addprefix signoff-early-,$(SYNTH_LEVELS))

$(addprefix signoff-entry-,$(SYNTH_LEVELS)): signoff-entry-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff-entry/$*

$(addprefix signoff-early-,$(SYNTH_LEVELS)): signoff-early-%: $(SYNTH_DIR)/%/synth.v
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(early_input_$*) -j $(THREADS) --out $(BUILD)/signoff-early/$*

HELP_TARGETS += signoff-entry signoff-early $(addprefix signoff-entry-,$(SYNTH_LEVELS)) $(addprefix signoff-early-,$(SYNTH_LEVELS))
