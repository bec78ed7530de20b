#!/bin/sh
# Place and route with one seed, then the bitstream
# usage: flow/pnr.sh SEED OUTPUT_DIR
set -eu

seed=$1
out=$2
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/flow/fpga_top.json \
    --lpf fpga/pins/lvds.lpf --lpf fpga/pins/other.lpf \
    --placer static --seed "$seed" --threads 1 \
    --report "$out/pnr_report.json" \
    --textcfg "$out/fpga_top.config" \
    --log "$out/pnr.log"

ecppack --compress "$out/fpga_top.config" "$out/fpga_top.bit"
