#!/bin/sh
# Synthesis, extra sources first
set -eu

mkdir -p build/flow
yosys -q -l build/flow/synth.log "$@" -s flow/synth.ys
grep -q "TRELLIS_FF" build/flow/synth_stat.txt
