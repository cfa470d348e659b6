# MUTANT PROOFS
# Survivors of the mutant check that no stimulus at the ports can tell apart are settled by property proofs on
# the unchanged RTL (tests/formal). A proof passes only on PASS from its prove task, and its cover task must reach
# the states that the properties are about. mutant-proof-broken runs a form that is not equivalent, which must fail.
PROOF_BUILD := $(BUILD)/mutant_proof

# proof_task HARNESS,TASK,EXPECTED_STATUS
define proof_task
	@mkdir -p $(PROOF_BUILD); rm -rf $(PROOF_BUILD)/$(1)_$(2); \
	sby -f tests/formal/$(1).sby -d $(PROOF_BUILD)/$(1)_$(2) $(2) > $(PROOF_BUILD)/$(1)_$(2).log 2>&1; status=$$?; \
	printf '%-12s %-7s %s\n' $(1) $(2) "$$(grep -o 'DONE ([A-Z]*' $(PROOF_BUILD)/$(1)_$(2).log | tail -n 1 | cut -c7-)"; \
	test $$status -eq $(3) || { tail -n 5 $(PROOF_BUILD)/$(1)_$(2).log; exit 1; }
endef

HELP_TARGETS += mutant-proof mutant-proof-broken
.PHONY: mutant-proof mutant-proof-broken

mutant-proof:
	$(call proof_task,walk_shadow,prove,0)
	$(call proof_task,walk_shadow,cover,0)
	$(call proof_task,csr_single,busy,0)
	$(call proof_task,csr_single,cover,0)

# sby exits 2 on a failed assertion. csr_single's broken task lets a core reset end before csr_clk has seen it. It is
# a bounded search, which finds its failing trace at step 119 in about four minutes, where the PDR engine had not
# found one in 40. gate_broken judges a counter clock gate without the counted events, which fails at once.
mutant-proof-broken:
	$(call proof_task,walk_shadow,broken,2)
	$(call proof_task,csr_single,broken,2)
	$(call proof_task,csr_single,gate_broken,2)
