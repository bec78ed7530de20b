#!/bin/sh
# Packing with the pin constraints and the block RAM sites, as run in CI
set -eu

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/flow/fpga_top.json \
    --lpf fpga/pins/lvds.lpf --lpf fpga/pins/other.lpf \
    --pre-pack scripts/floorplan.py \
    --pack-only --log build/flow/pack.log

# A constraint that names nothing is only a warning to nextpnr
if grep -E "does not exist in design|ignoring" build/flow/pack.log; then
    echo "pack: constraints were ignored" >&2
    exit 1
fi
