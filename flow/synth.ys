# Synthesis of fpga_top for the LFE5U-85F

read_verilog -I rtl/slice rtl/slice/*.v
read_verilog fpga/cells/*.v
read_verilog fpga/shell/*.v
read_verilog fpga/fpga_top.v

synth_ecp5 -nowidelut -top fpga_top -json build/flow/fpga_top.json
tee -o build/flow/synth_stat.txt stat
