# Synthesis of fpga_top for the LFE5U-85F

read_verilog -I rtl/slice rtl/slice/*.v
read_verilog fpga/cells/*.v
read_verilog fpga/shell/*.v
read_verilog fpga/fpga_top.v

# Reset synchronizers and SRAM write stages stay modules of their own until
# mapping is done (cell_sram_stage says so in its source). Flattened early,
# identical copies were merged into one: the trace store's three reset
# synchronizers, whose single output then had to reach every block of the
# sdram domain, and the packet buffer's write-data registers.
setattr -mod -set keep_hierarchy 1 cell_reset_sync
synth_ecp5 -nowidelut -top fpga_top
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
write_json build/flow/fpga_top.json
tee -o build/flow/synth_stat.txt stat
