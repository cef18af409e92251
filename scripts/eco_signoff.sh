#!/usr/bin/env bash
# Build release 1.1 on the 1.0 databases and sign off both levels

set -uo pipefail

out=build/eco/signoff_all
mkdir -p "$out"
source scripts/signoff_steps.sh

# Patched RTL of each level, as its ECO design file lists it
design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# The 1.0 databases where they are missing, then the ECO of the tile and the top on it
make_step flow-1.0 tile-final tile-gds top
make_step release-1.0 release-1.0-check
make_step eco-source eco-src
tile_rtl=$(design_files designs/router_tile_eco.json)
top_rtl=$(design_files designs/router_eco.json)
make_step eco-tile tile-eco-final tile-eco-gds
make_step eco-top top-eco-final top-eco-gds
make_step eco-top-unchanged eco-top-unchanged

# Tile sign-off beside the bench runs on the patched RTL and the generator's check
signoff_level router_tile_eco &
tile_signoff=$!
make_step eco-bench eco-bench
make_step lfsr-check lfsr-check
make_step eco-seed-mutants eco-seed-mutants
make_step xcheck xcheck SIM_DIR=build/eco/tb \
  SIM_RTL="build/eco/src/rtl/router_pkg.sv $(ls build/eco/src/rtl/*.sv | grep -v router_pkg.sv | tr '\n' ' ')"
wait $tile_signoff || true
signoff_passed router_tile_eco

# Top sign-off, with flat timing and the own checks of the ECO layouts beside it
signoff_level router_eco &
top_signoff=$!
make_step flat-timing flat-timing FLAT_BUILD=build/eco/flat FLAT_TOP_FINAL=build/router_eco/final \
  FLAT_TILE_FINAL=build/router_tile_eco/final
make_step checks checks CHECKS_BUILD=build/eco/checks CHECKS_TILE_DB=build/router_tile_eco/final/router_tile.odb \
  CHECKS_TOP_DB=build/router_eco/eco/router.odb CHECKS_TILE_LEF=build/router_tile_eco/final/router_tile.lef
make_step scan scan SCAN_BUILD=build/eco/scan SCAN_TILE_FINAL=build/router_tile_eco/final \
  SCAN_TILE_NETLIST=build/router_tile_eco/final/router_tile.v SCAN_TOP_NETLIST=build/router_eco/final/router.v
make_step equiv equiv EQUIV_BUILD=build/eco/eqcheck EQUIV_TILE_SYNTH=build/router_tile_eco/synth/router_tile.v \
  EQUIV_TILE_DB=build/router_tile_eco/final/router_tile.odb EQUIV_TOP_DB=build/router_eco/eco/router.odb \
  EQUIV_TILE_RTL="$tile_rtl" EQUIV_TOP_RTL="$top_rtl"
wait $top_signoff || true
signoff_passed router_eco

# Drops of both levels at each tile instance, from the two sign-off runs
make_step ir-sum ir-sum IR_BUILD=build/eco/ir IR_TOP=build/signoff/router_eco/ir \
  IR_TILE=build/signoff/router_tile_eco/ir
make_step ir-maps ir-maps IR_BUILD=build/eco/ir IR_TOP=build/signoff/router_eco/ir \
  IR_TILE=build/signoff/router_tile_eco/ir FLAT_TOP_FINAL=build/router_eco/final

finish
