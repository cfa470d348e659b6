# MURPHI MODELS
# Each run takes a model, changes some of its constants and must end as stated: pass, or fail with the
# given message. The broken runs show that each check can fail. The model checker is Debian's rumur.
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur

model_source_protocol := model/protocol.m
model_set_protocol :=
model_expect_protocol := pass

model_source_protocol_merge := model/protocol.m
model_set_protocol_merge := WALK_DEPTH=2 DRAIN_CHECK=false
model_expect_protocol_merge := pass

model_source_pipeline := model/pipeline.m
model_set_pipeline :=
model_expect_pipeline := pass

model_source_pipeline_hot := model/pipeline.m
model_set_pipeline_hot := SET_COUNT=3 WAY_COUNT=1 TAG_COUNT=1 RECORD_COUNT=6 OP_LIMIT=8 DRAIN_CHECK=false
model_expect_pipeline_hot := pass

# BROKEN RULES
model_source_protocol_single_boundary := model/protocol.m
model_set_protocol_single_boundary := BROKEN_RULE=1
model_expect_protocol_single_boundary := wake by a store that preceded the registration

model_source_protocol_early_free := model/protocol.m
model_set_protocol_early_free := BROKEN_RULE=2
model_expect_protocol_early_free := invariant "every record has exactly one owner" failed

model_source_protocol_take_in_flight := model/protocol.m
model_set_protocol_take_in_flight := BROKEN_RULE=3
model_expect_protocol_take_in_flight := walker reads a free record

# Not a broken rule: the store-order reading of the wake order rule does not hold with merged walks.
model_source_protocol_store_order := model/protocol.m
model_set_protocol_store_order := WALK_DEPTH=2 DRAIN_CHECK=false STORE_ORDER=true
model_expect_protocol_store_order := wake overtakes one of an earlier store

model_source_pipeline_no_update_forward := model/pipeline.m
model_set_pipeline_no_update_forward := BROKEN_RULE=1
model_expect_pipeline_no_update_forward := loop sees a line state that differs from the reference

model_source_pipeline_no_hold := model/pipeline.m
model_set_pipeline_no_hold := BROKEN_RULE=2
model_expect_pipeline_no_hold := walker update starved

model_source_pipeline_merge_leaving := model/pipeline.m
model_set_pipeline_merge_leaving := BROKEN_RULE=3
model_expect_pipeline_merge_leaving := invariant "walk queue equals the reference" failed

model_source_pipeline_written_head := model/pipeline.m
model_set_pipeline_written_head := BROKEN_RULE=4
model_expect_pipeline_written_head := loop sees a line state that differs from the reference

model_source_pipeline_one_op_forward := model/pipeline.m
model_set_pipeline_one_op_forward := BROKEN_RULE=5
model_expect_pipeline_one_op_forward := loop sees a line state that differs from the reference

model_source_pipeline_issue_on_return := model/pipeline.m
model_set_pipeline_issue_on_return := BROKEN_RULE=6
model_expect_pipeline_issue_on_return := registration takes a record that is not prefetched

MODEL_RUNS := protocol protocol_merge pipeline pipeline_hot
MODEL_BROKEN := protocol_single_boundary protocol_early_free protocol_take_in_flight protocol_store_order \
	pipeline_no_update_forward pipeline_no_hold pipeline_merge_leaving pipeline_written_head \
	pipeline_one_op_forward pipeline_issue_on_return
MODEL_RESULTS := $(foreach run,$(MODEL_RUNS) $(MODEL_BROKEN),$(MODEL_DIR)/$(run).result)

HELP_TARGETS += model
.PHONY: model model-tool model-content-check

# The runs take 4 threads each, so they go one at a time whatever -j says.
model: model-tool
	@$(MAKE) --no-print-directory -j1 $(MODEL_RESULTS)
	@printf '%-36s %-8s %12s %8s\n' run result states seconds
	@cat $(MODEL_RESULTS)

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) is not installed. Install Debian's package:" \
	  "apt-get update && apt-get install rumur"; exit 1; }

model-content-check:

# A run is repeated only when the content of its model, its settings or the checker changes.
.PRECIOUS: $(MODEL_DIR)/%.inputs
$(MODEL_DIR)/%.inputs: model-content-check
	@mkdir -p $(@D)
	@test -n "$(model_source_$*)" || { echo "model: no run named $*"; exit 1; }
	@{ sha256sum $(model_source_$*) mk/model.mk; echo "$(model_set_$*) $(MODEL_THREADS) $(MODEL_CFLAGS)"; \
	  $(RUMUR) --version; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.inputs
	@rm -f $@
	cp $(model_source_$*) $(MODEL_DIR)/$*.m
	@for setting in $(model_set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$*.m || { echo "model: $* has no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off $(MODEL_DIR)/$*.m -o $(MODEL_DIR)/$*.c
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	states=$$(sed -n 's/^\s*\([0-9]*\) states, .* in \([0-9]*\)s\.$$/\1 \2/p' $(MODEL_DIR)/$*.log); \
	if [ $$status = 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "model: $* ended without a state count (exit $$status)"; exit 1; fi; \
	if [ '$(model_expect_$*)' = pass ]; then \
	  if [ $$status != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    grep -A3 'error trace for\|not hit' $(MODEL_DIR)/$*.log | head -20; \
	    echo "model: $* failed, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	  result=pass; \
	else \
	  if [ $$status = 0 ] || ! grep -qF '$(model_expect_$*)' $(MODEL_DIR)/$*.log; then \
	    grep -A3 'error trace for' $(MODEL_DIR)/$*.log | head -8; \
	    echo 'model: $* did not fail with: $(model_expect_$*)'; exit 1; fi; \
	  result=fails; \
	fi; \
	printf '%-36s %-8s %12s %8s\n' $* $$result $$states > $@
