# Proofs for surviving mutants

FORMAL_BUILD := $(BUILD)/formal

.PHONY: mutant-proofs

# Prove each property, and see it fail once without the condition that it rests on
# The proof files name their inputs from their own folder, so the prover runs there.
mutant-proofs:
	@mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -j $(THREADS) --prefix $(abspath $(FORMAL_BUILD))/global_output global_output.sby
	cd tests/formal && sby -f -j $(THREADS) --prefix $(abspath $(FORMAL_BUILD))/tile_enable tile_enable.sby
	@echo "mutant-proofs: PASS"
