#!/bin/sh
# Synthesis of fpga_top without flattening, for the size of each unit
set -eu

out=build/units
mkdir -p $out
rm -f $out/fpga_top.json $out/synth_stat.txt

# Everything up to the synthesis command, and that command itself, come from
# the flattened flow's script, so the two runs read the same sources with the
# same options. Only -noflatten and the outputs differ; the flattening and the
# writes that follow synth_ecp5 there are left out.
if [ "$(grep -c '^synth_ecp5 ' flow/synth.ys)" != 1 ]; then
    echo "unit_synth: flow/synth.ys needs exactly one synth_ecp5 line" >&2
    exit 1
fi
synth=$(grep '^synth_ecp5 ' flow/synth.ys | sed 's| -json [^ ]*||')
{
    sed '/^synth_ecp5 /,$d' flow/synth.ys
    echo "$synth -noflatten"
    echo "write_json $out/fpga_top.json"
    echo "tee -o $out/synth_stat.txt stat"
} > $out/unit_synth.ys

yosys -q -l $out/synth.log "$@" -s $out/unit_synth.ys
grep -q "TRELLIS_FF" $out/synth_stat.txt
