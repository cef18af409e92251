# IDENTITY change cycle

IDENTITY_BUILD := $(BUILD)/identity
IDENTITY_DEPTHS := 3 4
IDENTITY_RUN := par
IDENTITY_MUTANT := tests/cases/identity_delayed.patch
IDENTITY_BENCH = $(D4_SRC)/tb/models/asap7_cells.sv $(D4_SRC)/tb/router_ref_pkg.sv $(D4_SRC)/tb/router_tb.sv

# Lines of the run: its summary of the check, and the check's own failure
IDENTITY_HELD := placed IDENTITY writes checked against clk edge
IDENTITY_MISSED := as its accept at the ring stop gives

# RTL of a copy, package first
identity_rtl = $(1)/rtl/router_pkg.sv $(filter-out $(1)/rtl/router_pkg.sv,$(patsubst rtl/%,$(1)/rtl/%,$(wildcard rtl/*.sv)))

.PHONY: identity-cycle identity-cycle-selftest

# Run the check on the derivative's sources at both depths
identity-cycle: $(D4_SRC)/applied
	@for depth in $(IDENTITY_DEPTHS); do \
	  echo "identity-cycle: $(IDENTITY_RUN) run on $(D4_SRC) at D = $$depth"; \
	  $(MAKE) --no-print-directory bench-$(IDENTITY_RUN) SIM_DIR=$(IDENTITY_BUILD)/d$$depth \
	    SIM_RTL="$(call identity_rtl,$(D4_SRC))" SIM_BENCH="$(IDENTITY_BENCH)" RTL_DEFINES=ROUTER_BUFFER_DEPTH=$$depth \
	    || { echo "identity-cycle: FAIL at D = $$depth"; exit 1; }; \
	  grep -q "$(IDENTITY_HELD)" $(IDENTITY_BUILD)/d$$depth/$(IDENTITY_RUN).log \
	    || { echo "identity-cycle: FAIL, the run at D = $$depth holds no check of the change cycle"; exit 1; }; \
	  echo "identity-cycle: D = $$depth, $$(grep -h "$(IDENTITY_HELD)" $(IDENTITY_BUILD)/d$$depth/$(IDENTITY_RUN).log | sed 's/^\[[^]]*\] //')"; \
	done
	@echo "identity-cycle: PASS at D = $(firstword $(IDENTITY_DEPTHS)) and D = $(lastword $(IDENTITY_DEPTHS))"

# The identity taken one cycle late, on a copy of the derivative's RTL, must fail the check at both depths
identity-cycle-selftest: $(D4_SRC)/applied
	@rm -rf $(IDENTITY_BUILD)/delayed
	@mkdir -p $(IDENTITY_BUILD)/delayed
	@cp -r $(D4_SRC)/rtl $(IDENTITY_BUILD)/delayed/
	@patch --no-backup-if-mismatch -s -d $(IDENTITY_BUILD)/delayed -p1 < $(IDENTITY_MUTANT)
	@for depth in $(IDENTITY_DEPTHS); do \
	  log=$(IDENTITY_BUILD)/delayed/d$$depth/$(IDENTITY_RUN).log; \
	  echo "identity-cycle-selftest: identity one cycle late, $(IDENTITY_RUN) run at D = $$depth, expected to fail"; \
	  if $(MAKE) --no-print-directory bench-$(IDENTITY_RUN) SIM_DIR=$(IDENTITY_BUILD)/delayed/d$$depth \
	    SIM_RTL="$(call identity_rtl,$(IDENTITY_BUILD)/delayed)" SIM_BENCH="$(IDENTITY_BENCH)" \
	    RTL_DEFINES=ROUTER_BUFFER_DEPTH=$$depth > $(IDENTITY_BUILD)/delayed/d$$depth.log 2>&1; then \
	    echo "identity-cycle-selftest: FAIL, the late identity passed at D = $$depth"; exit 1; fi; \
	  grep -q "$(IDENTITY_MISSED)" $$log 2>/dev/null \
	    || { tail -n 20 $(IDENTITY_BUILD)/delayed/d$$depth.log; \
	         echo "identity-cycle-selftest: FAIL, the run at D = $$depth failed without the check's message"; exit 1; }; \
	  echo "identity-cycle-selftest: D = $$depth caught, $$(grep -c "$(IDENTITY_MISSED)" $$log) writes off, first:"; \
	  grep -m 1 "$(IDENTITY_MISSED)" $$log; \
	done
	@echo "identity-cycle-selftest: PASS, the late identity fails at D = $(firstword $(IDENTITY_DEPTHS)) and D = $(lastword $(IDENTITY_DEPTHS))"
