# Floorplan and scan target checks of the placed levels

FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD := $(BUILD)/checks
CHECKS_TILE_DB ?= $(BUILD)/router_tile/final/router_tile.odb
CHECKS_TOP_DB ?= $(BUILD)/router/eco/router.odb
CHECKS_TILE_LEF ?= $(BUILD)/router_tile/final/router_tile.lef
CHECKS_RUN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/check_targets.tcl

.PHONY: checks checks-tile checks-top checks-selftest

checks: checks-tile checks-top

# Check each level's layout, read as DEF beside its database
checks-tile: $(CHECKS_TILE_DB) scripts/check_targets.tcl
	@mkdir -p $(CHECKS_BUILD)
	TARGETS_LEVEL=router_tile TARGETS_DEF=$(<:.odb=.def) $(CHECKS_RUN) 2>&1 | tee $(CHECKS_BUILD)/router_tile.log

checks-top: $(CHECKS_TOP_DB) scripts/check_targets.tcl
	@mkdir -p $(CHECKS_BUILD)
	TARGETS_LEVEL=router TARGETS_DEF=$(<:.odb=.def) TARGETS_TILE_LEF=$(CHECKS_TILE_LEF) $(CHECKS_RUN) 2>&1 | \
	  tee $(CHECKS_BUILD)/router.log

# Tile layout with clk on the north edge, which must fail
$(CHECKS_BUILD)/pin_moved.def: $(CHECKS_TILE_DB) tests/cases/checks_pin_moved.py
	@mkdir -p $(@D)
	python3 tests/cases/checks_pin_moved.py $(<:.odb=.def) $@

checks-selftest: $(CHECKS_BUILD)/pin_moved.def scripts/check_targets.tcl
	@echo "checks-selftest: a tile layout with clk on the north edge, which has to fail"
	if TARGETS_LEVEL=router_tile TARGETS_DEF=$< $(CHECKS_RUN) > $(CHECKS_BUILD)/pin_moved.log 2>&1; then \
	  echo "checks-selftest: FAIL, the check passed it"; exit 1; fi
	grep -E '^(FAIL|      )' $(CHECKS_BUILD)/pin_moved.log
	grep -q '^      clk on north' $(CHECKS_BUILD)/pin_moved.log
	@echo "checks-selftest: PASS, the moved pin was found"

# Flow gate of each routed level: unrouted nets, router DRC and slack that signoff/pending does not list
.PHONY: gate gate-tile gate-top gate-selftest
GATE := python3 scripts/flow_gate.py

gate: gate-tile gate-top

# The router's report of the last stage that routed each level
ifeq ($(PORT_ECO),1)
GATE_TILE_DRC := $(BUILD)/router_tile/ports/drc.rpt
ifneq ($(TOP_TRIM_SETTINGS),)
GATE_TOP_DRC := $(BUILD)/router/trim/drc.rpt
else
GATE_TOP_DRC := $(BUILD)/router/eco_ports/drc.rpt
endif
else
GATE_TILE_DRC := $(BUILD)/router_tile/eco/drc.rpt
GATE_TOP_DRC := $(BUILD)/router/eco/drc.rpt
endif

gate-tile:
	$(GATE) --level $(TILE_SIGNOFF) --def $(BUILD)/router_tile/final/router_tile.def --drc $(GATE_TILE_DRC) \
	  --log $(BUILD)/router_tile/final/final_SS.log $(BUILD)/router_tile/final/final_FF.log

gate-top:
	$(GATE) --level $(TOP_SIGNOFF) --def $(BUILD)/router/final/router.def --drc $(GATE_TOP_DRC) \
	  --log $(BUILD)/router/final/final.log

# A clean case passes; an unrouted net, an unlisted miss and an unlisted router DRC violation each fail;
# a violation that the pending list names passes
gate-selftest:
	$(GATE) --level gate_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_clean.drc \
	  --log tests/cases/flow_gate_met.log --pending tests/cases/none
	! $(GATE) --level gate_case --def tests/cases/flow_gate_unrouted.def --drc tests/cases/flow_gate_clean.drc \
	  --log tests/cases/flow_gate_met.log --pending tests/cases/none
	! $(GATE) --level gate_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_clean.drc \
	  --log tests/cases/flow_gate_missed.log --pending tests/cases/none
	! $(GATE) --level gate_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_violations.drc \
	  --log tests/cases/flow_gate_met.log --pending tests/cases/none
	$(GATE) --level gate_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_violations.drc \
	  --log tests/cases/flow_gate_met.log --pending tests/cases/flow_gate_pending
	$(GATE) --level gate_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_clean.drc \
	  --log tests/cases/flow_gate_missed.log --pending tests/cases/flow_gate_pending_flow_slack
	! $(GATE) --level other_case --def tests/cases/flow_gate_routed.def --drc tests/cases/flow_gate_clean.drc \
	  --log tests/cases/flow_gate_missed.log --pending tests/cases/flow_gate_pending_flow_slack
	@echo "gate-selftest: PASS, the four bad cases failed and the listed violation and flow-only miss passed"
