# Flat timing and IR drop across the levels

FLAT_BUILD := $(BUILD)/flat
FLAT_TOP_FINAL ?= $(BUILD)/router/final
FLAT_TILE_FINAL ?= $(BUILD)/router_tile/final
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
IR_BUILD := $(BUILD)/ir
IR_TOP ?= $(BUILD)/signoff/router/ir
IR_TILE ?= $(BUILD)/signoff/router_tile/ir

.PHONY: flat-timing ir-sum ir-maps own-selftest

# Run one mode and corner in its own session: $(1) mode, $(2) corner, $(3) top folder, $(4) tile folder, $(5) log
flat_run = FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_BUILD) \
	  FLAT_TOP_FINAL=$(3) FLAT_TILE_FINAL=$(4) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(5) | \
	  grep --line-buffered '^flat: ' || true

# Time the router through its tiles, one session after another
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	for run in $(FLAT_RUNS); do \
	  $(call flat_run,$${run%_*},$${run#*_},$(FLAT_TOP_FINAL),$(FLAT_TILE_FINAL),$(FLAT_BUILD)/$$run.log); \
	done
	python3 scripts/flat_summary.py $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).log)

# Add both levels' drops at each tile instance
ir-sum:
	python3 scripts/ir_drop.py sum --top $(IR_TOP) --tile $(IR_TILE) --out $(IR_BUILD)/ir_sum.rst

# Draw both rails at each level and at each tile instance, as the top's DEF places it
ir-maps:
	python3 scripts/ir_drop.py maps --top $(IR_TOP) --tile $(IR_TILE) --def $(FLAT_TOP_FINAL)/router.def \
	  --out $(IR_BUILD)/ir_maps.rst

# Bad inputs, each of which must fail its check with the reason named
SELFTEST_BUILD := $(BUILD)/own_selftest
CASES := tests/cases

# expect_failure: $(1) case name, $(2) command, $(3) message that the failure must print
expect_failure = echo "own-selftest: $(1)"; \
	if $(2) > $(SELFTEST_BUILD)/$(1).log 2>&1; then \
	  echo "own-selftest: FAIL, $(1) passed"; exit 1; fi; \
	grep -E '$(3)' $(SELFTEST_BUILD)/$(1).log || { echo "own-selftest: FAIL, $(1) failed for another reason"; \
	  tail -5 $(SELFTEST_BUILD)/$(1).log; exit 1; }

# Cut the tile's SPEF after the first half of its nets
$(SELFTEST_BUILD)/truncated_tile/router_tile_SS.spef: $(FLAT_TILE_FINAL)/router_tile_SS.spef
	@mkdir -p $(@D)
	ln -sf $(abspath $(FLAT_TILE_FINAL)/router_tile.v) $(@D)/router_tile.v
	awk '/^\*D_NET/ { nets++ } nets > total / 2 { exit } { print }' total=$$(grep -c '^\*D_NET' $<) $< > $@

own-selftest: $(SELFTEST_BUILD)/truncated_tile/router_tile_SS.spef
	@mkdir -p $(SELFTEST_BUILD)
	@$(call expect_failure,flat_negative_hold,python3 scripts/flat_summary.py $(CASES)/flat_negative_hold.log,shift FF: .*: FAIL)
	@$(call expect_failure,flat_garbled,python3 scripts/flat_summary.py $(CASES)/flat_garbled.log,no result line that parses)
	@$(call expect_failure,flat_missing_netlist,\
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(SELFTEST_BUILD) \
	  FLAT_TOP_FINAL=$(CASES)/flat_missing_netlist FLAT_TILE_FINAL=$(FLAT_TILE_FINAL) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,FAIL. missing input .*router.v)
	@$(call expect_failure,ir_over_limit,python3 scripts/ir_drop.py sum --top $(CASES)/ir_top_over_limit \
	  --tile $(CASES)/ir_tile --out $(SELFTEST_BUILD)/ir_over_limit.rst,FAIL. over the 16.8 mV limit at u_tile5 VDD$$)
	@$(call expect_failure,ir_truncated,python3 scripts/ir_drop.py sum --top $(CASES)/ir_top_truncated \
	  --tile $(CASES)/ir_tile --out $(SELFTEST_BUILD)/ir_truncated.rst,FAIL. .*VSS.voltage.csv: 1 rows do not parse)
	@$(call expect_failure,ir_missing_vdd,python3 scripts/ir_drop.py sum --top $(CASES)/ir_top_missing_vdd \
	  --tile $(CASES)/ir_tile --out $(SELFTEST_BUILD)/ir_missing_vdd.rst,FAIL. missing .*ir_top_missing_vdd/VDD.voltage.csv)
	@$(call expect_failure,ir_maps_missing_vdd,python3 scripts/ir_drop.py maps --top $(CASES)/ir_top_missing_vdd \
	  --tile $(CASES)/ir_tile --out $(SELFTEST_BUILD)/ir_maps/ir_maps.rst,FAIL. missing .*ir_top_missing_vdd/VDD.voltage.csv)
	@$(call expect_failure,flat_truncated_spef,\
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(SELFTEST_BUILD) \
	  FLAT_TOP_FINAL=$(FLAT_TOP_FINAL) FLAT_TILE_FINAL=$(SELFTEST_BUILD)/truncated_tile \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,FAIL. [0-9]+ drivers with loads lack parasitics)
	@echo "own-selftest: PASS, every bad input failed its check"
