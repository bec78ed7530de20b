# Smoke test of reset_ctrl, spi_target and register_bus (Icarus Verilog)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/registers

SOURCES := tb_registers.v \
           $(ROOT)/rtl/slice/reset_ctrl.v \
           $(ROOT)/rtl/slice/spi_target.v \
           $(ROOT)/rtl/slice/register_bus.v \
           $(ROOT)/rtl/slice/link_register_word.v \
           $(ROOT)/fpga/cells/cell_sync2.v \
           $(ROOT)/fpga/cells/cell_reset_sync.v \
           $(ROOT)/fpga/cells/cell_clock_div.v

.PHONY: run wave clean

run: $(BUILD)/tb_registers.vvp
	vvp -n $< | tee $(BUILD)/run.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/run.log | tail -n 1 | \
	    grep -Eq '^[1-9][0-9]* passed, 0 failed$$' || \
	    { echo "registers smoke test failed"; exit 1; }

wave: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -DDUMP_FILE='"$(BUILD)/tb_registers.vcd"' -o $(BUILD)/tb_wave.vvp $(SOURCES)
	vvp -n $(BUILD)/tb_wave.vvp

$(BUILD)/tb_registers.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)
