#!/usr/bin/env bash
# Build and sign off the derivative at D = 4

set -uo pipefail

out=build/d4/signoff_all
mkdir -p "$out"
source scripts/signoff_steps.sh

# Release 1.1's sources with the derivative's patches, then the tile to GDS
make_step d4-source eco-src d4-src
make_step d4-flow-tile d4-tile d4-tile-final d4-tile-gds d4-tile-route

# Tile sign-off beside the top's layout and the bench runs on the derivative's RTL
signoff_level router_tile_d4 &
tile_signoff=$!
make_step d4-flow-top d4-top
make_step d4-bench d4-bench
make_step identity-cycle identity-cycle
make_step d4-xcheck d4-xcheck
wait $tile_signoff || true
signoff_passed router_tile_d4

# Top sign-off, with flat timing and the own checks of the derivative's layouts beside it
signoff_level router_d4 &
top_signoff=$!
make_step d4-flat-timing d4-flat-timing
make_step d4-checks d4-checks
make_step d4-scan d4-scan
make_step d4-equiv d4-equiv
make_step d4-gate d4-gate
make_step d4-early d4-tile-early d4-top-early
wait $top_signoff || true
signoff_passed router_d4

# Drops of both levels at each tile instance, from the two sign-off runs
make_step d4-ir-sum d4-ir-sum
make_step d4-ir-maps d4-ir-maps

finish
