#!/bin/sh
# Place and route with one seed, then the bitstream
# usage: flow/pnr.sh SEED OUTPUT_DIR
set -eu

seed=$1
out=$2
mkdir -p "$out"

# HeAP with router2: the static placer packed this design so tightly that
# router2 stalled near 27,000 overused wires, against about 5,000 after HeAP,
# and router1 made no progress after either (runs/first_full_pnr.md).
PLACEMENT_JSON="$out/placement.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json build/flow/fpga_top.json \
    --lpf fpga/pins/lvds.lpf --lpf fpga/pins/other.lpf \
    --placer heap --router router2 --seed "$seed" --threads 4 \
    --pre-route scripts/dump_placement.py \
    --report "$out/pnr_report.json" --detailed-timing-report \
    --textcfg "$out/fpga_top.config" \
    --log "$out/pnr.log"

ecppack --compress "$out/fpga_top.config" "$out/fpga_top.bit"
python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png"
python3 scripts/check_crossings.py "$out/pnr_report.json"
