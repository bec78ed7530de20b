#!/bin/sh
# Place and route with one seed, then the bitstream
# usage: flow/pnr.sh SEED OUTPUT_DIR [NETLIST]
set -eu

seed=$1
out=$2
netlist=${3:-build/flow/fpga_top.json}
mkdir -p "$out"

# The static placer with router2 and every block RAM on a fixed site.
# Without the fixed sites the placer filled two of the four EBR rows and
# router2 stalled (runs/first_full_pnr.md, runs/routing_closure.md). With the
# shell units added, HeAP's placements left router2 stuck above 9,000
# overused wires, and the static placer's routed (runs/shell_integration.md).
# router2 has no iteration limit, and a seed that does not converge would hold
# the release run for ever, so a seed gets 100 minutes and then fails as
# unrouted.
PLACEMENT_JSON="$out/placement.json" timeout 100m nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$netlist" \
    --lpf fpga/pins/lvds.lpf --lpf fpga/pins/other.lpf \
    --placer static --router router2 --seed "$seed" --threads 4 \
    --pre-place scripts/floorplan.py --pre-route scripts/dump_placement.py \
    --router2-heatmap "$out/heat_" \
    --report "$out/pnr_report.json" --detailed-timing-report \
    --textcfg "$out/fpga_top.config" \
    --log "$out/pnr.log"

ecppack --compress "$out/fpga_top.config" "$out/fpga_top.bit"
python3 scripts/placement_png.py "$out/placement.json" "$out/placement.png"

# Both checks run even if the first fails, and either failure fails the run
status=0
python3 scripts/check_crossings.py --netlist "$netlist" "$out/pnr_report.json" > "$out/crossings.txt" 2>&1 || status=1
python3 scripts/check_io_budget.py "$out/pnr_report.json" > "$out/io_budget.txt" 2>&1 || status=1
tail -n 3 "$out/crossings.txt" "$out/io_budget.txt"
exit $status
