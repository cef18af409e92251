# Derivative at D = 4

D4_BUILD := $(BUILD)/d4
D4_SRC := $(D4_BUILD)/src
D4_PATCHES := $(sort $(wildcard d4/*.patch))
D4_DEFINES := ROUTER_BUFFER_DEPTH=4

.PHONY: d4-src signoff-d4

d4-src: $(D4_SRC)/applied

# Copy release 1.1's RTL and bench, then apply the derivative's own patches in name order
$(D4_SRC)/applied: $(ECO_SRC)/applied $(call stamp,$(D4_PATCHES))
	rm -rf $(D4_SRC)
	mkdir -p $(D4_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(D4_SRC)/
	for patch in $(D4_PATCHES); do \
	  echo "d4: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(D4_SRC) -p1 < $$patch; \
	done
	printf '%s\n' $(ECO_PATCHES) $(D4_PATCHES) > $@

# Any target of the 1.x flow and checks, run on the derivative in its own build folder: d4-tile-final, d4-top,
# d4-bench, d4-checks and so on
# The bench runs of the derivative: release 1.1's and those of the link port and output VC repairs
D4_SIM_RUNS = $(SIM_RUNS) link_fall link_session fairness slow_clock

D4_SIM_RTL = $(D4_SRC)/rtl/router_pkg.sv $(filter-out $(D4_SRC)/rtl/router_pkg.sv,$(patsubst rtl/%,$(D4_SRC)/rtl/%,$(wildcard rtl/*.sv)))
D4_MAKE = $(MAKE) --no-print-directory BUILD=$(D4_BUILD) RTL_DEFINES=$(D4_DEFINES) \
  TILE_RTL="$(call design_files,designs/router_tile_d4.json)" TOP_RTL="$(call design_files,designs/router_d4.json)" \
  TILE_SIGNOFF=router_tile_d4 TOP_SIGNOFF=router_d4 ROUTER_POWER_SOURCES=signoff/router_d4_power.toml \
  TOP_GDS_SCRIPT=flow/lib/gds_merge.py TILE_SETTINGS=d4/tile.tcl ROUTER_SETTINGS=d4/top.tcl TOP_TRIM_SETTINGS=d4/top_trim.tcl PORT_ECO=1 SIM_DIR=$(D4_BUILD)/tb SIM_RTL="$(D4_SIM_RTL)" SIM_RUNS="$(D4_SIM_RUNS)" \
  SIM_BENCH="$(D4_SRC)/tb/models/asap7_cells.sv $(D4_SRC)/tb/router_ref_pkg.sv $(D4_SRC)/tb/router_tb.sv" \
  IR_TOP=$(BUILD)/signoff/router_d4/ir IR_TILE=$(BUILD)/signoff/router_tile_d4/ir

d4-%: $(D4_SRC)/applied
	$(D4_MAKE) $*

# Both levels of the derivative to GDS, each signed off whole, and the own checks of its layouts
signoff-d4:
	THREADS=$(THREADS) scripts/d4_signoff.sh

# Hand-off views of the derivative from its final layouts and sign-off runs, with a manifest that names it
.PHONY: handoff-d4
handoff-d4:
	$(MAKE) --no-print-directory handoff HANDOFF=$(D4_BUILD)/handoff HANDOFF_WORK=$(D4_BUILD)/handoff_work \
	  HANDOFF_RELEASE=derivative-d4 HANDOFF_TILE_FINAL=$(D4_BUILD)/router_tile/final \
	  HANDOFF_TOP_FINAL=$(D4_BUILD)/router/final HANDOFF_TILE_SIGNOFF=$(BUILD)/signoff/router_tile_d4 \
	  HANDOFF_TOP_SIGNOFF=$(BUILD)/signoff/router_d4

# The derivative's top view against flat timing of its layouts at the reset and ring pins, on the views of
# handoff-d4 (D4_HANDOFF and D4_HANDOFF_WORK point at views built elsewhere)
D4_HANDOFF ?= $(D4_BUILD)/handoff
D4_HANDOFF_WORK ?= $(D4_BUILD)/handoff_work

.PHONY: handoff-arcs-d4
handoff-arcs-d4:
	$(MAKE) --no-print-directory handoff-arcs HANDOFF=$(D4_HANDOFF) HANDOFF_WORK=$(D4_HANDOFF_WORK) \
	  HANDOFF_TILE_FINAL=$(D4_BUILD)/router_tile/final HANDOFF_TOP_FINAL=$(D4_BUILD)/router/final

# Layout pictures of the derivative for the documents, generated from its final layouts
.PHONY: doc-images-d4
doc-images-d4: doc/images/router_d4.png doc/images/router_tile_d4.png

doc/images/router_d4.png: $(D4_BUILD)/router/final/router.def flow/router/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 TILE_LEF=$(D4_BUILD)/router_tile/final/router_tile.lef \
	  FLOW_HOME=/opt/orfs/flow QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/router/picture.tcl

doc/images/router_tile_d4.png: $(D4_BUILD)/router_tile/final/router_tile.def flow/router_tile/picture.tcl
	TILE_DEF=$< TILE_PICTURE=$@ PICTURE_WIDTH=600 FLOW_HOME=/opt/orfs/flow QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/router_tile/picture.tcl
