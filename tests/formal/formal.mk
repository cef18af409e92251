# Proofs for surviving mutants

FORMAL_BUILD := $(BUILD)/formal
FORMAL_SOURCES = $(abspath $(BUILD)/d4/src)
FORMAL_PROOFS := input_route spine_route row_credit row_buffer subswitch global_output tile_enable

.PHONY: mutant-proofs

# Prove each property on the derivative's RTL, and see it fail once without the condition that it rests on
# The proof files name their inputs from their own folder and from FORMAL_SOURCES, so the prover runs there.
# Every task's result is printed from its status file, and the prover's exit code fails the rule when a task
# that must pass did not prove, or one that must fail did not fail.
mutant-proofs: $(BUILD)/d4/src/applied
	@mkdir -p $(FORMAL_BUILD)
	@for proof in $(FORMAL_PROOFS); do \
	  echo "mutant-proofs: $$proof"; \
	  ( cd tests/formal && FORMAL_SOURCES=$(FORMAL_SOURCES) sby -f -j $(THREADS) \
	      --prefix $(abspath $(FORMAL_BUILD))/$$proof $$proof.sby ) > $(FORMAL_BUILD)/$$proof.log 2>&1 \
	    || { grep -h 'DONE\|ERROR' $(FORMAL_BUILD)/$$proof.log | tail -n 5; echo "mutant-proofs: $$proof FAILED"; exit 1; }; \
	  for status in $(abspath $(FORMAL_BUILD))/$${proof}_*/status; do \
	    task=$$(basename $$(dirname $$status)); \
	    read result code seconds < $$status; \
	    expected=$$(grep -q "^$${task#$${proof}_}: expect fail" tests/formal/$$proof.sby && echo "fails as it must" || echo "proved"); \
	    printf '  %-34s %-5s %5s s  %s\n' $$task $$result $$seconds "$$expected"; \
	  done; \
	done
	@echo "mutant-proofs: PASS on $(FORMAL_SOURCES)/rtl"
