# Unit testbench of the frame decoder

REPO  := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/frame_decoder
CASES ?= $(REPO)/tests/cases/rs_decoder.txt
GATE  ?= $(REPO)/fpga/cells/cell_clock_gate.v
RTL   ?= $(REPO)/rtl/slice
FREQ  ?= 67

SOURCES := $(RTL)/rs_decoder.v $(RTL)/frame_decoder.v $(GATE)
BENCH   := tb_frame_decoder.sv

.PHONY: run lint ooc clean

run: $(BUILD)/obj/Vtb_frame_decoder
	$(BUILD)/obj/Vtb_frame_decoder +cases=$(CASES)

$(BUILD)/obj/Vtb_frame_decoder: $(SOURCES) $(BENCH) Makefile
	@test -f $(GATE) || { echo "missing clock gate cell $(GATE)"; exit 1; }
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_frame_decoder -Mdir $(BUILD)/obj $(BENCH) $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module frame_decoder $(SOURCES)

# Out-of-context place and route, a third above the 50 MHz link clock
ooc:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog $(SOURCES); synth_ecp5 -nowidelut -top frame_decoder -json $(BUILD)/fd.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(BUILD)/fd.json \
		--freq $(FREQ) --placer static --log $(BUILD)/nextpnr.log
	@grep "Total LUT4s\|Total DFFs\|Max frequency" $(BUILD)/nextpnr.log | tail -4

clean:
	rm -rf $(BUILD)/obj
