# Release 1.1: the tile's functional ECO and the top on the ECO tile

TILE_ECO := $(BUILD)/router_tile_eco
TOP_ECO := $(BUILD)/router_eco
TILE_ECO_RTL = $(call design_files,designs/router_tile_eco.json)
ECO_LEF := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
ECO_PNR = laypnr -threads $(THREADS) -no_splash -exit -log $(@D)/$(notdir $(@D)).log

.PHONY: tile-eco-synth tile-eco-layout tile-eco-final tile-eco-gds

tile-eco-synth: $(TILE_ECO)/synth/router_tile.v
tile-eco-layout: $(TILE_ECO)/eco/router_tile.odb
tile-eco-final: $(foreach corner,$(TILE_CORNERS),$(TILE_ECO)/final/router_tile_$(corner).lib)
tile-eco-gds: $(TILE_ECO)/final/router_tile.gds

# Synthesis of the patched RTL, with the script and constraints of the 1.0 tile
$(TILE_ECO)/synth/router_tile.v: $(ECO_SRC)/applied $(call stamp,tools/synth.tcl $(TILE_SDC))
	@mkdir -p $(@D)
	gatesyn lint --top router_tile --ours tb/models/asap7_cells.sv $(TILE_ECO_RTL)
	SYNTH_TOP=router_tile SYNTH_OUT=$(@D) SYNTH_SDC=$(TILE_SDC) SYNTH_SOURCES="$(TILE_ECO_RTL)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl 2>&1 | tee $(@D)/synth.log

# The changed cones as database edits on the signed-off tile
$(TILE_ECO)/eco/edits.tcl: $(TILE_ECO)/synth/router_tile.v $(TILE_BUILD)/final/router_tile.v \
  $(call stamp,scripts/eco_cones.py eco/tile_registers.txt)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --new $< --db $(TILE_BUILD)/final/router_tile.v --registers eco/tile_registers.txt \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --tcl $@ --report $(@D)/cones.txt

# Place, route and repair the new cells on the signed-off layout
$(TILE_ECO)/eco/router_tile.odb: $(TILE_ECO)/eco/edits.tcl $(TILE_BUILD)/eco/router_tile.odb \
  $(call stamp,flow/router_tile/functional_eco.tcl $(TILE_FLOW))
	TILE_BUILD=$(TILE_ECO) ECO_START_DB=$(TILE_BUILD)/eco/router_tile.odb $(ECO_PNR) flow/router_tile/functional_eco.tcl

# Final layout, netlist, extracted timing and views, one corner a session, by the 1.0 stage
$(TILE_ECO)/views/router_tile.view.sdc: $(TILE_BUILD)/views/router_tile.view.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TILE_ECO)/final/router_tile_%.lib: $(TILE_ECO)/eco/router_tile.odb $(TILE_ECO)/views/router_tile.view.sdc \
  $(call stamp,flow/router_tile/final.tcl $(TILE_FLOW))
	@mkdir -p $(@D)
	TILE_BUILD=$(TILE_ECO) TILE_CORNER=$* laypnr -threads $(THREADS) -no_splash -exit -log $(@D)/final_$*.log \
	  flow/router_tile/final.tcl

$(TILE_ECO)/final/router_tile.gds: $(TILE_ECO)/final/router_tile_SS.lib $(call stamp,flow/lib/gds.py)
	klayout -zz -r flow/lib/gds.py -rd def_file=$(TILE_ECO)/final/router_tile.def -rd gds_file=$@

$(TILE_ECO)/final/router_tile.lef: $(TILE_ECO)/final/router_tile_SS.lib
	@test -f $@
