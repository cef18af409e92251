# Router top from synthesis to the routed layout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BUILD ?= $(BUILD)/router
# With PORT_ECO, the layout is made on the tile's views from before its port buffers, and the port ECO and the
# final stage read the tile's final views
ifeq ($(PORT_ECO),1)
TOP_VIEWS ?= $(BUILD)/router_tile/top_views
else
TOP_VIEWS ?= $(BUILD)/router_tile/final
endif
TOP_FINAL_VIEWS := $(BUILD)/router_tile/final
TOP_FLOW = flow/router/setup.tcl flow/lib/extract.tcl tools/router_pnr.tcl constraints/router.func.sdc $(ROUTER_SETTINGS)
TOP_PNR = laypnr -threads $(THREADS) -no_splash -exit

# Every stage reads its inputs from these
export ROUTER_BUILD := $(TOP_BUILD)
export ROUTER_SDC := constraints/router.func.sdc
export ROUTER_NETLIST := $(TOP_BUILD)/synth/router.v
export ROUTER_TOOL_SETTINGS := tools/router_pnr.tcl
export ROUTER_POWER_SOURCES := signoff/router_power.toml
export TILE_LEF := $(TOP_VIEWS)/router_tile.lef
export TILE_LIB := $(TOP_VIEWS)/router_tile_SS.lib
export TILE_LIB_FAST := $(TOP_VIEWS)/router_tile_FF.lib

# Slow corner, LVT cells first, the tile's view last
TOP_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ROUTER_LIBERTY := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(TOP_LIBERTY_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*)) $(TILE_LIB)
export ROUTER_RTL := $(TOP_RTL)
TOP_SIGNOFF ?= router
ROUTER_SETTINGS ?=
export ROUTER_SETTINGS
# The 1.0 top streams its GDS by the first script; later builds merge each kit cell once under its own name
TOP_GDS_SCRIPT ?= flow/lib/gds.py

# Run a layout stage with its log beside its results, and show the lines that it reports
define top_stage
	@mkdir -p $(@D)
	@echo "top: $(1)"
	/usr/bin/time -f "$(1): wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(TOP_PNR) flow/router/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; false)
	cat $(@D)/time.txt
endef

.PHONY: top top-synth top-floorplan top-grid top-bumps top-place top-scan top-clock top-global-route
.PHONY: top-route top-eco top-final top-gds top-picture top-early

top: top-gds top-bumps top-picture

top-synth: $(TOP_BUILD)/synth/router.v
top-floorplan: $(TOP_BUILD)/floorplan/router.odb
top-grid: $(TOP_BUILD)/grid/router.odb
top-bumps: $(ROUTER_POWER_SOURCES)
top-place: $(TOP_BUILD)/place/router.odb
top-scan: $(TOP_BUILD)/scan/router.odb
top-clock: $(TOP_BUILD)/clock/router.odb
top-global-route: $(TOP_BUILD)/global_route/router.odb
top-route: $(TOP_BUILD)/detail_route/router.odb
top-eco: $(TOP_BUILD)/eco/router.odb
top-final: $(TOP_BUILD)/final/router.def
top-gds: $(TOP_BUILD)/final/router.gds
top-picture: $(TOP_BUILD)/router_placed.png $(TOP_BUILD)/router_routed.png

# Synthesis, with the tile as a black box timed by its view
$(TOP_BUILD)/synth/router.v: $(TILE_LIB) $(call stamp,$(TOP_RTL) constraints/router.func.sdc tools/router_synth.tcl)
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/router_synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

# Floorplan with the scan flops, power grid and bump sources
$(TOP_BUILD)/floorplan/router.odb: $(TOP_BUILD)/synth/router.v $(TILE_LEF) $(call stamp,flow/router/floorplan.tcl flow/lib/scan.tcl $(TOP_FLOW))
	$(call top_stage,floorplan)
	grep -E '^(floorplan|scan):' $(@D)/floorplan.log

$(TOP_BUILD)/grid/router.odb: $(TOP_BUILD)/floorplan/router.odb $(call stamp,flow/router/grid.tcl $(TOP_FLOW))
	$(call top_stage,grid)
	grep '^grid:' $(@D)/grid.log

$(ROUTER_POWER_SOURCES): $(TOP_BUILD)/grid/router.odb $(call stamp,flow/router/bumps.tcl)
	$(TOP_PNR) flow/router/bumps.tcl > $(TOP_BUILD)/grid/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/grid/bumps.log; false)
	grep '^bumps:' $(TOP_BUILD)/grid/bumps.log

# Placement, scan chains and clock tree
$(TOP_BUILD)/place/router.odb: $(TOP_BUILD)/grid/router.odb $(call stamp,flow/router/place.tcl $(TOP_FLOW))
	$(call top_stage,place)
	grep -E '^(place:|worst slack|tns)' $(@D)/place.log

$(TOP_BUILD)/scan/router.odb: $(TOP_BUILD)/place/router.odb $(call stamp,flow/router/scan.tcl flow/lib/scan.tcl $(TOP_FLOW))
	$(call top_stage,scan)
	grep -E '^(scan:|worst slack|tns)' $(@D)/scan.log

$(TOP_BUILD)/clock/router.odb: $(TOP_BUILD)/scan/router.odb $(TILE_LIB_FAST) $(call stamp,flow/router/clock.tcl $(TOP_FLOW))
	$(call top_stage,clock)
	grep -E '^(clock:|worst slack|tns)' $(@D)/clock.log

# Global and detailed route
$(TOP_BUILD)/global_route/router.odb: $(TOP_BUILD)/clock/router.odb $(call stamp,flow/router/global_route.tcl $(TOP_FLOW))
	$(call top_stage,global_route)
	grep -E '^(global_route:|worst slack|tns)' $(@D)/global_route.log

$(TOP_BUILD)/detail_route/router.odb: $(TOP_BUILD)/global_route/router.odb $(call stamp,flow/router/detail_route.tcl $(TOP_FLOW))
	$(call top_stage,detail_route)
	grep -E '^(detail_route:|worst slack|tns)' $(@D)/detail_route.log

# Timing ECO on the routed top
$(TOP_BUILD)/eco/router.odb: $(TOP_BUILD)/detail_route/router.odb $(call stamp,flow/router/eco.tcl $(TOP_FLOW))
	$(call top_stage,eco)
	grep -E '^(eco:|worst slack|tns)' $(@D)/eco.log

# Final layout, netlist and timing on extracted wires at both corners
ifeq ($(PORT_ECO),1)
# Port ECO: the routed top's ECO again on the tile's final views, which add the tile's port buffers
TOP_FINAL_TILE = TILE_LEF=$(TOP_FINAL_VIEWS)/router_tile.lef TILE_LIB=$(TOP_FINAL_VIEWS)/router_tile_SS.lib \
  TILE_LIB_FAST=$(TOP_FINAL_VIEWS)/router_tile_FF.lib

$(TOP_BUILD)/eco_ports/router.odb: $(TOP_BUILD)/eco/router.odb $(TOP_FINAL_VIEWS)/router_tile_SS.lib \
  $(TOP_FINAL_VIEWS)/router_tile_FF.lib $(call stamp,flow/router/eco.tcl $(TOP_FLOW))
	@mkdir -p $(@D)
	@echo "top: eco_ports"
	$(TOP_FINAL_TILE) ROUTER_ECO_FROM=$(TOP_BUILD)/eco ROUTER_ECO_DIR=$(@D) \
	  /usr/bin/time -f "eco_ports: wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(TOP_PNR) flow/router/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; false)
	cat $(@D)/time.txt
	grep -E '^(eco:|worst slack|tns)' $(@D)/eco.log

# Hold buffer trim on the link inputs into the tiles, where the settings file of TOP_TRIM_SETTINGS asks for it
ifneq ($(TOP_TRIM_SETTINGS),)
TOP_FINAL_FROM := trim
$(TOP_BUILD)/trim/router.odb: $(TOP_BUILD)/eco_ports/router.odb \
  $(call stamp,flow/router/trim.tcl flow/lib/extract.tcl $(TOP_TRIM_SETTINGS) $(TOP_FLOW))
	@mkdir -p $(@D)
	@echo "top: trim"
	$(TOP_FINAL_TILE) ROUTER_TRIM_FROM=$(TOP_BUILD)/eco_ports ROUTER_TRIM_SETTINGS=$(TOP_TRIM_SETTINGS) \
	  /usr/bin/time -f "trim: wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(TOP_PNR) flow/router/trim.tcl > $(@D)/trim.log 2>&1 || (tail -20 $(@D)/trim.log; false)
	cat $(@D)/time.txt
	grep -E '^(trim:|worst slack|tns)' $(@D)/trim.log
else
TOP_FINAL_FROM := eco_ports
endif

$(TOP_BUILD)/final/router.def: $(TOP_BUILD)/$(TOP_FINAL_FROM)/router.odb $(call stamp,flow/router/final.tcl $(TOP_FLOW))
	@mkdir -p $(@D)
	@echo "top: final"
	$(TOP_FINAL_TILE) ROUTER_FINAL_FROM=$(TOP_BUILD)/$(TOP_FINAL_FROM) \
	  /usr/bin/time -f "final: wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(TOP_PNR) flow/router/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; false)
	cat $(@D)/time.txt
	grep -E '^(final:|worst slack|tns)' $(@D)/final.log
else
$(TOP_BUILD)/final/router.def: $(TOP_BUILD)/eco/router.odb $(call stamp,flow/router/final.tcl $(TOP_FLOW))
	$(call top_stage,final)
	grep -E '^(final:|worst slack|tns)' $(@D)/final.log
endif

# Pictures of the placed and the routed top
top_picture = PICTURE_DEF=$(1) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/router/picture.tcl > $(@:.png=.log) 2>&1 || \
	  (tail -20 $(@:.png=.log); false)

$(TOP_BUILD)/router_placed.png: $(TOP_BUILD)/place/router.odb $(call stamp,flow/router/picture.tcl)
	$(call top_picture,$(TOP_BUILD)/place/router.def)

$(TOP_BUILD)/router_routed.png: $(TOP_BUILD)/detail_route/router.odb $(call stamp,flow/router/picture.tcl)
	$(call top_picture,$(TOP_BUILD)/detail_route/router.def)

# Sign-off's early checks on the placed top
top-early: $(TOP_BUILD)/place/router.odb
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP_BUILD)/place/router.def --out $(TOP_BUILD)/early

# GDS of the final top, with the tile's layout streamed in
$(TOP_BUILD)/final/router.gds: $(TOP_BUILD)/final/router.def $(TILE_BUILD)/final/router_tile.gds $(call stamp,$(TOP_GDS_SCRIPT))
	klayout -zz -r $(TOP_GDS_SCRIPT) -rd def_file=$(TOP_BUILD)/final/router.def -rd gds_file=$@ \
	  -rd macro_lef=$(TOP_FINAL_VIEWS)/router_tile.lef -rd macro_gds=$(TILE_BUILD)/final/router_tile.gds
