# Capture unit testbench (Verilator 5 with timing, or Icarus)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/link_capture
SEED  ?= 1
FRAMES ?= $(ROOT)/tests/cases/frames_line.txt

MODELS  := $(addprefix $(ROOT)/tb/models/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
SOURCES := $(MODELS) \
           $(ROOT)/fpga/shell/group_io.v \
           $(ROOT)/rtl/slice/link_capture.v \
           transport_delay.sv \
           tb_link_capture.sv

.PHONY: run run-icarus models lint clean

run: $(BUILD)/verilator/tb_link_capture
	cd $(BUILD) && ./verilator/tb_link_capture +seed=$(SEED) +frames=$(FRAMES) > run.log; \
	    status=$$?; cat run.log; exit $$status

$(BUILD)/verilator/tb_link_capture: $(SOURCES)
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -j 2 --top-module tb_link_capture --Mdir $(BUILD)/verilator -o tb_link_capture \
	    $(SOURCES)

run-icarus: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_link_capture.vvp -s tb_link_capture \
	    tb_link_capture.sv transport_delay.sv $(filter-out %.sv,$(SOURCES))
	cd $(BUILD) && vvp -n icarus/tb_link_capture.vvp +seed=$(SEED) +frames=$(FRAMES) > run_icarus.log; \
	    status=$$?; cat run_icarus.log; exit $$status

models: $(ROOT)/tb/models/EHXPLLL.v $(ROOT)/tb/models/tests/ehxplll_core_check.sv
	mkdir -p $(BUILD)/models
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ehxplll_core_check \
	    --Mdir $(BUILD)/models/verilator -o ehxplll_core_check $^
	$(BUILD)/models/verilator/ehxplll_core_check
	iverilog -g2012 -o $(BUILD)/models/ehxplll_core_check.vvp $^
	vvp -n $(BUILD)/models/ehxplll_core_check.vvp

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/slice/link_capture.v

clean:
	rm -rf $(BUILD)
