# Release 1.1: the 1.0 top on the ECO tile's views and GDS, its own layout unchanged

TOP_ECO := $(BUILD)/router_eco
TOP_ECO_VIEWS := $(BUILD)/router_tile_eco/final

.PHONY: top-eco-final top-eco-gds

top-eco-final: $(TOP_ECO)/final/router.def
top-eco-gds: $(TOP_ECO)/final/router.gds

# The signed-off top's routed database and its DEF are the start
$(TOP_ECO)/eco/router.odb: $(TOP_BUILD)/eco/router.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/eco/router.def $(@D)/router.def
	cp $< $@

# Final timing, netlist and parasitics of the unchanged layout on the new tile's views
$(TOP_ECO)/final/router.def: $(TOP_ECO)/eco/router.odb $(TOP_ECO_VIEWS)/router_tile_SS.lib $(TOP_ECO_VIEWS)/router_tile_FF.lib \
  $(call stamp,flow/router/final.tcl $(TOP_FLOW))
	@mkdir -p $(@D)
	ROUTER_BUILD=$(TOP_ECO) TILE_LEF=$(TOP_ECO_VIEWS)/router_tile.lef TILE_LIB=$(TOP_ECO_VIEWS)/router_tile_SS.lib \
	  TILE_LIB_FAST=$(TOP_ECO_VIEWS)/router_tile_FF.lib $(TOP_PNR) flow/router/final.tcl > $(@D)/final.log 2>&1 \
	  || (tail -20 $(@D)/final.log; false)
	grep -E '^(final:|worst slack|tns)' $(@D)/final.log

# GDS of the top with the ECO tile's layout merged in, each kit cell once under its own name
$(TOP_ECO)/final/router.gds: $(TOP_ECO)/final/router.def $(TOP_ECO_VIEWS)/router_tile.gds $(call stamp,flow/lib/gds_merge.py)
	klayout -zz -r flow/lib/gds_merge.py -rd def_file=$(TOP_ECO)/final/router.def -rd gds_file=$@ \
	  -rd macro_lef=$(TOP_ECO_VIEWS)/router_tile.lef -rd macro_gds=$(TOP_ECO_VIEWS)/router_tile.gds
