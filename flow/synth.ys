# Synthesis of fpga_top for the LFE5U-85F

read_verilog -I rtl/slice rtl/slice/*.v
read_verilog fpga/cells/*.v
read_verilog fpga/shell/*.v
read_verilog fpga/fpga_top.v

# Reset synchronizers stay modules of their own until mapping is done. Flattened
# early, the trace store's three (same clock, same input) were merged into one,
# whose single output then had to reach every block of the sdram domain.
setattr -mod -set keep_hierarchy 1 cell_reset_sync
synth_ecp5 -nowidelut -top fpga_top
setattr -mod -unset keep_hierarchy cell_reset_sync
flatten
opt_clean
write_json build/flow/fpga_top.json
tee -o build/flow/synth_stat.txt stat
