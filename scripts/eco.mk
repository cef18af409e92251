# Release 1.1: the functional ECO of the tile on the signed-off 1.0 databases

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/applied

# Copy the frozen RTL and bench and apply every patch of eco/ in name order
$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch; \
	done
	ls $(ECO_PATCHES) > $@

# Every bench run on the patched RTL, in a folder of its own
eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench SIM_DIR=$(ECO_BUILD)/tb \
	  SIM_RTL="$(ECO_SRC)/rtl/router_pkg.sv $(filter-out $(ECO_SRC)/rtl/router_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv)))" \
	  SIM_BENCH="$(ECO_SRC)/tb/models/asap7_cells.sv $(ECO_SRC)/tb/router_ref_pkg.sv $(ECO_SRC)/tb/router_tb.sv"

# Seed mutants of release 1.0 on the patched RTL, each of which the bench must catch
# The mutant draw of 1.1 holds no seed mutant, so the two that survived in 1.0 are applied by hand.
ECO_SEED_MUTANTS := $(sort $(wildcard tests/cases/seed_mutant_*.patch))

.PHONY: eco-seed-mutants
eco-seed-mutants: $(ECO_SRC)/applied
	@for mutant in $(ECO_SEED_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  rm -rf $(ECO_BUILD)/$$name; mkdir -p $(ECO_BUILD)/$$name; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_BUILD)/$$name/; \
	  patch --no-backup-if-mismatch -s -d $(ECO_BUILD)/$$name -p1 < $$mutant || exit 1; \
	  echo "eco-seed-mutants: $$name, every bench run on the mutated RTL"; \
	  if $(MAKE) --no-print-directory bench SIM_DIR=$(ECO_BUILD)/$$name/tb \
	    SIM_RTL="$(ECO_BUILD)/$$name/rtl/router_pkg.sv $(filter-out $(ECO_BUILD)/%/rtl/router_pkg.sv,$(patsubst rtl/%,$(ECO_BUILD)/$$name/rtl/%,$(wildcard rtl/*.sv)))" \
	    SIM_BENCH="$(ECO_SRC)/tb/models/asap7_cells.sv $(ECO_SRC)/tb/router_ref_pkg.sv $(ECO_SRC)/tb/router_tb.sv" \
	    > $(ECO_BUILD)/$$name/bench.log 2>&1; then \
	    echo "eco-seed-mutants: FAIL, $$name survived every run"; exit 1; fi; \
	  grep -q 'FAIL' $(ECO_BUILD)/$$name/bench.log || { tail -n 20 $(ECO_BUILD)/$$name/bench.log; exit 1; }; \
	  echo "eco-seed-mutants: $$name caught by $$(grep -c ' FAIL ' $(ECO_BUILD)/$$name/bench.log) runs: $$(grep ' FAIL ' $(ECO_BUILD)/$$name/bench.log | cut -d' ' -f1 | tr '\n' ' ')"; \
	done

# The draw generator's figures, and a bad feedback word that must fail
.PHONY: lfsr-check lfsr-check-selftest
lfsr-check:
	python3 scripts/lfsr_check.py

lfsr-check-selftest:
	@echo "lfsr-check with a feedback word that is not primitive, expected to fail"
	@if python3 scripts/lfsr_check.py --samples 10 $$(cat tests/cases/lfsr_not_primitive.args) > $(BUILD)/lfsr_selftest.log 2>&1; then \
	  echo "lfsr-check-selftest: FAIL, the bad feedback word passed"; exit 1; fi
	@grep -q 'is not 65,535\|has period' $(BUILD)/lfsr_selftest.log || { cat $(BUILD)/lfsr_selftest.log; exit 1; }
	@echo "lfsr-check-selftest: PASS, $$(grep FAIL $(BUILD)/lfsr_selftest.log)"

# The 1.1 top's own layout and netlist are those of 1.0, byte for byte
# Sign-off's frozen check takes the 1.0 netlist as its start, since it refuses a DEF that equals the final one.
ECO_TOP_SAME := router.def router.v
.PHONY: eco-top-unchanged eco-top-unchanged-selftest
eco-top-unchanged:
	@for file in $(ECO_TOP_SAME); do \
	  cmp -s $(BUILD)/router/final/$$file $(BUILD)/router_eco/final/$$file \
	    || { echo "eco-top-unchanged: FAIL, $$file of the 1.1 top differs from 1.0's"; exit 1; }; \
	  echo "eco-top-unchanged: $$file equals 1.0's, sha256 $$(sha256sum < $(BUILD)/router_eco/final/$$file | cut -c1-16)"; \
	done

# A 1.1 DEF with one component moved must fail
eco-top-unchanged-selftest:
	@mkdir -p $(BUILD)/eco/selftest/router_eco/final $(BUILD)/eco/selftest/router/final
	@cp $(BUILD)/router/final/router.v $(BUILD)/eco/selftest/router/final/
	@cp $(BUILD)/router/final/router.v $(BUILD)/eco/selftest/router_eco/final/
	@cp $(BUILD)/router/final/router.def $(BUILD)/eco/selftest/router/final/
	@python3 tests/cases/eco_move_component.py $(BUILD)/router/final/router.def $(BUILD)/eco/selftest/router_eco/final/router.def
	@if $(MAKE) --no-print-directory eco-top-unchanged BUILD=$(BUILD)/eco/selftest > $(BUILD)/eco/selftest/log 2>&1; then \
	  echo "eco-top-unchanged-selftest: FAIL, a moved component passed"; exit 1; fi
	@grep -q 'router.def of the 1.1 top differs' $(BUILD)/eco/selftest/log || { cat $(BUILD)/eco/selftest/log; exit 1; }
	@echo "eco-top-unchanged-selftest: PASS, $$(grep FAIL $(BUILD)/eco/selftest/log)"

# Release 1.0 as signed off: the SHA-256 of its layouts and netlists, as the release's hand-off manifest lists them
RELEASE_1_0_FILES := \
  65f2135cb07a1d6cefaa6d145c2f589f179b2a4e9449c53ff3fb0e8771af686e router_tile/final/router_tile.def \
  10b3e588ca15dd75ee22f310a603b455e387bdbf29b94e07e987cf56b803e7b9 router_tile/final/router_tile.gds \
  fecc11cebade1558a1874f88d2deb0f0f0c714e11eebe87731bcdaea211874f6 router_tile/final/router_tile.v \
  e9920222ece7f05054ed65aab6e3a9f97f948ac9c8b88a57bbcf4cca36fb5e12 router/final/router.def \
  0d350b091f29f9b5847fa673bc68ba562b8f3554898881592318b6d9546ef7df router/final/router.gds \
  cb3425807b850fd31b1db53d191b0ef5e5f0acab813efd221a2ff9738ba68911 router/final/router.v

# The rebuilt 1.0 layouts must equal the released ones byte for byte
.PHONY: release-1.0-check release-1.0-check-selftest
release-1.0-check:
	@printf '%s  $(BUILD)/%s\n' $(RELEASE_1_0_FILES) | sha256sum --strict -c - \
	  || { echo "release-1.0-check: FAIL, the 1.0 build differs from the release"; exit 1; }
	@echo "release-1.0-check: PASS, all $$(( $(words $(RELEASE_1_0_FILES)) / 2 )) files equal the release's"

# A build whose tile DEF is cut short must fail
release-1.0-check-selftest:
	@rm -rf $(BUILD)/selftest/release_1.0 && mkdir -p $(BUILD)/selftest/release_1.0/router_tile/final $(BUILD)/selftest/release_1.0/router/final
	@for file in $(filter router%,$(RELEASE_1_0_FILES)); do ln -s $(abspath $(BUILD))/$$file $(BUILD)/selftest/release_1.0/$$file; done
	@rm $(BUILD)/selftest/release_1.0/router_tile/final/router_tile.def
	@head -c 100000 $(BUILD)/router_tile/final/router_tile.def > $(BUILD)/selftest/release_1.0/router_tile/final/router_tile.def
	@if $(MAKE) --no-print-directory release-1.0-check BUILD=$(BUILD)/selftest/release_1.0 > $(BUILD)/selftest/release_1.0.log 2>&1; then \
	  echo "release-1.0-check-selftest: FAIL, a cut DEF passed"; exit 1; fi
	@grep -q 'router_tile.def: FAILED' $(BUILD)/selftest/release_1.0.log || { cat $(BUILD)/selftest/release_1.0.log; exit 1; }
	@echo "release-1.0-check-selftest: PASS, $$(grep FAILED $(BUILD)/selftest/release_1.0.log | head -1)"
