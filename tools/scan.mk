# Scan shift simulation of each level's final netlist

FLOW_HOME ?= /opt/orfs/flow

SCAN_BUILD := $(BUILD)/scan
SCAN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v) $(SCAN_CELLS)/empty.v
SCAN_OWN_MODELS := tb/models/asap7_cells.sv
SCAN_BENCH := tests/scan/scan_shift_tb.sv
# Paths from the build folder alone, since a make of the derivative inherits the parent's TILE_BUILD
SCAN_TILE_FINAL := $(BUILD)/router_tile/final
SCAN_TILE_NETLIST ?= $(SCAN_TILE_FINAL)/router_tile.v
SCAN_TOP_NETLIST ?= $(BUILD)/router/final/router.v
SCAN_CASES := $(wildcard tests/cases/scan_*.txt)

.PHONY: scan scan-tile scan-top scan-selftest scan-run

scan: scan-tile scan-top

# The final stage writes the netlist with its views
$(SCAN_TILE_FINAL)/router_tile.v: $(SCAN_TILE_FINAL)/router_tile_SS.lib
	@test -f $@

scan-tile: $(SCAN_TILE_NETLIST)
	@$(MAKE) -f $(SCAN_MAKEFILE) --no-print-directory scan-run SCAN_NETLISTS="$<" SCAN_TOP=router_tile \
	  SCAN_CHAINS=8 SCAN_OUT=$(SCAN_BUILD)/router_tile

# The top's chains pass through the tiles, so the tile's netlist is read as well
scan-top: $(SCAN_TILE_NETLIST)
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan-top: no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@$(MAKE) -f $(SCAN_MAKEFILE) --no-print-directory scan-run SCAN_NETLISTS="$(SCAN_TOP_NETLIST) $<" \
	  SCAN_TOP=router SCAN_CHAINS=17 SCAN_OUT=$(SCAN_BUILD)/router SCAN_DEFINES=-DSCAN_RING_CLOCK

# List the chains, then shift through every one
# Only the simulator's exit 0 with the bench's own last line passes. The simulator's closing summary of warnings
# follows that line.
scan-run:
	@test -n "$(SCAN_NETLISTS)" && mkdir -p $(SCAN_OUT)
	@echo "scan: $(SCAN_TOP) from $(SCAN_NETLISTS)"
	@python3 scripts/cell_models.py $(addprefix --netlist ,$(SCAN_NETLISTS)) --models $(SCAN_MODELS) \
	  --own $(SCAN_OWN_MODELS) --output $(SCAN_OUT)/cells.v
	@python3 scripts/scan_chains.py $(SCAN_NETLISTS) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) \
	  --plusargs $(SCAN_OUT)/chains.txt | tee $(SCAN_OUT)/chains.log
	@start=$$SECONDS; status=0; \
	poppy sim -nospecify --threads $(THREADS) --top scan_shift_tb -GCHAINS=$(SCAN_CHAINS) \
	  -DSCAN_DUT=$(SCAN_TOP) $(SCAN_DEFINES) $(SCAN_BENCH) $(SCAN_NETLISTS) $(SCAN_OUT)/cells.v $(SCAN_OWN_MODELS) \
	  $(addprefix -v ,$(SCAN_MODELS)) $$(cat $(SCAN_OUT)/chains.txt) > $(SCAN_OUT)/shift.log 2>&1 || status=$$?; \
	grep -E '^(chain|scan: shifting|SCAN)|rror' $(SCAN_OUT)/shift.log | head -n 40; \
	echo "scan: simulator exit $$status after $$((SECONDS - start)) s, log $(SCAN_OUT)/shift.log"; \
	test $$status -eq 0 && test "$$(grep -v -e '^\s*$$' -e '^poppy: ' $(SCAN_OUT)/shift.log | tail -n 1)" = "SCAN PASS"

# Bad netlists from the tile's, one for each case
$(SCAN_BUILD)/selftest/%/router_tile.v: tests/cases/%.txt $(SCAN_TILE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_TILE_NETLIST) --top router_tile --chains 8 --mutate $< --output $@

# Pass only when the check fails on every bad netlist
scan-selftest: $(foreach case,$(SCAN_CASES),$(SCAN_BUILD)/selftest/$(basename $(notdir $(case)))/router_tile.v)
	@test -n "$(SCAN_CASES)" || { echo "scan-selftest: no cases"; exit 1; }
	@passed=0; \
	for netlist in $^; do \
	  name=$$(basename $$(dirname $$netlist)); \
	  if $(MAKE) -f $(SCAN_MAKEFILE) --no-print-directory scan-run SCAN_NETLISTS=$$netlist SCAN_TOP=router_tile \
	    SCAN_CHAINS=8 SCAN_OUT=$$(dirname $$netlist); then \
	    echo "scan-selftest: $$name passed the check, which must fail"; \
	  else \
	    echo "scan-selftest: $$name failed the check, as it must"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "scan-selftest: $$passed of $(words $^) bad netlists caught"; \
	test $$passed -eq $(words $^)
