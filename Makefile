# Ironbridge-RTR router

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
STAMP := scripts/content_stamp

# A committed input enters a rule through its content stamp, which changes only when the input's content does,
# so that a checkout or a copy with new dates redoes no stage
stamp = $(addprefix $(BUILD)/stamps/,$(addsuffix .stamp,$(1)))
$(BUILD)/stamps/%.stamp: % FORCE
	@$(STAMP) $@ $<
.PHONY: FORCE
FORCE:

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/router_tile.json)
TOP_RTL := $(call design_files,designs/router.json)

.PHONY: help
help:
	@echo "make model          protocol models and the static path-shape check (outside CI)"
	@echo "make mutant-proofs  proofs for the surviving mutants that no test can catch (outside CI)"
	@echo "make bench          every testbench run on the RTL"
	@echo "make throughput     workload throughput at D = 4 and D = 2"
	@echo "make xcheck         four-state run: no unknown control output after reset"
	@echo "make tile           the tile through placement, with its picture and early views"
	@echo "make tile-final     the tile through routing and ECO, with its views (tile-gds: its GDS)"
	@echo "make top            the top through routing and ECO to GDS, on the tile's final views"
	@echo "make early          sign-off's early checks on each placed level"
	@echo "make checks         the project's own floorplan and scan target checks"
	@echo "make scan           shifts through every scan chain of both routed levels"
	@echo "make equiv          equivalence of both routed netlists to the RTL"
	@echo "make flat-timing    the top timed through its tiles' netlists, each mode and corner"
	@echo "make ir-sum         both levels' drops summed at each tile instance (ir-maps: their maps)"
	@echo "make gate           unrouted nets, router DRC and slack of both routed levels"
	@echo "make ci             what CI runs"
	@echo "make signoff        every level to GDS, tile first, then sign-off at each level and the own checks"
	@echo "                    (RELEASE=1: sign-off with the release bars)"
	@echo "make eco-src        release 1.1: the RTL and bench with the patches of eco/ applied, in build/eco/src"
	@echo "make eco-bench      every testbench run on the patched RTL"
	@echo "make lfsr-check     the draw generator's figures, enumerated"
	@echo "make release-1.0-check  the rebuilt 1.0 layouts and netlists against the release's hashes"
	@echo "make eco-seed-mutants  the seed mutants of release 1.0 on the patched RTL, each to be caught by the bench"
	@echo "make eco-signoff    release 1.1: the 1.0 databases where missing, the ECO of both levels, sign-off of"
	@echo "                    each with its ECO configuration and the own checks of the ECO layouts (RELEASE=1 too)"
	@echo "make handoff        hand-off views of both levels, IR maps and manifest, each view read back"
	@echo "make handoff-selftest  bad views, each of which must fail its hand-off check"
	@echo "make handoff-arcs   the top's view against flat timing at its reset and ring pins, SS and FF"
	@echo "make d4-src         derivative at D = 4: release 1.1's RTL and bench with the patches of d4/, in build/d4/src"
	@echo "make d4-TARGET      any target above on the derivative, in build/d4 (d4-tile-final, d4-top, d4-bench, ...)"
	@echo "make identity-cycle the cycle in which an IDENTITY write takes effect, checked by the bench at D = 3 and 4"
	@echo "                    (identity-cycle-selftest: a copy that takes it one cycle late, which must fail)"
	@echo "make signoff-d4     the derivative's two levels to GDS, sign-off at each and the own checks of its layouts"
	@echo "                    (RELEASE=1: sign-off with the release bars)"
	@echo "make handoff-d4     the derivative's hand-off views and manifest, from its layouts and sign-off runs"
	@echo "make handoff-arcs-d4  the derivative's top view against flat timing at its reset and ring pins"
	@echo "make depth-range    the derivative's bench at D = 2, 3 and 5, each workload against its throughput target"
	@echo "make link-depth     the derivative's bench against far ends of another depth (D = 4 with 3, D = 3 with 4)"
	@echo "                    (depth-range-selftest, link-depth-selftest, credit-beyond-selftest: bad inputs that must fail)"
	@echo "make doc-images-d4  the derivative's layout pictures in doc/images"

-include model/model.mk
include tests/formal/formal.mk
include scripts/checks.mk
include scripts/own.mk
include scripts/handoff.mk
include scripts/eco.mk
include scripts/d4.mk
include scripts/identity.mk
include $(wildcard tools/*.mk)

.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Sign-off's early checks of each placed level
.PHONY: early
early: tile-early top-early

# Both levels from their sources to GDS, each signed off whole, and the own checks of the final layouts
.PHONY: signoff
signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) scripts/signoff.sh

# Release 1.1: the ECO on the 1.0 databases, signed off at each level, and the own checks of its layouts
.PHONY: eco-signoff
eco-signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) scripts/eco_signoff.sh

# Layout pictures for the documents, generated from the final layouts
.PHONY: doc-images
doc-images: doc/images/router.png doc/images/router_tile.png doc/images/router_tile_eco.png

doc/images/router.png: $(BUILD)/router/final/router.def flow/router/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 TILE_LEF=$(BUILD)/router_tile/final/router_tile.lef \
	  FLOW_HOME=/opt/orfs/flow QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/router/picture.tcl

doc/images/router_tile_eco.png: $(BUILD)/router_tile_eco/final/router_tile.def flow/router_tile/eco_picture.tcl
	TILE_DEF=$< TILE_PICTURE=$@ PICTURE_WIDTH=600 FLOW_HOME=/opt/orfs/flow QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/router_tile/eco_picture.tcl

doc/images/router_tile.png: $(BUILD)/router_tile/final/router_tile.def flow/router_tile/picture.tcl
	TILE_DEF=$< TILE_PICTURE=$@ PICTURE_WIDTH=600 FLOW_HOME=/opt/orfs/flow QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/router_tile/picture.tcl
