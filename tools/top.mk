# Router top through placement and global route

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD := $(BUILD)/router
TOP_VIEWS ?= $(BUILD)/router_tile/views
TOP_FLOW := flow/router/setup.tcl tools/router_pnr.tcl constraints/router.func.sdc
TOP_PNR = laypnr -threads $(THREADS) -no_splash -exit

# Every stage reads its inputs from these
export ROUTER_BUILD := $(TOP_BUILD)
export ROUTER_SDC := constraints/router.func.sdc
export ROUTER_NETLIST := $(TOP_BUILD)/synth/router.v
export ROUTER_TOOL_SETTINGS := tools/router_pnr.tcl
export ROUTER_POWER_SOURCES ?= $(TOP_BUILD)/grid/router_power.toml
export TILE_LEF := $(TOP_VIEWS)/router_tile.lef
export TILE_LIB := $(TOP_VIEWS)/router_tile_SS.lib

# Slow corner, LVT cells first, the tile's view last
TOP_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ROUTER_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(TOP_LIBERTY_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*)) $(TILE_LIB)
export ROUTER_RTL := $(TOP_RTL)

.PHONY: top top-synth top-floorplan top-grid top-bumps top-place top-route top-picture top-early

top: top-route top-bumps top-picture

top-synth: $(TOP_BUILD)/synth/router.v
top-floorplan: $(TOP_BUILD)/floorplan/router.odb
top-grid: $(TOP_BUILD)/grid/router.odb
top-bumps: $(ROUTER_POWER_SOURCES)
top-place: $(TOP_BUILD)/place/router.odb
top-route: $(TOP_BUILD)/groute/router.odb
top-picture: $(TOP_BUILD)/router_placed.png

# Synthesis, with the tile as a black box timed by its view
$(TOP_BUILD)/synth/router.v: $(TOP_RTL) constraints/router.func.sdc $(TILE_LIB) tools/router_synth.tcl
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/router_synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

# Floorplan, power grid and bump sources
$(TOP_BUILD)/floorplan/router.odb: $(TOP_BUILD)/synth/router.v $(TILE_LEF) flow/router/floorplan.tcl $(TOP_FLOW)
	@mkdir -p $(@D)
	$(TOP_PNR) flow/router/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; false)
	grep '^floorplan:' $(@D)/floorplan.log

$(TOP_BUILD)/grid/router.odb: $(TOP_BUILD)/floorplan/router.odb flow/router/grid.tcl $(TOP_FLOW)
	@mkdir -p $(@D)
	$(TOP_PNR) flow/router/grid.tcl > $(@D)/grid.log 2>&1 || (tail -20 $(@D)/grid.log; false)
	grep '^grid:' $(@D)/grid.log

$(ROUTER_POWER_SOURCES): $(TOP_BUILD)/grid/router.odb flow/router/bumps.tcl
	$(TOP_PNR) flow/router/bumps.tcl > $(TOP_BUILD)/grid/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/grid/bumps.log; false)
	grep '^bumps:' $(TOP_BUILD)/grid/bumps.log

# Placement and global route
$(TOP_BUILD)/place/router.odb: $(TOP_BUILD)/grid/router.odb flow/router/place.tcl $(TOP_FLOW)
	@mkdir -p $(@D)
	$(TOP_PNR) flow/router/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	grep -E '^(place:|worst slack|tns)' $(@D)/place.log

$(TOP_BUILD)/groute/router.odb: $(TOP_BUILD)/place/router.odb flow/router/groute.tcl $(TOP_FLOW)
	@mkdir -p $(@D)
	$(TOP_PNR) flow/router/groute.tcl > $(@D)/groute.log 2>&1 || (tail -20 $(@D)/groute.log; false)
	grep -E '^(groute:|worst slack|tns)' $(@D)/groute.log
	grep 'GRT-9038' $(@D)/groute.log | tail -1

# Picture of the placed top
$(TOP_BUILD)/router_placed.png: $(TOP_BUILD)/place/router.odb flow/router/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/place/router.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/router/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || \
	  (tail -20 $(TOP_BUILD)/picture.log; false)

# Sign-off's early checks on the placed top
top-early: $(TOP_BUILD)/place/router.odb
	signoff run signoff/router.toml --early $(TOP_BUILD)/place/router.def --out $(TOP_BUILD)/early
