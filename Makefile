# Ironbridge-RTR router

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
STAMP := scripts/content_stamp

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/router_tile.json)
TOP_RTL := $(call design_files,designs/router.json)

.PHONY: help
help:
	@echo "make model        protocol models and the static path-shape check (outside CI)"
	@echo "make bench        every testbench run on the RTL"
	@echo "make throughput   workload throughput at D = 4 and D = 2"
	@echo "make xcheck       four-state run: no unknown control output after reset"
	@echo "make tile         the tile through placement"
	@echo "make top          the top through placement and global route"
	@echo "make checks       the project's own floorplan and scan target checks"
	@echo "make early        sign-off's early checks on each placed level"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

-include model/model.mk
include scripts/checks.mk
include scripts/own.mk
include $(wildcard tools/*.mk)
