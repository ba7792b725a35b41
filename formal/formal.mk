# Equivalence proofs of mutants that no bench run can catch
# Each proof must end in PASS. The neighbour proofs run the same miter on mutants that the bench
# catches, and must end in FAIL with a counterexample, which shows that the miter can see a change.

FORMAL_DIR := build/formal
FORMAL_TIMEOUT := 1800
MUTANT_PROOFS := row_valid_or
MUTANT_NEIGHBOURS := zero_top_centre

# $(call run_proof,NAME)
run_proof = (cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_DIR))/$(1) $(1).sby) \
	> $(FORMAL_DIR)/$(1).log 2>&1

.PHONY: check-mutant-proofs
check-mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@faults=0; \
	for proof in $(MUTANT_PROOFS); do \
		if $(call run_proof,$$proof) && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$proof.log; then \
			echo "mutant proof $$proof: pass"; \
		else \
			echo "mutant proof $$proof: $$(tail -n 1 $(FORMAL_DIR)/$$proof.log)" >&2; \
			faults=1; \
		fi; \
	done; \
	for proof in $(MUTANT_NEIGHBOURS); do \
		$(call run_proof,$$proof) || true; \
		if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/$$proof.log && test -s $(FORMAL_DIR)/$$proof/engine_0/trace.vcd; then \
			echo "mutant proof $$proof: fails on a mutant that the bench catches, as it must"; \
		else \
			echo "mutant proof $$proof: no counterexample on a mutant that the bench catches: $$(tail -n 1 $(FORMAL_DIR)/$$proof.log)" >&2; \
			faults=1; \
		fi; \
	done; \
	exit $$faults
