# CLOCK REPORT
# Insertion delay of each clock at the top's flops, at each slice's clock pin and at the slice's flops, and the offset
# between each slice's flops and the top registers that talk to it, at both corners. The limit is the 30 ps of clock
# spread between the two levels' port registers that the slice's port budgets allow for.
CLOCK_DIR := $(BUILD)/checks/clock
CLOCK_STAGE ?= 6_final
CLOCK_LIMIT_PS ?= 30
CLOCK_CORNERS := slow fast

# clock_report LOG,ENVIRONMENT
define clock_report
( export $(2) CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS); $(call pnr_stage,scripts/clock_report.tcl,$(1)) ); status=$$?; \
	grep '^CLOCK' $(1) || { echo "CLOCK no result, see $(1)"; status=1; }; test $$status -eq 0
endef

clock_stage_environment = $(call flow_env,fwe_top) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$(1) \
	CLOCK_REPORT=$(or $(2),$(CLOCK_DIR))/$(CLOCK_STAGE)_$(1)

.PHONY: clock-report clock-report-flat clock-report-bad
clock-report: $(BUILD)/flow/fwe_top/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_DIR); failed=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_report,$(CLOCK_DIR)/$(CLOCK_STAGE)_$(corner).log,\
		$(call clock_stage_environment,$(corner))) || failed=1;) \
	exit $$failed

# Flat: the top and its slice copies from the whole sign-off runs, as the flat timing check reads them.
clock-report-flat:
	@mkdir -p $(CLOCK_DIR); failed=0; \
	$(foreach corner,slow:SS fast:FF,$(call clock_report,$(CLOCK_DIR)/flat_$(word 1,$(subst :, ,$(corner))).log,\
		$(call flat_environment,func,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),,$(CLOCK_DIR)) \
		CLOCK_CORNER=$(word 1,$(subst :, ,$(corner))) CLOCK_REPORT=$(CLOCK_DIR)/flat_$(word 1,$(subst :, ,$(corner)))) \
		|| failed=1;) \
	exit $$failed

# The slice's view with its own tree 100 ps longer, as a slice rebuilt under an unchanged top would bring.
CLOCK_BAD_DIR := $(CLOCK_DIR)/bad
clock-report-bad: $(BUILD)/flow/fwe_top/$(CLOCK_STAGE).odb
	mkdir -p $(CLOCK_BAD_DIR)
	cp $(FLOW_DIR)/fwe_slice/fwe_slice.lef $(FLOW_DIR)/fwe_slice/fwe_slice_fast.lib $(CLOCK_BAD_DIR)/
	perl -0pe 's/(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(")([^"]+)/$$1 . join(",", map { $$_ + 100 } split(",", $$2))/ge' \
		$(FLOW_DIR)/fwe_slice/fwe_slice_slow.lib > $(CLOCK_BAD_DIR)/fwe_slice_slow.lib
	! cmp -s $(FLOW_DIR)/fwe_slice/fwe_slice_slow.lib $(CLOCK_BAD_DIR)/fwe_slice_slow.lib
	! { $(call clock_report,$(CLOCK_BAD_DIR)/slow.log,$(call clock_stage_environment,slow,$(CLOCK_BAD_DIR)) \
		FLOW_BLOCK_VIEWS="$(CLOCK_BAD_DIR)/fwe_slice.lef $(CLOCK_BAD_DIR)/fwe_slice_slow.lib $(CLOCK_BAD_DIR)/fwe_slice_fast.lib"); } \
		> $(CLOCK_BAD_DIR)/clock.out
	cat $(CLOCK_BAD_DIR)/clock.out
	grep -q '^CLOCK slow FAIL: worst offset' $(CLOCK_BAD_DIR)/clock.out

HELP_TARGETS += clock-report clock-report-flat clock-report-bad
