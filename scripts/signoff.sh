#!/usr/bin/env bash
# Build and sign off both levels

set -uo pipefail

out=build/signoff_all
mkdir -p "$out"
source scripts/signoff_steps.sh

# Tile to GDS, then its sign-off beside the top's layout
make_step flow-tile tile-final tile-gds tile-picture
signoff_level router_tile &
tile_signoff=$!
make_step flow-top top
make_step release-1.0 release-1.0-check
wait $tile_signoff || true
signoff_passed router_tile

# Top sign-off, with flat timing and the own checks of the routed layouts beside it
signoff_level router &
top_signoff=$!
make_step flat-timing flat-timing
make_step checks checks
make_step scan scan
make_step equiv equiv
make_step xcheck xcheck
wait $top_signoff || true
signoff_passed router

# Drops of both levels at each tile instance, from the two sign-off runs
make_step ir-sum ir-sum
make_step ir-maps ir-maps

finish
